Runs E5 to E7: the RTL of commit 4f7b416 with the pool channels open, to detailed route
========================================================================================

E5 takes the RTL of commit 5f880b8 (netlist identical to commit cf98c6d's) through the flow of
commit 9a66e86 with eight threads: the pool channels are open during global placement again
(commit e34032b), the tree stage is E2's (gate copies, setup repair after the tree, then hold),
and global route puts timing-critical nets first and runs no design repair (D3, ``route_d.rst``).
It ran in the build folder of main, so its synthesis, floorplan, placement and tree stand in the
cache for the next run.

Placement and tree
------------------

Placement repair inserted 5,364 buffers on 935 nets and left setup at -12.7 ps on 6 endpoints, as
E2's did. The tree stage took 79 minutes::

    Clock gates: 74 gates, 378 copies beside their registers
    Clock balance: 663 groups, means 480.0 to 509.6 ps, step 29.0 ps a buffer
    [INFO RSZ-0094] Found 5813 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -339.571 |  -143736.8 |  -245318.7 |   5813 | ...
        final |     292 |     959 |      272 |      3 |    46 |    +0.0% | -110.872 |  -110636.6 |   -52534.2 |   1651 | u_query.u_forward_2.u_gate.u_icg_14/ENA
    [INFO RSZ-0032] Inserted 12831 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree (``make report-cts``: placement parasitics, SS unless named)
     - E2
     - E5
   * - setup before repair: WNS (ps), endpoints
     - -198.7, 2,834
     - -339.6, 5,813
   * - setup after repair and legalisation: WNS (ps), TNS (ns)
     - -90.1, -8.8
     - -123.9, -60.6
   * - hold at SS, at FF (ps); hold buffers
     - +12.9, +7.1; 11,081
     - +18.6, +8.9; 12,831
   * - ``clk`` latency, all sinks (ps)
     - 210.5 to 543.1
     - 195.1 to 560.4
   * - clock pins over 45 ps
     - 261 of 29,817 (worst 247.4)
     - 257 of 28,503 (worst 138.7, inputs of balance buffers)
   * - SRAM clock ahead of its registers (ps)
     - 20.9 to 94.5
     - 21.3 to 66.2

The tree is E2's in structure, but setup came out worse before and after its repair. The worst
endpoints before repair were clock-gate enables of the pool banks and the query; why the same
flow on a netlist that differs only in the register port's reset synchroniser starts 141 ps
further behind was not traced.

Global route
------------

Pin access took 14 minutes and routing 8::

    M4             1196981        483474           40.39%             3 /  0 / 632
    M6             1503921        779138           51.81%             3 /  0 / 776
    Total          7815841       3193720           40.86%            10 /  5 / 1531
    [INFO GRT-0018] Total wirelength: 2115266 um
    [INFO RSZ-0094] Found 6078 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -267.436 |  -193029.6 |  -386444.6 |   6078 | u_version_table.gen_row\[0\].u_row.u_gate.u_icg_3/ENA

Hold at SS reads -31.6 ps on these parasitics (+18.6 after the tree). Of the 6,076 failing setup
endpoints, 3,925 are in the version table, and 3,617 of all of them start at
``u_commit.walk_state``, the commit walk's state register, whose decode reaches every row of the
table. The worst such path (-121 ps) launches at 535 ps and is captured by a row register clocked
at 436 ps, so 99 ps of the miss is skew. The tree's groups, balanced to 480.0 to 509.6 ps on
placement parasitics, spread to 476.6 to 562.9 ps on the global route's: the trunk nets run on
M5 to M7, and their horizontal parts detour on M6, the layer that the pool row fills (D1). A second
balance of the groups on the global route's parasitics was tried in a scratch session and stopped
with a floating-point exception in OpenROAD after its first buffers; it was not traced.

The flow's setup repair on the global route's parasitics ran 1,406 iterations in 45 minutes and
took WNS from -267 to -333 ps (TNS -386 to -346 ns) before it was stopped. E2's had made no
headway either, so the stage now repairs hold only (``flow/global_route_pre.tcl``), and the
database before repair (``5_1_grt_unrepaired.odb``) is what E5 leaves.

.. list-table::
   :header-rows: 1

   * - global route, SS, before repair
     - D3 (E2's tree)
     - E5
   * - worst slack (ps), TNS (ns)
     - -312.9, -290.4
     - -267.4, -386.4
   * - failing endpoints
     - 5,211
     - 6,076
   * - overflow: layer M4, layer M6, total
     - 507, 946, 1,523
     - 632, 776, 1,531

What was not run: hold repair at global route, detailed route (the overflow rules it out), and
sign-off. The next attempts are the clock trunks (route them, or balance after routing them,
before the data nets take M6), the walk state's fan-out into the version table, and the overflow
over the third pool pair.

E6: every M6 track
------------------

E6 repeats E5 in the same build folder from the tree stage on, with commit 2c1678e's global route
(M6 at every track, V8 in ``route_v.rst``) and hold repair only after it. A comment in
``flow/clock_route.mk`` changed, so the tree stage ran again with eight threads. It came out as
E5's to the last figure (5,813 endpoints before setup repair, -110.872 ps after it, 12,831 hold
buffers, -123.90 ps and +8.93 ps at the end), so the stage repeats exactly. Pin access took
14 minutes and the route 6::

    M4             1196981        457420           38.21%             2 /  0 / 112
    M6             1695217        821659           48.47%             2 /  0 / 197
    Total          8007137       3129081           39.08%             6 /  5 / 363
    [INFO GRT-0018] Total wirelength: 2070768 um

.. list-table::
   :header-rows: 1

   * - global route, SS, before repair
     - E5 (M6 at 0.10)
     - E6 (M6 at 0)
   * - worst slack (ps), TNS (ns)
     - -267.4, -386.4
     - -227.7, -246.8
   * - failing endpoints
     - 6,076
     - 5,332
   * - overflow: layer M4, layer M6, total
     - 632, 776, 1,531
     - 112, 197, 363
   * - wire (m)
     - 2.115
     - 2.071

The worst path is now the query's above index into ``u_query.u_forward_2``'s gate-copy enables
(-227.7 ps), and 2,954 of the failing endpoints still start at ``u_commit.walk_state``. Hold repair
after the route started from 907 endpoints (-20.3 ps at SS). After 910 iterations and 30 minutes
it had no failing endpoint left (+4.6 ps) and was still working
toward its 10 ps margin when the session ended, so E6 leaves no ``5_1_grt.odb``, only the database
before repair.

E7: E6 finished, and detailed route with every M6 track
-------------------------------------------------------

E7 reran E6's global-route stage in the same folder with eight threads, since E6 had left no
repaired database. Pin access, the route (363 overflow) and the setup figures repeat E6's. Hold
repair took 1,657 s and ended at +4.55 ps at SS with no failing endpoint, short of its 10 ps
margin (RSZ-0064). Global route is still not free of overflow, so this detailed route breaks the
rule that it starts only from a clean global route. It was run to answer the question that V8 left
open, whether the router can use every M6 track, because global route to zero overflow has missed
in three attempts (D3, V7, E6).

The flow's detailed route (seven passes, eight threads) took 3 h 17 min and 24.6 GB, and ended
with 9,077 violations, against 632 for E1 with the 0.10 reserve on M6 and 1,517 overflow::

    pass            0       1       2       3       4       5      6
    E1         77,705  27,065  26,258   4,368   1,877     911    632
    E7         89,406  44,119  44,161  18,357  12,607  10,347  9,077

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    361      0    271      0     30      0      9      0
    EOL                  0    286      0    269      0    249      0     64      0     21      0      2
    Metal Spacing        7    202      0    399      0    171      0     50      0     61      0      2
    Short                0   1049     74    624     15    552     10    123      2    197      1      3
    eolKeepOut           0   1170      0    930      0   1386      0    336      0     95      0      9

The violations are not spread over the die: 6,660 of them lie between x 180 and 220 um and 1,858
between x 140 and 160 um (5,714 inside the third pool pair's box, x 180 to 250 um, y 30 to 160 um,
from ``5_route_drc.rpt``). They are where E6's global route left its overflow, and most are on M2
to M4 under the M6 demand there, so the extra M6 track takes the global route's overflow down but
leaves the router a region that it cannot finish. Timing, DRC, LVS and sign-off were not run on E7,
since its routing cannot be signed off. What V8's record concluded holds for the detailed route as
well: the demand over the third pair has to come down (fewer wires across the mode macro) before
the router can close it, whatever the M6 setting.
