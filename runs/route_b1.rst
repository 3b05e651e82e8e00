Pool gaps closed (B1 to B3)
===========================

B1, B2 and B3 are full passes on the frozen RTL (commit e6cfb82, ``VERSIONS`` = 12). They place
the design with the gaps between the pool pairs closed to cells and take it through the tree and
global route with ``make`` on 8 threads (B2's global route on 6). B2 differs from B1 only in the
grid's M5-to-M8 via stacks, and its placement and tree came out the same as B1's. B3 moves the
pool row down by 1.35 um onto the M4 track grid and goes on to detailed route (12 threads) and
the GDS.

Why the gaps were closed
------------------------

A1 overflowed by 8,399 in global route, 5,643 of it on M6 over pool banks 1 and 2
(``route_first_pass.rst``). Reading the router's guides across the row showed 751 nets on M6 over
the border macro of bank 1 and 824 over the mode macro of bank 2. Most of them ran between the
capture registers in the bank channels and the response select, which the placer had put in the
gap between banks 1 and 2, together with the capture registers of bank 3::

    net100000 2 {pool_capture\[979\]$_DFF_P_/D(191,90):I} place100001/Y(223,90):O
    _007997_ 4 {pool_capture\[752\]$_DFF_P_/SI(214,99):I} _084520_/A2(190,103):I ...

Over the macros only M6 runs horizontally, so every such net crossed a macro there. Each of the
three gaps now has a full placement blockage over the row's height and no rows, and
``check_floorplan`` holds them closed. The placer then puts a bank's registers in its channel or
beside the row, and the select below it.

Placement
---------

Two stages failed before the placement was legal. Repair during timing-driven global placement
drops its new buffers on the straight line of their nets, and 684 of them lay deep inside a gap,
beyond the detailed placer's search (DPL-0034). Every legalisation now first moves such cells to
the nearer end of their gap (``flow/pool_gaps.tcl``): 4,183 cells at detailed placement, at most
23 um. Rows under the blockage kept their taps and end caps, which the placement check refused
(DPL-0004), so the gap rows are removed before the taps go in.

Global placement diverged near its end and went back to iteration 384, at 23.7% overflow::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  384 overflow: 0.237 HPWL: 1285735398
    [INFO GPL-1013] Total timing-driven delta area: 4343.61 (+29.44%)

The placed design has 124,161 standard cells, 40,732 of them buffers, and 6,738 taps and end caps.
Setup at SS on placement parasitics is -183 ps (TNS -7.8 ns), against -66 ps for P8 of the same
RTL. The worst path runs from the reverse-fold mark (``u_version_table.mark_unit``) to
``u_write.wr_ready_q`` through 40 cells, 17 of them repair buffers: the version table, the write
pipeline and the allocator now share the south region with the select and stand further apart.

Global route without a tree
---------------------------

A global route of the placement alone (same layers, 4 threads, outside the flow) overflowed by
2,412, 1,896 of it on M6, against 8,399 for A1. The rest sits over banks 1 and 2, mostly the
through-bus (``thru_in`` reaches ``u_through_bus.west_stage`` at the east end) and buffer chains
between channels. The platform reserves 25% of every layer; on M6 that left 32.6% of the tracks
unused. M6 has no pins and no straps of its own, so the stage now reserves 10% there, and the same
route then overflowed by 924 (801 on M6).

Clock tree
----------

The tree alone took 4 minutes. After it, with the SDC read again, setup is -317 ps (TNS -208 ns)
and hold -223 ps (TNS -219 ns) at placement parasitics. At the flops, insertion runs from 402 to
712 ps at SS (310 ps) and from 235 to 443 ps at FF (208 ps). The clock report's 510 ps takes the
fast corner's earliest and the slow corner's latest arrival. The setup repair that followed (worst
10% of 3,739 endpoints) ran for 45 minutes with the worst slack near -140 ps and was stopped. The
stage now leaves repair out.

Most of that skew comes from the gap clearing, not from the tree builder. The clearing runs in the
stage's first legalisation, after the builder has balanced the tree, and it moved 110 clock cells
by more than 3 um, some of them 44 um to the end of a gap. On a copy of the database saved before
that legalisation, the flops' arrivals at SS spread over 171 ps (387 to 558 ps). For example, the
delay chain ``delaybuf_22`` to ``delaybuf_25`` sat in gap 2-3 and went to its bottom end, and the
free tree's root chain was split across gap 1-2, with an 86 um wire inside it. The latest group,
``u_query.u_forward_5`` (619 to 712 ps), sits mostly in the north strip behind a branch buffer that
was pushed into channel 2 and drives leaf buffers up to 76 um away across two macros and a gap.
Three tree-only trials on B2's placement did not help: re-balancing the groups with buffers after
the clearing brought the flops within about 120 ps but made setup TNS worse (-316 ns and -280 ns),
and splitting the nets over 45 ps added skew. The tree has to be built with the gaps as
obstructions, so that nothing moves it afterwards. That was not tried. The SRAM clocks land 26 ps
ahead of their registers to 26 ps behind them, against the 50 ps lead the flow asks for, since the hook-up
picks its net by the driver's arrival and the far end of a net arrives up to 140 ps later.

Global route
------------

With the tree, global route took 21 minutes and 4.0 GB and ended with 1,802 overflow::

    M4             1198153        538358           44.93%             3 /  0 / 146
    M6             1461612        599739           41.03%             5 /  0 / 1608
    Total          7763825       2967037           38.22%            11 /  1 / 1802

Grid vias on M6 (B2)
--------------------

B1's overflow stayed on M6 over banks 1 and 2, where M6 lost more than the reserve: the stacked
vias that join the M5 straps to the M8 mesh span the 1.6 um width of each M8 strap, and their
landing pads on M6 take the horizontal tracks under every M8 strap at each M5 pair. B2 limits
those stacks to two rows of cuts. M6 then has 3% more tracks, and the same global route ends with
192 overflow instead of 1,802::

    M6             1506787        686140           45.54%             2 /  0 / 183
    Total          7809391       2888941           36.99%             5 /  0 / 192

The stacks now have fewer cuts between M5 and M8, so their share of the static drop grows. It
is judged by the sign-off run.

Detailed route of B2
--------------------

B2's detailed route stopped after 16 minutes, at the end of its first pass, on pins of the pool
macros::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_state_pool.gen_bank\[0\].u_border_ram.u_macro/rd_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net u_state_pool.gen_bank\[0\].mode_read\[22\] in worker of routeBox ( 39900 71820 ) ( 43890 75810 ).

Every pool pin drew the warning, and 33 nets in banks 0, 2 and 3 had no path, as 34 had in A1.
The pins are 24 nm squares on M4 at a 48 nm pitch from the macro's edge, and the platform's M4
tracks lie at 12 nm plus multiples of 48 nm. With the row at y = 66.15 um every pin sat 6 nm off
its track. A second attempt kept B2's placement and moved the M4 tracks over the row's height onto
the pins before detailed route. Its first pass then ran through (38 minutes on 6 threads, 45,436
violations), but the through-bus pins on the west and east edges, also on M4 and inside the
same band, were now off the tracks, and the router crashed on them::

    Error: thru_in[97] 1 pin not visited #guides = 9
    Error: checkConnectivity break, net thru_out[29]
    Command terminated by signal 11

That approach was dropped. The pool row now stands on a multiple of eight rows from the core's
edge (y = 64.80 um), which is a multiple of 48 nm, so both the macro pins and the edge pins are on
the platform's tracks.

B3
--

B3 redoes the placement, tree and global route with the row at 64.80 um. The placement moved
4,217 cells out of the gaps (at most 23.1 um). After the tree, setup is -348 ps (TNS -483 ns) and
hold -181 ps (TNS -151 ns) on placement parasitics. Global route took 18 minutes and ends with 146
overflow, 135 of it on M6::

    M6             1506787        692893           45.98%             1 /  0 / 135
    Total          7805630       2914042           37.33%             3 /  3 / 146

Pin access in detailed route reported no pin off the tracks. Detailed route ran on 12 threads
for 71 minutes (23.8 GB) and ended after its seven passes with 72 violations, mostly on M2::

    pass          0       1       2       3     4    5    6
    violations    53,353  14,038  12,083  1,010 192  77   72

    Viol/Layer          M2     V2     M3     V3     M4     V4
    Short               11      1      3      0      2      0
    eolKeepOut          21      0      0      0      6      0

Signal wire length is 1.69 m. Fill, the final database and report took 12 minutes, and the GDS
(208 MB, with the SRAM cells empty) was written. The flow's own drop analysis, with its
vectorless power and the supply fed over the whole M9 mesh, reads 49.5 mV (7.9%) worst on VDD and
39.3 mV on VSS, against the specification's 2%. The sign-off run judges the drop at the workload's
power from the bumps.

Not run or not checked
----------------------

Setup, hold and slew repair after the tree and after global route were left out of all three
runs. B2's and B3's placements were not timed at placement, and no run rebuilt the tree with the
gaps as obstructions. The first whole sign-off run on B3 is recorded in ``signoff_b3.rst``.
