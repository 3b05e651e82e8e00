Runs
====

One row per run of the flow that decided something. Setup figures are at SS (0.63 V, 100 C) with
5% OCV, the 4% aging derate and 30 ps of uncertainty, on placement parasitics and ideal clocks,
so they come before any clock tree or post-placement timing repair. Hold is not judged before
the clock tree. Each run's record gives the tool lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - first RTL, ``VERSIONS`` = 16
     - global placement, stopped
     - none
     - none
     - not run
     - not run
     - not run
     - not reached
     - ``place_scan_enable.rst``
   * - P1
     - commit 023b5cd, ``VERSIONS`` = 16
     - detailed placement
     - -380
     - -1,482
     - not run
     - not run
     - not run
     - 36,567 (55%)
     - ``place_timing.rst``
   * - P2
     - commit a706404, ``VERSIONS`` = 12, global placement without timing drive
     - detailed placement
     - -989
     - -3,039
     - not run
     - not run
     - not run
     - 35,735 (54%)
     - ``place_timing.rst``
   * - F1
     - commit a706404 with the die of the ``VERSIONS`` = 12 netlist, global placement without
       timing drive
     - global placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - starting utilisation 52.0%, die 353.16 x 176.58 um, 12 of 12 floorplan checks pass
     - this table
   * - P3
     - commit 77e9b6f, ``VERSIONS`` = 12
     - detailed placement
     - -282
     - -613
     - not run
     - not run
     - not run
     - 57% after repair
     - ``place_versions12.rst``
   * - P4
     - P3 with ``scan_en`` given five periods in the flow and ``lbi_ready`` above ``rst_n``
     - detailed placement
     - -187
     - -435
     - not run
     - not run
     - not run
     - 57% after repair
     - ``place_versions12.rst``
   * - P5
     - P4 with ``rsp_valid`` and ``lbo_valid`` beside ``rst_n``
     - detailed placement
     - -207
     - -509
     - not run
     - not run
     - not run
     - 57.6% after repair, 119,959 cells and 9,104 taps
     - ``place_versions12.rst``
   * - CI1
     - P5's flow, variant ``ci`` (placement without timing drive)
     - global placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 12 of 12 floorplan checks pass
     - ``ci_flow.rst``
   * - P6
     - commit cc2a70f: registered core reset, one-hot write unit
     - detailed placement
     - -205
     - -408
     - not run
     - not run
     - not run
     - 91,459 synthesised cells
     - ``place_versions12.rst``
   * - P7
     - commit 1c0d90d: the reverse fold's mark registered
     - detailed placement
     - -93
     - -70
     - not run
     - not run
     - not run
     - not read
     - ``place_versions12.rst``
   * - P8
     - commit e6cfb82: the late mark's bypass after the bit-test reduction
     - detailed placement
     - -66
     - -15
     - not run
     - not run
     - not run
     - 91,676 synthesised cells
     - ``place_versions12.rst``
   * - R1
     - P5's database, clock tree and global route on a copy of the flow, repair off
     - global route, stopped with overflow
     - -553 after the tree
     - -888 after the tree
     - -148 ps, TNS -181 ns after the tree
     - 10,757 after 10 extra iterations
     - not run
     - not read
     - ``route_trial.rst``
   * - R2
     - R1's clock tree stage with the committed scripts
     - clock tree
     - -544
     - -848
     - -153 ps, TNS -143 ns
     - not run
     - not run
     - not read
     - ``route_trial.rst``
   * - A1
     - P7's database (commit 1c0d90d), first full pass
     - detailed route, stopped at 20% of its first pass
     - -13 after the tree and setup repair
     - -0.03
     - -104 ps, TNS -153 ns, not repaired
     - 8,399
     - not read
     - not read
     - ``route_first_pass.rst``
   * - B1
     - commit e6cfb82, pool gaps closed
     - global route
     - -183 placed, -317 after the tree
     - -7.8 placed, -208 after the tree
     - -223 ps, TNS -219 ns, not repaired
     - 1,802
     - not run
     - not read
     - ``route_b1.rst``
   * - B2
     - B1 with two rows of cuts in the grid's M5-to-M8 vias
     - detailed route, stopped on pool pins off the M4 tracks (DRT-0255)
     - -317 after the tree
     - -208 after the tree
     - -223 ps, TNS -219 ns, not repaired
     - 192
     - not read
     - not read
     - ``route_b1.rst``
   * - B3
     - B2 with the pool row on the M4 track grid
     - GDS
     - -348 after the tree
     - -483 after the tree
     - -181 ps, TNS -151 ns, not repaired
     - 146
     - 72 router violations
     - not read
     - ``route_b1.rst``
   * - S2
     - sign-off run of B3 in both modes
     - whole ``signoff run``, SIGNOFF FAIL
     - -518 at SS, -49 at TT (routed, extracted)
     - -1,154 at SS
     - -200 ps at SS, -132 ps at FF
     - none
     - 62 router markers, 4 DRC markers in 130 windows
     - 18,058 (59.4%)
     - ``signoff_b3.rst``
   * - C1
     - commit d6b7a45 (take path shortened), B3's flow
     - detailed placement
     - -409
     - -204
     - not run
     - not run
     - not run
     - 17,909
     - ``place_c.rst``
   * - C2
     - C1 with none of the placer's repair kept
     - detailed placement
     - -2,396
     - -10,286
     - not run
     - not run
     - not run
     - 18,607
     - ``place_c.rst``
   * - C3
     - C1 with the placer's repair kept below 0.3 overflow and setup repair after placement
       (commit a50c2c4)
     - detailed placement
     - -166
     - -101
     - not run
     - not run
     - not run
     - 18,101
     - ``place_c.rst``
   * - B4
     - C3 with the balanced tree and hold repair (commit f120e77)
     - global route, stopped
     - -403 after the tree, -577 after global route
     - -435 after the tree, -948 after global route
     - -141 ps at SS, -137 ps at FF after 19,854 hold buffers
     - 1,848
     - not run
     - 20,158
     - ``route_b4.rst``
   * - N1
     - walk-step, owner, count and direction registers (commit 10d7831), C3's flow
     - detailed placement
     - -43
     - -21
     - not run
     - not run
     - not run
     - 17,952
     - ``place_n.rst``
   * - N2
     - N1 through the tree with the scan chains stitched by clock leaf (commit f830d57) and hold repair
     - global route, stopped
     - -247 after the tree, -368 after global route
     - -175 after the tree, -293 after global route
     - +12 ps at SS, +3 ps at FF after the tree (11,940 hold buffers); -72 ps at SS, -89 ps at FF
       after global route
     - 6,510
     - not run
     - 19,326
     - ``route_n.rst``
   * - N3
     - N2 with the chains stitched nearest leaf first and thirty global-route iterations (commit 789ff96)
     - clock tree; global route stopped in its 20th iteration
     - -248 after the tree
     - -174 after the tree
     - +12 ps at SS, +7 ps at FF after the tree (12,648 hold buffers)
     - not reached
     - not run
     - 19,377
     - ``route_n.rst``
   * - N4
     - N3's tree, global route with five congestion iterations
     - global route
     - -381 after global route
     - -241 after global route
     - -54 ps at SS, -76 ps at FF after global route
     - 4,918 (layer M6 2,719, layer M4 1,517)
     - not run
     - 19,377
     - ``route_n.rst``
   * - M1
     - commit 10d7831 RTL, packed floorplan, bus fence, scan enable rebuild
     - global placement, stopped by the hook (FLW-0921)
     - none
     - none
     - not run
     - not run
     - not run
     - not reached
     - ``floorplan_m.rst``
   * - M2
     - M1 with its hooks fixed and the map channel at 32.4 um
     - placement repair, stopped
     - -519 before repair, -339 when stopped
     - -1,263 before repair
     - not run
     - not run
     - not run
     - not reached
     - ``floorplan_m.rst``
   * - M5
     - M2 with the synthesis of commit aa10170 (every register kept)
     - clock tree; global route
     - -174 placed, -224 after the tree, -354 after global route
     - -22.2 placed, -308 after the tree
     - +11.1 ps at SS, +9.5 ps at FF after the tree (10,347 hold buffers); -36 ps at SS, -46 ps at FF after global route
     - 1,706 (layer M6 850, layer M4 452)
     - not run
     - not measured
     - ``floorplan_m.rst``
   * - M6
     - commit fd6cf96: first floorplan, M5's netlist, bus fence, scan enable rebuild, scan input buffers
     - detailed placement
     - -43.5
     - -0.62
     - not run
     - not run
     - not run
     - 17,546 (116,569 cells)
     - ``floorplan_m.rst``
   * - M7
     - N1's placement, gate copies, one tree with the builder's balance, setup repair after the tree
     - clock tree, stopped in setup repair
     - -453 after the tree, -175 when stopped
     - -115 after the tree
     - not run
     - not run
     - not run
     - not measured
     - ``tree_m7.rst``
   * - I1
     - M6's placed database with its grid rebuilt, and with fuller via stacks over the pointer-map macros
     - grid analysis of the flow on the placed design
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - ``ir_i1.rst``
   * - K1
     - M6's placed database, the tree builder alone
     - clock tree, before balance and repair
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - ``tree_k1.rst``
   * - K2
     - K1 with a copy of each clock gate for at most 64 of its registers within 80 um
     - clock tree, before balance and repair
     - -381, at a copy's enable
     - -81
     - not run
     - not run
     - not run
     - not measured
     - ``tree_k1.rst``
   * - K3
     - K2 with a buffer beside the driver of each copied gate's enable
     - clock tree, before balance and repair
     - -154 at a gate enable (ports aside)
     - -37
     - not run
     - not run
     - not run
     - not measured
     - ``tree_k1.rst``
   * - E1
     - commit 8db63ba (M6's placement), ``make signoff``
     - clock tree; global route; detailed route
     - -240 after the tree, -339 after global route
     - -140 after the tree, -408 after global route
     - -102 ps at SS, -80 ps at FF after the tree (17,369 hold buffers); -99 ps at SS, -117 ps at FF after global route
     - 1,517 (layer M6 876, layer M4 589)
     - see the record
     - not measured
     - ``release_e1.rst``
   * - O1
     - E1's global placement against one with the pool channels closed and each bank's registers
       then put at their macro pins; placement repair and global route without a tree
     - global route
     - -3.7 against -66.5 at placement (comparison only)
     - -0.02 against -31.4 at placement
     - not run
     - 510 against 70 (third pair 449 against 16)
     - not run
     - 35,203 against 35,708 um2
     - ``route_o1.rst``
   * - S4
     - commit 781782e (E1's grid and flow), E1's database: ``make signoff``'s sequence with
       ``--record``
     - sign-off
     - -484 routed and extracted
     - -908
     - -144 ps at SS, -130 ps at FF
     - 1,517 (E1)
     - 29 deck markers, 116 shorts, 617 router markers
     - 19,358
     - ``release_1_0.rst``
   * - REL1
     - commit 94812a8 (release 1.0), E1's database: ``signoff run --release``
     - release run
     - as S4
     - as S4
     - as S4
     - as S4
     - as S4
     - 19,358
     - ``release_1_0.rst``
   * - E2
     - E1's RTL with commit df64b7e's flow: I1 grid, clock-gate copies, repair after the tree and
       after global route
     - clock tree; global route, setup repair stopped without progress
     - -90 after the tree, -538 at global route after slew repair
     - -8.8 after the tree, -671 at global route
     - +12.9 ps at SS, +7.1 ps at FF after the tree (11,081 hold buffers)
     - 1,579 (layer M6 957, layer M4 536) before repair
     - not run
     - not measured
     - ``route_e2.rst``
   * - E3
     - commit 5f880b8's RTL with the E2 and O1 changes (content of acc9c65)
     - placement; stopped in the tree stage
     - -273 with the corrected SDC
     - -332
     - not run
     - not run
     - not run
     - not measured
     - ``route_e3.rst``
   * - E4
     - E3 with commit d7c84b7, from global placement
     - clock tree, stopped in setup repair by the session's end
     - -277 placed, -502 after the tree
     - -270 placed (3,831 endpoints), -659 after the tree (5,820)
     - not run
     - not run
     - not run
     - not measured
     - ``route_e3.rst``
   * - T1
     - E1's tree, setup repair on placement parasitics
     - clock tree, stopped in setup repair
     - -116 at best when stopped
     - -111 when stopped
     - not run
     - not run
     - not run
     - not measured
     - ``release_e1.rst``
   * - G1
     - E1's tree, global route with twenty congestion iterations
     - global route
     - not timed
     - not timed
     - not run
     - 1,260 (layer M6 864, layer M4 319)
     - not run
     - not measured
     - ``release_e1.rst``
   * - D1
     - E1's and E2's databases, read again
     - reading only: every endpoint within 50 ps of failing, after the tree and at global route
     - E1: -240 after the tree, -339 at global route
     - E1: -140 after the tree, -408 at global route
     - not read
     - as E1 and E2
     - not run
     - not measured
     - ``route_d.rst``
   * - D2
     - E2's tree, global route alone (no repair)
     - global route
     - -459 at global route
     - -313
     - not read
     - 1,579 (layer M6 957, layer M4 536)
     - not run
     - not measured
     - ``route_d.rst``
   * - D3
     - D2 with timing-critical nets first (``-critical_nets_percentage 20``)
     - global route
     - -313 at global route
     - -290
     - not read
     - 1,523 (layer M6 946, layer M4 507)
     - not run
     - not measured
     - ``route_d.rst``
   * - E5
     - commit 5f880b8's RTL, flow of commit 9a66e86 (pool channels open, critical nets first, no
       design repair at global route)
     - global route; setup repair there stopped without progress
     - -12.7 placed, -124 after the tree, -267 at global route before repair
     - -60.6 after the tree, -386 at global route
     - +18.6 ps at SS, +8.9 ps at FF after the tree (12,831 hold buffers); -31.6 ps at SS at
       global route
     - 1,531 (layer M6 776, layer M4 632)
     - not run
     - not measured
     - ``route_e5.rst``
   * - V1 to V7
     - E2's tree, global route alone without pin access: select cells moved (V2), M6 reserves over
       the pool macros (V3, V5), M6 at every track (V4a), ten congestion iterations (V6, V7)
     - global route
     - -240 at best (V4a), against -352 for the same script unchanged (V1)
     - -119 (V4a), against -278 (V1)
     - not read
     - 269 (V4a), 94 with ten iterations (V7, at -426 ps), against 1,576 (V1)
     - not run
     - not measured
     - ``route_v.rst``
   * - V8
     - E2's tree, the flow's global-route stage with M6 at every track
     - global route
     - -360 (gate-copy enables from ``wr_valid``)
     - -69 (2,344 endpoints)
     - not read
     - 253 (layer M6 178, layer M4 52)
     - not run
     - not measured
     - ``route_v.rst``
   * - E6
     - E5 with commit 2c1678e's global route (every M6 track, hold repair only), from the tree on
     - global route, hold repair
     - -124 after the tree (as E5), -228 at global route before repair
     - -247 at global route (5,332 endpoints)
     - -20.3 ps at SS at global route before hold repair, +4.6 ps when the session ended it
     - 363 (layer M6 197, layer M4 112)
     - not run
     - not measured
     - ``route_e5.rst``
   * - E7
     - E6's global route finished, then the flow's detailed route
     - detailed route, seven passes
     - as E6
     - as E6
     - +4.55 ps at SS after hold repair at global route
     - 363 at global route; 9,077 router violations after seven passes (E1: 632)
     - not run
     - not measured
     - ``route_e5.rst``
   * - W1
     - commit 4f7b416 with the walk's row select decoded from registers
     - stopped in the tree stage
     - not read
     - not read
     - not run
     - not run
     - not run
     - not measured
     - ``route_w.rst``
   * - W2
     - commit 0ea9270 (row select, query decodes and claims, forwarding compare in stage 0)
     - global route, hold repair
     - -51.1 placed, -107.8 after the tree, -177.7 at global route before repair
     - -88.6 at global route (2,123 endpoints)
     - -62.9 ps after the tree, +10.0 ps after hold repair at global route
     - 667 (layer M6 345, layer M4 206)
     - not run
     - not measured
     - ``route_w.rst``
   * - W3
     - commit d2c093d's merge row alone, the flop split of commit 397e7c9
     - tree stage, stopped
     - +1.6 placed
     - 0 placed
     - not reached
     - not reached
     - not run
     - not measured
     - ``route_w5.rst``
   * - W4
     - commit d2c093d's merge row and mark register, the tree stage of commit 397e7c9
     - global route, hold repair
     - -97.9 placed, -156.2 after the tree, -287.7 at global route before repair
     - -94.8 at global route (1,800 endpoints)
     - +9.0 ps after the tree, FF -5.0 ps on 2 endpoints after hold repair at global route
     - 126 (layer M6 103, layer M4 19)
     - not run
     - not measured
     - ``route_w5.rst``
   * - W5
     - commit d2c093d, the tree stage of commit 397e7c9
     - tree stage, stopped in hold repair
     - +0.2 placed, -129.5 after setup repair in the tree stage
     - 0 placed
     - -66.6 ps when stopped (from -104.8), stopped before the end of its first pass (``route_w7.rst``)
     - not reached
     - not run
     - not measured
     - ``route_w5.rst``
   * - W6
     - commit d2c093d, W5's placement, design repair after the gate copies
     - global route, hold repair
     - -325.8 after the tree before repair, -122.7 at the end of the tree stage, -333.0 at global route before repair
     - -6.5 at the end of the tree stage, -214.6 at global route before repair (1,907 endpoints)
     - +9.9 ps after the tree (11,686 buffers), -117.9 ps at FF at global route before repair, its repair not finished
     - 3,738 (layer M6 1,551, layer M3 773, layer M4 644)
     - not run
     - not measured
     - ``route_w7.rst``
   * - W7a, W7b
     - commit d2c093d, W5's placement; trials of the tree stage of commit 417afa5, stopped after the balance
     - tree stage, balance
     - -363.2 (W7a) and -339.9 (W7b) after the tree, before repair
     - -172.1 and -157.5 (copies' enables counted one by one)
     - -73.2 and -70.5 ps before repair
     - not reached
     - not run
     - not measured
     - ``route_w7.rst``
   * - W7
     - commit d2c093d, W5's placement, the tree stage of commit 417afa5 with setup repair bounded at 300
     - global route, hold repair running
     - -340.9 after the tree before repair, -103.0 after setup repair, -104.6 at the end of the tree stage
     - -17.0 at the end of the tree stage (each copy's enable counted)
     - +9.5 ps after the tree (from -94.8 on 5,918 endpoints, 11,784 buffers), -48.5 ps at global route before repair
     - 5,059 (layer M6 2,091, layer M3 895, layer M4 822)
     - not run
     - not measured
     - ``route_w7.rst``
   * - W8
     - commit 46d8e6c with the tree stage of commit 417afa5
     - global route, stopped in hold repair
     - -35.5 placed (9 endpoints, ``rsp_valid``), -97.0 at the end of the tree stage, -184.2 at global route before repair (4,344 endpoints)
     - -0.1 placed, -36.7 at the end of the tree stage
     - +9.7 ps after the tree (12,270 buffers); -55.1 ps at SS and -46.5 ps at FF at global route before repair
     - 748 (layer M6 474, layer M4 250)
     - not run
     - not measured
     - ``route_w7.rst``, ``route_w9.rst``
   * - W9
     - W8's tree, setup repair at global route bounded at 150 iterations
     - global route, stopped after its setup repair
     - -184.2 before repair, -245.5 after 150 iterations (between -180 and -281 on the way)
     - -206.7 to -428.3 endpoint TNS
     - not read
     - 748, as W8
     - not run
     - not measured
     - ``route_w9.rst``
   * - W10a, W10b, W10c
     - W8's placement; trials of clock gates on the register tree, stopped at the balance's first pass
     - tree stage, balance
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
     - ``route_w9.rst`` (balance targets 663.8 and 622.2 ps against 506.5; W10c found no room)
   * - W12
     - W8's tree, 20 congestion iterations at global route instead of 5
     - global route, before repair
     - -686.1 before repair (9,517 endpoints), clock trunks detoured
     - not summed
     - -199.2 ps at SS and -188.4 ps at FF before repair
     - 147 (layer M6 109, layer M4 36), 2.361 m of wire against 2.240 m
     - not run
     - not measured
     - ``route_w9.rst``
   * - W11
     - commit 0c2ad61 (the through-bus repeaters placed by the flow, the far leaves' feed at 80 um)
     - global route, hold repair running
     - -35.5 placed (9 endpoints, ``rsp_valid``), -300.3 after the tree before repair, -96.5 at the end of the tree stage, -233.2 at global route before repair (5,138 endpoints)
     - -0.1 placed, -37.3 at the end of the tree stage
     - +9.9 ps after the tree (13,513 buffers); -30.3 ps at SS and -22.6 ps at FF at global route before repair
     - 724 (layer M6 487, layer M4 213), 2.129 m of wire; 112 on the placed database with the clock nets left out (W8's: 99)
     - not run
     - not measured
     - ``route_w9.rst``
   * - W13
     - W8's placement, the far leaves' feed at 80 um, stopped at the balance's first pass
     - tree stage, balance
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
     - ``route_w9.rst`` (balance target 496.7 ps against 506.5)
   * - Y1
     - commit 5df6e62's RTL (a write through a waiting open's handle held at the port), commit 4c0c7dd's constraints
     - tree stage, setup repair, stopped after three hours
     - +0.3 placed, -272.1 after the tree before repair, -117.2 from iteration 190 on
     - not summed
     - not reached
     - not run
     - not run
     - 123,972 cells placed
     - ``route_z1.rst``
   * - Z0
     - the parked writes behind a three-way data mux, stopped after placement
     - detailed placement
     - -60.0 (1,275 endpoints, the write queue's data places)
     - -45.0 placed
     - not run
     - not run
     - not run
     - 103,239 cells synthesised
     - ``route_z1.rst``
   * - Z1
     - commit bbb6d01's RTL (the parked writes), commit 0ff78a8's constraints (aging on data delays only, setup repair of the worst path after the tree)
     - global route, hold repair
     - -85.2 placed (18 endpoints), -424.1 after the tree before repair, -136.3 at the end of the tree stage, -194.3 at global route before hold repair and -215.0 after it
     - -0.6 placed, -362.4 at the end of the tree stage, -365.8 and -419.8 at global route
     - +8.2 ps after the tree (9,511 buffers); at global route -51.1 ps before repair, +4.5 ps after it in the stage, -0.8 ps at SS and -22.4 ps at FF timed afresh
     - 1,149 (layer M6 650, layer M4 425, layer M2 67), 2.207 m of wire
     - not run
     - 146,680 cells after the tree
     - ``route_z1.rst``
   * - H1
     - commit 57b938d's RTL (no command while every entry is busy), commit 5bf3675's constraints and flow (aging on data and clock paths)
     - global route, hold repair, stopped
     - -12.5 placed (1 endpoint), -194.7 at the end of the tree stage, -345.1 at global route before hold repair
     - -212.3 at the end of the tree stage, -624.9 at global route
     - +4.2 ps after the tree (15,411 buffers); -49.2 ps at SS at global route before repair
     - 876 (layer M6 548, layer M4 306), 2.215 m of wire
     - not run
     - 157,529 cells after the tree
     - ``route_j1.rst``
   * - H2
     - as H1, on another machine
     - tree stage, hold repair; stopped when the machine was replaced
     - as H1 at every stage reached
     - as H1
     - not reached
     - not reached
     - not run
     - as H1
     - ``route_j1.rst``
   * - J1
     - commit 8356dc9's RTL (an open takes a reclaimed entry), H1's constraints and flow
     - global route with its hold repair
     - -53.7 placed (133 endpoints), -113.4 at the end of the tree stage, -171.7 at global route before hold repair and -191.2 after it
     - -3.2 placed, -44.3 at the end of the tree stage, -192.0 and -206.9 at global route
     - +8.6 ps after the tree (10,189 buffers); at global route -34.2 ps at SS and -39.3 ps at FF before repair, +25.5 and +2.4 ps after it (190 buffers)
     - 998 (layer M6 654, layer M4 279, layer M2 54), 2.224 m of wire
     - not run
     - 132,008 cells placed, 155,196 after the tree
     - ``route_j1.rst``
   * - J2
     - commit 8356dc9's RTL, J1's constraints and flow with the scan restitch of commit 347026c
     - global route with its hold repair
     - as J1 through placement; -113.4 at the end of the tree stage
     - -44.5 at the end of the tree stage
     - +8.6 ps after the tree (10,191 buffers); at global route, in the flow's two-corner session, -51.3 ps before repair and -4.2 ps after it
     - 1,146 (layer M6 732, layer M4 327, layer M2 70), 2.223 m of wire
     - not run
     - 132,008 cells placed, 155,244 after the tree; 21,445 um2 after the tree and 21,712 at global route (sign-off's placement check)
     - ``route_j2.rst``
   * - J3
     - commit 821f5ae's RTL (only an open waits for an entry; a reused entry's queued writes reach no query), the constraints and flow of commit f4c0045
     - detailed route started, not finished
     - -159.0 placed (35 endpoints), -255.4 at the end of the tree stage, -342.1 at global route after hold repair (6,568 endpoints)
     - -1.8 placed, -969.8 at global route
     - +9.7 ps after the tree (14,702 buffers); at global route +10.0 ps after repair (730 buffers), then +13.5 ps at SS and +10.3 ps at FF in a session for each corner
     - 773 (layer M6 516, layer M4 195, layer M2 47), 2.238 m of wire
     - not run
     - 132,027 cells placed, 155,552 after the tree
     - ``route_j3.rst``
