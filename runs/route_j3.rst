Run J3: the mended command port and entry reuse, laid out from synthesis
========================================================================

J3 lays out the RTL of commit 821f5ae, in which only an open waits for an entry and a reused
entry's old queued writes reach no query, with the constraints and flow of commit 347026c (J2's)
and the placer setting of commit f4c0045. It runs from synthesis with eight threads.
Synthesis gives 100,878 cells (30,310 um2), against J1's 101,409.

Global placement
----------------

The first placement kept the placer's timing-driven repair at its second timing iteration, at an
overflow of 0.193, as J1 and J2 did. That repair inserted 56,068 buffers (+32.7% of cell area), and
in the 95 iterations left the placer drifted apart instead of settling::

      Iteration | Overflow |     HPWL (um) |  HPWL(%) |
            360 |   0.2695 |  1.231756e+06 |   -0.56% |
            400 |   0.1682 |  1.727715e+06 |  +17.50% |
            440 |   0.1499 |  2.594718e+06 |  +10.52% |
            480 |   0.1028 |  3.276805e+06 |   +5.50% |
    [INFO GPL-1001] Global placement finished at iteration 484

The overflow kept falling, so the placer's divergence check did not fire. Repair after placement
then met -1,789 ps with 11,035 failing endpoints, on paths whose cells lay across the whole die
(a path from ``u_query.bank_s[4]`` to a line-buffer place crossed it four times through chains of
up to 40 wire buffers), and detailed placement failed on 5,683 cells (DPL-0036).

Three placements from the same floorplan, run side by side with eight threads each, moved the
kept repair later:

.. list-table::
   :header-rows: 1

   * - timing iterations
     - result
   * - 0.64 and 0.15, repair kept at 0.144
     - the placer sees the jump at the next step and returns to its snapshot at 0.144
       (GPL-0999); detailed placement legalises every cell; repair after placement -158.7 ps
   * - 0.64, 0.20 (virtual) and 0.15, repair kept at 0.15
     - repair after placement -202.7 ps; stopped
   * - the placer's older list (0.79 to 0.15)
     - stopped during its fourth iteration

The first is now the flow's setting (``flow/config.mk``), and its databases were taken over as
J3's placement. The placed design has 132,027 cells. At SS it reads -159.0 ps (TNS -1.8 ns, 35
endpoints), worst from ``wr_valid`` to the version table's ``write_entry`` register, whose input
crosses the die three times in 560 ps of budget behind the port's input delay.

Tree
----

.. list-table::
   :header-rows: 1

   * - flow's own figures (SS unless named)
     - J1
     - J3
   * - balance target (ps); buffers
     - 493.8; 4,934
     - 497.8; 4,498
   * - setup before repair: WNS (ps), failing endpoints
     - -281.2, 5,283
     - -390.6, 5,713
   * - after setup repair (worst path only)
     - -110.2 (1,888 endpoints)
     - -254.7 (3,387 endpoints)
   * - hold: endpoints before repair; hold buffers; time
     - 6,181; 10,189; 514 s
     - 6,382; 14,702; 371 s
   * - end of the tree stage: setup WNS (ps); hold (ps); cells
     - -113.4; +8.6; 155,196
     - -255.4; +9.7; 155,552

The worst path after the tree ends at the enable of a pool data clock gate
(``u_write.gen_place[1].u_data.u_gate``). The restitch moved 16,539 scan inputs, and 317,022 pins
and ports kept their drivers.

Global route
------------

The flow's global route overflows by 773 (layer M6 516, M4 195, M2 47, M5 10, M7 4, M3 1), with
2.238 m of wire, against J1's 998. Its hold repair took 5,454 seconds and 730 buffers, from -81.2
ps on 1,396 endpoints to +10.0 ps in the flow's two-corner session. It stood at -28.7 ps on
``u_allocator.ready_valid[2]`` for over 1,200 iterations. Timed on the unrepaired database, that
flop's capture clock arrives 186 ps after the launch of ``u_allocator.free_maps[741]`` (576 against
390 ps), and its longest path misses setup by 44.6 ps, so a delay on the common input cannot help.

The repaired database, timed in a session for each corner with the grade of its role
(``flow/report_corner.tcl``, mode func):

.. list-table::
   :header-rows: 1

   * - corner
     - result
   * - SS, slow role
     - setup -342.1 ps, TNS -969.8 ns, 6,568 failing endpoints (version table 3,822, allocator
       1,022, commit 596, query 518); hold +13.5 ps
   * - FF, fast role
     - setup -27.0 ps on one endpoint (``rst_n`` to ``rsp_valid``); hold +10.3 ps

The worst path at SS runs from ``u_write.place_copy[0]`` to the enable of a version-table row's
clock gate (``u_version_table.gen_row[6].u_row.u_gate``) through 31 cells, 19 of them repair buffers
and 2 of the gate-enable tree. The gate's clock pin, higher in the tree, sees the clock at 366 ps
against 598 ps at the launching flop. J1 read -191.2 ps here on 4,902 endpoints, so this placement,
whose repair began 105 ps further behind, has not caught up.

Sign-off's equivalence check and gate-level bench pass on the tree stage's netlist (the database
copied as the final database of a variant of its own, ``signoff run signoff/ncs.toml -D variant=...
--only equiv,gatesim``): 6 of 6 and 24 of 24 items.

Detailed route
--------------

The detailed route of the repaired database started with twelve threads (``make route
NUM_CORES=12``). It had not ended when this record was written, so J3 has no detailed route,
final database or GDS, and no whole sign-off run has read it. Release 1.0's layout (E1, built from
commit 8db63ba) stays the last one finished.
