Runs H1, H2 and J1: the aging on clock paths again, and the reuse of reclaimed entries
=====================================================================================

H1 runs the RTL of commit 57b938d, in which the command port takes no command while every entry
is busy and the parked writes are gone, with the constraints of commit cc6b243, in which the aging
derate is on late clock cell delays again. It runs from synthesis with eight threads. The global
route stage reads the SDC again before its hold repair (commit 5bf3675), so that the port budgets
count from the mean clock arrival on the global route's parasitics. H1 was stopped in its global
route stage's hold repair, which had stood at -29.2 ps for hours. H2 repeated H1 on another machine
of the same kind and gave the same figures at every stage that it reached, down to the balance
target and the setup repair, before the machine was replaced during the tree stage's hold repair.

J1 runs the RTL of commit 8356dc9, in which an open takes an aborted handle's entry while its
reclaim runs and the command port waits only while an open could be legal, with the same
constraints and flow as H1, from synthesis with eight threads.

.. list-table::
   :header-rows: 1

   * - SS unless named
     - Z1
     - H1
     - J1
   * - synthesis; placed cells
     - 95,570; 130,932
     - 100,593; 131,290
     - 101,409; 132,008
   * - placed WNS (ps), failing endpoints
     - -85.2, 18
     - -12.5, 1 (``cmt_ready``)
     - -53.7, 133 (``qry_valid`` to the walk's pending row)
   * - balance target (ps); buffers
     - 509.2; 5,721
     - 523.6; 6,141
     - 493.8; 4,934
   * - setup before repair: WNS (ps), failing endpoints
     - -424.1, 5,948
     - -396.6, 5,150
     - -281.2, 5,283
   * - after setup repair (worst path only)
     - -135.1
     - -192.8 in 317 s
     - -110.2 (1,888 endpoints) in 584 s
   * - hold before repair; after; hold buffers; time
     - -83.3 (5,039 endpoints); +8.2; 9,511; 143 s
     - -115.2 (7,021 endpoints); +4.2; 15,411; 451 s
     - -88.6 (6,181 endpoints); +10.0; 10,189; 514 s
   * - end of the tree stage: setup WNS (ps), TNS (ns); cells
     - -136.3, -362.4; 146,680
     - -194.7, -212.3; 157,529
     - -113.4, -44.3; 155,196
   * - global route: overflow; wire
     - 1,149; 2.207 m
     - 876 (layer M6 548, layer M4 306); 2.215 m
     - 998 (layer M6 654, layer M4 279, layer M2 54); 2.224 m
   * - setup at global route before hold repair: WNS (ps), TNS (ns), failing endpoints
     - -194.3, -365.8
     - -345.1, -624.9, 6,432
     - -171.7, -192.0, 4,790
   * - hold at global route before hold repair, SS with aging; FF without (ps, endpoints)
     - -51.1, aging on data only; not taken
     - -49.2 (91); not taken
     - -34.2 (49); -39.3 (792)
   * - after the global route stage's hold repair: setup at SS (ps); hold at SS and FF (ps)
     - -215.0; -0.8 and -22.4 (aging on data only)
     - not reached
     - -191.2; +25.5 and +2.4

In H1, synthesis gives 5,000 cells more than Z1 for less logic. Z1's netlist was the smaller
outlier: commit 46d8e6c's RTL, which had neither the park nor the command rule, synthesised 100,861
cells, and ABC maps the row-update logic differently from one netlist to the next.

With the aging on the capture clock, hold at SS starts 32 ps further from met and takes 5,900
more buffers than in Z1. The worst hold paths are the through-bus's west stage, whose inputs come
from ``thru_in`` at the port's minimum delay.

Setup at global route is 151 ps worse than Z1's. The worst path runs from pointer-map bank 2's
query address register to a clock gate of state-pool bank 2's write data, 1,295 ps of data
through about 300 ps of placement buffer chains, against a gate whose clock arrives 185 ps before
the launching register's (597 against 412 ps). The aging adds about 23 ps of it on the launch
clock, and the rest comes from placement and the tree.

J1 synthesises 816 cells more than H1. The flow's repair after placement ended with no failing
endpoint, but a session of its own (``make report-place``) reads -53.7 ps on 133 endpoints, 118 of
them in commit control: the query's bank claim, which arrives from ``qry_valid`` late in the cycle,
is no longer the last gate before the walk's pending row, since the row now also drops a unit that
a write takes over.

The tree is lighter than H1's. The balance target falls from 523.6 to 493.8 ps with 1,207 fewer
balance buffers, setup repair ends at -110.2 ps against -192.8, and hold repair needs 10,189
buffers against 15,411. The end of the tree stage reads -113.4 ps (TNS -44.3 ns) with hold met
(+8.6 ps)::

    worst slack min 8.60
    tns min 0.00
    worst slack max -113.40
    tns max -44257.50

Global route leaves 998 overflow, 122 more than H1, 654 of it on layer M6::

    M2             1182794        479480           40.54%             2 /  0 / 54
    M4             1196981        485936           40.60%             3 /  0 / 279
    M6             1695217        887910           52.38%             3 /  0 / 654
    Total          8001505       3330344           41.62%             9 /  3 / 998

The global route before its hold repair (``5_1_grt_unrepaired.odb``) was timed by
``make report-corners``, a session for each corner and mode, each with the grade of its corner's
role, so SS has the aging on data and clock paths and FF none:

=============  ==================================  =============================  ===============
mode, corner   setup                               hold                           ``scan_en``
=============  ==================================  =============================  ===============
func, SS       -171.7 ps, TNS -192.0 ns, 4,790     -34.2 ps, 49 endpoints
func, FF       +69.6 ps                            -39.3 ps, 792 endpoints
shift, SS      +384.2 ps                           -34.2 ps, 49 endpoints         setup +384.2 ps
shift, FF      +733.9 ps                           -39.3 ps, 792 endpoints        hold +8.6 ps
=============  ==================================  =============================  ===============

Setup at SS is 173 ps better than H1's at the same point. Of the 4,790 failing endpoints, 2,988 are
in the version table. The worst path starts at the walk's pending row and ends at a row's clock-gate
enable (row 9): the pending row's priority encoders decide the walk's end, the end clears or merges
a row, and the enable reaches the gate copies through their enable tree (215 ps from the last gate
of the logic to the copy). The gate's clock arrives 127 ps before the launching register's::

    532.3  532.3   clock network delay (propagated)
  ...
          1771.9   data arrival time
    404.9 1654.9   clock network delay (propagated)
          -171.7   slack (VIOLATED)

``scan_en`` meets setup and hold in the shift mode at both corners, including its bound into chain
7's ``reg_clk`` flops. The hold misses read the same in both modes, -39.3 ps on 792
endpoints at FF, by unit alike, most into the line-buffer input places, the pool data places and
the pointer-map banks, and these are what the stage's hold repair works on. The flow's
hold repair sees FF with the aging derate of its two-corner session, so it counts 2,534 endpoints
at -48.2 ps, more than sign-off's view at FF.

The stage's hold repair found 2,534 endpoints at -48.2 ps in its own view, stood at -19.0 ps on a
scan input of the pool capture registers from about its 480th iteration to its 2,500th, and then
ended at +10.0 ps with 190 hold buffers after 3,584 seconds. The whole flow from synthesis took
161 minutes. ``make report-corners`` on the repaired database (``5_1_grt.odb``):

=============  ==================================  =============================  ===============
mode, corner   setup                               hold                           ``scan_en``
=============  ==================================  =============================  ===============
func, SS       -191.2 ps, TNS -206.9 ns, 4,902     +25.5 ps
func, FF       +69.6 ps                            +2.4 ps
shift, SS      +350.2 ps                           +25.5 ps                       setup +350.2 ps
shift, FF      +715.8 ps                           +2.4 ps                        hold +24.0 ps
=============  ==================================  =============================  ===============

Hold is met at both corners in both modes, and ``scan_en`` meets setup and hold in the shift mode.
The hold buffers cost 19.5 ps of setup at SS. Setup at SS stays the open item: 4,902 endpoints,
3,045 of them in the version table, 807 in the allocator and 449 in commit control. These are
global-route figures, without extraction from a detailed route.

``make report-grt`` reads the tree on the global route's parasitics. The clock latency at
SS spreads from 242.5 ps, at pointer-map bank 3's macro, to 590.5 ps at a register, and 509 of the
32,525 pins of the clock network are over the 45 ps limit, 419 of them buffer inputs::

    clock-pin slew: worst 186.3 ps at clkbuf_3_2_0_clk/A, 509 of 32525 pins over 45 ps
    pins over 45 ps by cell and direction: {BUF input} 419 {BUF output} 35 {SDFH input} 50
    {ICG output} 1 {CKINVDC input} 4

Every SRAM's clock arrives ahead of the registers that drive its inputs, by 4.7 ps (pool bank 0's
border macro) to 85.0 ps, against the 50 ps that the floorplan schedules.

What was not run
----------------

No detailed route, fill, final database or GDS of J1 was made, so no sign-off run has read it,
and there is no extracted timing, DRC, LVS, supply-drop or clock-layer figure for it. E7's detailed
route of a design of this size took 3 hours 17 minutes with eight threads, more than was left
after J1's global route, and the global route's overflow and setup were far from the state in
which a detailed route is worth starting. ``make report-cts`` (the tree on placement parasitics) was
not run on J1. H1's hold figure at global route comes from a session of
its own with the aging at SS and was not taken at FF, and H2 was not timed beyond what the flow
printed.

