Run B4: C3 through the balanced tree, hold repair and global route
=================================================================

B4 takes C3's placement (commit a50c2c4) through the tree stage of commit f120e77 and global route
(``make grt``, 12 threads; the stamps took C3's database as the placed stage). It was stopped
after global route, before detailed routing, because it does not improve on B3 there.

The tree stage ran 64 minutes. The builder placed 40 clock cells inside the closed gaps, which went
to the gap ends nearer their pins, and the balance removed 33 of its delay buffers and added 1,241
of its own, leaving 279 groups with means from 514 to 546 ps. Hold repair then ran 54 minutes and
inserted 19,854 buffers without reaching its margin (RSZ-0064). The database has 148,957 cells,
65,949 of them buffers, and 20,158 um2 of cell area.

Figures (``make report-grt``, placement parasitics after the tree, global-route parasitics after
global route, SS unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - B3 after the tree
     - B4 after the tree
     - B4 after global route
   * - setup WNS (ps)
     - -348
     - -403
     - -577
   * - setup TNS (ns)
     - -483
     - -435
     - -948
   * - hold WNS (ps)
     - -181
     - -95
     - -141 at SS, -137 at FF
   * - hold TNS (ns)
     - -151
     - -45
     - -132
   * - global-route overflow
     - 146 (B3)
     -
     - 1,848 (992 on M6, 724 on M4)
   * - worst clock-pin slew
     - 146
     -
     - 496 (1,666 of 25,117 pins over 45 ps)

The SRAM clocks now lead their input registers by -15 to +120 ps (pool bank 0's border SRAM by
120 ps, pointer-map bank 2 by -15 ps), against 50 ps wanted. clk insertion after global route runs
from 230 ps (that SRAM) to 679 ps (``u_query.u_forward_3.stored[130]``), and the worst slews are
at the leaf buffers of ``u_query.u_forward_3``'s gate.

Reading of the causes, not yet separated by runs:

- The overflow sits on M6 over the pool row and on M4. The clock nets are routed on the trunk
  layers M5 to M7, and 527 of them cross the pool row on M6; the 1,241 short nets of the balance
  chains are clock nets too, so they take trunk tracks that the through-bus needs.
- Hold repair is the largest cost. Its worst endpoints through the run were scan inputs
  (``u_query.forward_data_2[45]`` and ``u_write.gen_place[2].u_data.stored[42]``, pin ``SI``),
  where a chain joins flops of different clock groups; how many of the 17,407 failing endpoints
  are scan inputs was not counted. Stitching the chains by clock group after the tree would
  remove such pairs.
- The SRAM clock stage of 70 ps was measured on C1's tree; on C3's it varies with the tap net.

Not done: detailed route, the GDS, sign-off, and a tree run without hold repair on C3 to separate
the overflow that the hold buffers add from the placement's own.
