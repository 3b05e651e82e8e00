Runs W6 and W7: clock gates as leaf drivers, and trees for their enables
========================================================================

After W5's tree, before repair, the worst setup path ran from the version table's write handle to
the enable of a row's clock-gate copy (-293.8 ps, read on W5's tree stage run again up to the
balance). Four things added up on it::

     1    1.2   19.9   51.1 1581.0 v _158247_/Y (OR3x1_ASAP7_75t_L)
    12   63.7   23.1   39.1 1620.2 v gate_enable_buffer171819/Y (BUFx12_ASAP7_75t_L)
               469.4  156.7 1776.9 v u_version_table.gen_row[3].u_row.u_gate.u_icg_5/ENA (ICGx4_ASAP7_75t_L)
                14.7    0.3 1613.0 ^ u_version_table.gen_row[3].u_row.u_gate.u_icg_5/CLK (ICGx4_ASAP7_75t_L)
                     -100.0 1483.1   library setup time

- The enable logic itself: 1,058 ps from the handle register's clock pin (523.0 ps) to the OR3.
- The copies' enable: one BUFx12 beside the OR3 drove the gate and its 11 copies over 63.7 fF,
  with 469 ps of slew and 157 ps of wire delay at the last copy. That slew also raised the gate's
  setup time to 100 ps, against 45 to 55 ps at a sharp edge.
- The gate's clock pin came at 363 ps (early) against the launch at 523 ps (late). The builder had
  put a root buffer, a leaf level and a dummy load below the gate even for 8 registers, and the
  gates sit on the builder's tree for clock gates while the registers sit on its register tree, so
  the two paths share only the clock port and no pessimism is given back.
- Every other group was balanced to the gates: with the balance buffers taken out of W5's tree,
  its 219 leaf groups averaged 423.6 ps (latest 457.0) and its 368 gate groups 461.2 ps (latest
  528.2), 91.9 ps on average from a gate's clock pin to its registers. The target of 530.8 ps came
  from a gate of the state pool's capture register.

Changes
-------

In the tree stage (commit 417afa5: ``flow/cts_gate_copies.tcl``, ``flow/cts_balance.tcl``, the
specification's Clock tree section):

- A design repair runs once the copies and their enable buffers stand, before the tree is built.
- A clock gate is copied for every group of at most 16 of its registers within 30 um, the size of
  the builder's leaf clusters, and each copy drives its registers directly once the tree is built.
  The builder's buffers and dummy loads below it are removed.
- The gates are ICGx5. A gate whose output slew at SS exceeds 40 ps with its registers and wire
  becomes an ICGx8DC, whose enable setup time is about 35 ps longer.
- The copies' enables get a tree of two levels: a BUFx6f at the centre of every group of at most
  8 copies within 40 um, fed from the BUFx12 beside the enable's driver.

Runs
----

W6 took the design repair alone, on W5's placement (commit d2c093d's RTL, seven threads). The
repair found 1,933 nets over the slew limit (among them the copies' enables) and inserted 3,307
buffers. Two trials of the tree stage on the same placement, stopped after the balance with four
threads, judged the rest: W7a with every gate an ICGx8DC and the enables left to the repair, and
W7b with the flow above. W7 then ran W7b's flow with seven threads toward global route, and its
tree matches W7b's figure for figure. That flow is commit 417afa5's tree stage, except that W7
bounds setup repair at 300 iterations, as W5 did, where the commit bounds it at 150.

.. list-table::
   :header-rows: 1

   * - SS unless named
     - W5
     - W6 (design repair)
     - W7a (trial)
     - W7b and W7
   * - clock gates (copies)
     - 368 (294)
     - 368 (294)
     - 1,366 (1,292)
     - 1,366 (1,292)
   * - gates driving their registers; builder cells removed below them
     - none
     - none
     - 1,310; 4,755
     - 1,310; 4,759
   * - gates sized up; worst gate output slew (ps); clock pins over 45 ps
     - none
     - none
     - all ICGx8DC; 32.1; 39
     - 277; 40.2; 1
   * - balance: groups, their means (ps); target; balance buffers
     - 588, 518.3 to 546.0; 530.8; 1,886
     - 588, 504.2 to 532.2; 516.7; 1,763
     - 1,584, 438.6 to 482.5; 456.5; 3,966
     - 1,585, 453.2 to 486.2; 467.3; 3,212
   * - after the tree, before repair: setup WNS (ps), TNS (ns), failing endpoints
     - -293.8, -83.8, 1,540
     - -325.8, -91.4, 1,634
     - -363.2, -172.1, 2,197
     - -339.9, -157.5, 2,129
   * - hold before repair: WNS (ps), TNS (ns)
     - -104.8, -79.1
     - -94.3, -66.9
     - -73.2, -88.8
     - -70.5, -80.8
   * - after setup repair: WNS (ps), failing endpoints, endpoint TNS (ns)
     - -129.5, 175, -5.5
     - -122.4, 184, -5.5
     - not run
     - -103.0, 527, -13.1 (W7, 1,800 iterations in 8,691 s)
   * - hold after the tree (ps); hold buffers; repair time
     - stopped at -66.6
     - +9.9; 11,686; 2,799 s
     - not run
     - +9.5 (from -94.8 on 5,918 endpoints, TNS -62.6 ns); 11,784; 1,762 s (W7)
   * - end of the tree stage: setup WNS (ps), TNS (ns)
     - not reached
     - -122.7, -6.5
     - not run
     - -104.6, -17.0 (W7)

The endpoint TNS of W7a and W7b counts every copy's enable as an endpoint of its own, and those
trees have 1,292 copies against 294, so their TNS and failing endpoints are not comparable with
W5's. Read by endpoint group before repair, with the worst slack of each::

    group                        W5                 W7b
    u_allocator.free_maps        906   -66.8 ps     916   -78.9 ps
    u_version_table.gen_row      193  -293.8 ps     596  -339.9 ps
    u_state_pool.gen_bank         21  -190.3 ps      90  -263.4 ps
    u_commit.u_target_row         62   -78.9 ps      71  -101.6 ps
    u_commit.u_pending            60   -79.1 ps      63  -112.6 ps
    u_allocator.gen_bank          18  -189.4 ps      65  -193.8 ps

So the gate groups come out worse before repair, and so do some register groups, although the
balance target fell by 63 ps. After setup repair W7 reads -103.0 ps, against W5's -129.5 ps and
W6's -122.4 ps, but its repair took 1,800 iterations and 8,691 s (W5: 1,200 and about 83
minutes), at up to 27 s an iteration. On W7b's worst path the enable logic ends at 1,544.0 ps and the
copy's enable comes at 1,896.0 ps, after the driver's BUFx12, a chain of six repair buffers and
the group buffer. The 42 copies of that row's gate stand over 170 x 92 um (x 8 to 178 um, y 6
to 98 um), because a row's bits spread over the whole version table, and the enable's driver is
at its east edge (184, 40 um), so the tree of two levels cannot make the distance shorter. The gate's
clock pin now comes 100 ps before the launch (373.2 ps early against 473.3 ps late), of which the
gate's own delay is about 35 ps and the rest is the difference between the builder's tree for
clock gates and its register tree, which share only the clock port. The setup time of the ICGx5
is 37.1 ps there.

W6 at global route
------------------

W6's global route ends with 3,738 overflow (layer M6 1,551, M3 773, M4 644, M5 503) and 2.295 m of
wire, against W4's 126 and 2.026 m. Before repair, setup at SS reads -333.0 ps on 1,907 endpoints
(TNS -214.6 ns; W4 -287.7 ps and -94.8 ns) and hold -117.4 ps at SS and -117.9 ps at FF (303 and
1,269 endpoints). Nearly all of the overflow is in two places, counted by 25 um tile from the
congestion report::

    x 0 to 25 um,    y 50 to 75 um     1,410   (W4: 0)
    x 200 to 250 um, y 100 to 150 um   1,403   (W4: 51)

The first is at the west edge, where the through-bus pins, version-table rows and the first
pointer-map bank meet; the tile holds 835 hold buffers against W4's 383. The second is over the
third pool pair, where E1 and E7 left their detailed-route violations, and holds 740 of the design
repair's long-wire buffers against W4's 375 (8,071 such buffers in all against 4,765). W5's own
placement never reached global route, so how much of the overflow the placement brings and how
much the design repair was not separated. W6's hold repair at global route started from -117.9 ps
on 2,093 endpoints and was still running, at about 5 s an iteration, when this record was written.

W7's global route, on the same placement with the whole tree stage of commit 417afa5, ends with
5,059 overflow (layer M6 2,091, M3 895, M4 822, M5 701) and 2.353 m of wire, more than W6's, and
its hold repair at global route starts from -48.5 ps on 2,111 endpoints. Its setup on the global
route's parasitics was not read before this record was written.

Hold repair's plateau
---------------------

W5's hold repair was stopped after 6,220 iterations because it had stood at -66.6 ps for 4,500 of
them, with its TNS nearly flat. The same plateau shows in W4 and W6, and in both it ends once the
repair has taken about as many iterations as it found endpoints to repair (6,678 in W4, 6,252 in
W6). W6's repair, from the tree stage's log::

     3000 |       6 |    3686 |            0 |    +0.7% | -71.484 | -22665.514 | u_pointer_map.gen_bank[1].tag_target_1[0]$_SDFFE_PP0P_/SI
     6000 |      10 |    6343 |            0 |    +1.2% | -71.484 | -22405.146 | u_pointer_map.gen_bank[1].tag_target_1[0]$_SDFFE_PP0P_/SI
     6500 |      10 |    7510 |            0 |    +1.5% | -40.178 | -12753.682 | u_through_bus.west_stage[435]$_DFF_P_/D

W4 stood at -42.3 ps from its 660th iteration to about its 6,700th and then met hold by its
9,050th. W5 was stopped about 330 iterations short of its own count of 6,552, so the stop was
wrong, and a hold repair in this flow is judged only after it has passed its starting count of
endpoints.

The write stage's top entry as a register
-----------------------------------------

The logic before W7b's OR3 is the write stage's handle decode, the 12-way select of the handle
tops and the decode of the selected top, about 550 ps from the handle register's clock pin to
``write_entry[6]`` (1,029 ps), then the row's load term and its spread over the row's 256 data
gates. The free maps' worst paths start the same way. Commit 46d8e6c loads the one-hot top entry
and the open flag of stage 1 into registers a cycle early, from the tops and flags as that cycle's
command leaves them, once for the accepted write and once for the held one, with the choice
between the two and the fold end's move as the last AND-OR terms.

Yosys top-level equivalence against commit c8b2ed7, as in W2 and W5, proves 119,359 ``$equiv``
cells with none unproven in 1,080 s. The same proof with the fold end's move left out leaves 52
unproven (``write_entry``), and the testbench fails 6 of its 12 runs on that variant. Run F6
gives the function checks (``doc/verification.rst``). The flow's synthesis gives 100,861 cells
against 94,721 (1.6% more area, 14 more flops). Before ABC the change adds 1,242 generic gates,
and most of the rest is the row-update bits, which map to 3.2 to 4.0 cells each against 2.0 to 2.6
before; we read that as ABC's delay mapping around ``fold_end``, now the latest input of those
bits, but did not prove it.

From the report, the handle decode, the select and the entry decode leave W7b's worst path (about
19 stages, five of them long-wire buffers), so ``write_entry`` would arrive at about 560 to 600 ps
instead of 1,029 ps. That is an estimate from the report, not a timing run. The load spread and
the enable tree remain on the path. The new path from ``wr_ver`` and ``wr_valid`` to the
registers is 12 levels from the port.

W8 runs commit 417afa5 (this RTL and the tree stage above) from synthesis with seven threads. Its
placement ends at -35.5 ps on 9 endpoints (``rsp_valid``), against W5's +0.2 ps with none, and
before the placement's last timing repair 736 endpoints fail (worst -91.3 ps) against W5's 264.
Its tree stage was running when this record was written. The worst placed paths moved to the
response port, the mark's valid bit, the query's resolved top and the pending row, none of which
the change touches, so we read the difference as the placement's variance with a new netlist, but
did not trace it.

Not judged here
---------------

No detailed route and no sign-off check were run. W7 was in its hold repair at global route and W8
in its tree stage when this record was written. The equivalence proof
is a scratch script (one clock for ``clk`` and ``reg_clk``, the gated registers as load enables,
the SRAMs cut), not a committed check. The tree stage's changes were judged together with the
design repair in W7, and the design repair alone in W6.
