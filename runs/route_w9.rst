Runs W8 to W12: global route on commit 46d8e6c's RTL, and the through-bus
=========================================================================

W8 ran commit 417afa5 (commit 46d8e6c's RTL with the tree stage of the gated leaves) from
synthesis to global route with seven threads. Its tree stage is the best so far, and its global
route overflows far less than W6's and W7's. The overflow and the setup at global route now both
come back to one place, the third pool pair's pin channel, where the through-bus's repeaters
stand.

W8's tree stage
---------------

.. list-table::
   :header-rows: 1

   * - SS unless named
     - W7 (W5's placement)
     - W8
   * - clock gates (copies); gates driving their registers; sized up
     - 1,366 (1,292); 1,310; 277
     - 1,412 (1,339); 1,387; 244
   * - balance: groups, means after (ps); target; balance buffers
     - 1,585, 453.2 to 486.2; 467.3; 3,212
     - 1,627, 493.5 to 523.2; 506.5; 4,743
   * - setup before repair: WNS (ps), failing endpoints
     - -340.9
     - -293.2, 5,273
   * - after setup repair (150 iterations in W8)
     - -103.0 (1,800 iterations)
     - -97.3 in 1,835 s
   * - hold before repair; after; hold buffers; time
     - -94.8; +9.5; 11,784; 1,762 s
     - -112.3 (6,084 endpoints); +10.0; 12,270; 889 s
   * - end of the tree stage: setup WNS (ps), TNS (ns); hold (ps); cells
     - -104.6, -17.0; +9.5; not counted
     - -97.0, -36.7; +9.7; 155,561

The balance target is set by the 12 leaves of the through-bus's west stage (x 9 to 22 um, y 116 to
137 um), whose groups come in at 503.6 to 506.5 ps, while the median leaf input is 380.8 ps. Their
tap was 73 um away, and the flow fed them again from it through two buffers, which left their
inputs at 461 ps (read on a rerun of the stage up to the balance).

Global route
------------

W8's global route (five congestion iterations, as in every run since N4) ends with 748 overflow
(layer M6 474, M4 250, M2 16, M5 7, M3 1) and 2.240 m of wire, against W6's 3,738 and W7's 5,059
on W5's placement. W9 repeated the stage on W8's tree and gave the same figures to the unit. Setup
at SS on the global route's parasitics, before any repair, is -184.2 ps on 4,344 endpoints; hold
is -55.1 ps at SS and -46.5 ps at FF (36 and 699 endpoints). By 25 um tile, 488 of the 730
overflow in the congestion report lie over the third pool pair (x 200 to 250 um, y 100 to 150 um),
which takes in the pair's pin channel (x 211 to 227 um)::

    x 225, y 100   192        x 200, y 100   103
    x 200, y 125   134        x 225, y 125    59

Of the 722 signals behind the overflow there, traced back through buffers to their source, 192 are
through-bus bits (from a west-stage flop at x 0 to 25 um to an east-stage flop at x 325 to 350 um),
and most of the others leave or enter the third pair's channel. The through-bus has 5,475 BUFx4f
repeaters on W8's database, 8 to 21 a bit (10.7 on average), about one every 30 um. They come
from the placement's design repair, which sizes them for the estimate's mean wire (32 ohm/um)
although the bus runs on M6 (12 ohm/um) over the macros, and which can put them only in the four
pin channels or north and south of the closed gaps. 742 of them stand at x 210 to 230 um, in or
beside the third pair's channel, whose 15 x 85 um also hold 1,774 logic cells and 1,367 other
placement repair buffers. Each repeater takes its bit from M6 down to M1 and back.

The worst path at global route is a version-table row's clock-gate enable::

    Startpoint: u_write.input_valid$_SDFF_PN0_ (clk, launch at 542.4 ps)
     4   43.3   22.3   55.2 1182.1 ^ place140669/Y (BUFx12f_ASAP7_75t_SL)
     2    9.0   25.1  113.6 1295.7 ^ place140665/Y (BUFx12f_ASAP7_75t_SL)
                13.1    0.9 1728.3 ^ u_version_table.gen_row[0].u_row.u_gate.u_icg_31/ENA (ICGx5_ASAP7_75t_L)
                14.5    0.4 1622.9 ^ u_version_table.gen_row[0].u_row.u_gate.u_icg_31/CLK (ICGx5_ASAP7_75t_L)
                        0.0 1592.9   clock reconvergence pessimism
                            -184.2   slack (VIOLATED)

Two placement buffers on it take 166 and 114 ps, mostly wire. The gate's clock pin takes its
early arrival (372.9 ps with the 0.95 derate; 424.8 ps late on placement parasitics at the end of
the tree stage), the launch its late one, and no reconvergence pessimism is given back, because the
clock gates sit on the builder's tree for clock gates and the registers on its register tree, which
share only the clock port. On about 450 ps of latency the derates (1.092 late, 0.95 early) cost
about 60 ps there.

Setup repair at global route (W9)
---------------------------------

W9 ran the stage on W8's tree with setup repair at SS before the hold repair, bounded at 150
iterations. It made the worst slack worse. The repair worked on the one endpoint above throughout,
and each of its moves was routed again incrementally::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -184.237 | ...
      10* |       1 |       4 |        5 |      0 |     1 |    +0.0% | -280.319 | ...
     104* |       0 |       0 |        1 |      0 |     1 |    +0.0% | -179.957 | ...
     110* |       0 |       4 |        3 |      0 |     1 |    +0.0% | -270.769 | ...
     150* |      14 |      15 |       22 |      0 |     1 |    +0.0% | -245.472 | ...

It swung between -180 and -281 ps and ended at -245.5 ps (endpoint TNS -206.7 to -428.3 ns), as
E2's and E5's had. So the stage keeps to hold repair, and setup has to be met before global route,
with the congestion that makes the routed wires long taken away first. The specification's Clock
tree section said that setup was repaired again at global route; it now says what the flow does.

More congestion iterations (W12)
--------------------------------

W12 repeated W8's global route with 20 congestion iterations in place of 5. The overflow fell to
147 (M6 109, M4 36), 118 of it still over the third pool pair, with 2.361 m of wire (5.4% more), and
the route took 2,685 s against 531 s. Setup at SS before repair went from -184.2 to -686.1 ps, on
9,517 endpoints against 4,344, and hold to -199.2 ps at SS and -188.4 ps at FF. On the worst path
the register tree's second-level buffer ``clkbuf_1_1_0_clk_regs`` takes 215.3 ps against about
40 ps, so the iterations detoured the clock trunks as well as the data. The router alone can
remove the overflow only by taking the timing with it, so the demand in the channel has to come
down.

Clock gates on the register tree (trials W10a to W10c)
-----------------------------------------------------

Three trials on W8's placement tried to give the gate enables their reconvergence credit by
moving the clock gates onto the register tree, and were stopped at the balance's first pass:

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - balance, first pass
   * - W8
     - gates on the builder's tree for clock gates
     - target 506.5 ps, groups 112.6 ps apart, 3,148 buffers
   * - W10a
     - 162 feed buffers (12 gates within 40 um each) on the nearest trunk nets, up to 10 a net
     - target 663.8 ps, groups 447.8 ps apart, 6,930 buffers
   * - W10b
     - the same feeds under 32 gate taps (6 feeds each) on 10 upper trunk nets, up to 4 a net
     - target 622.2 ps (latest groups the commit unit's gates)
   * - W10c
     - the gates' tree re-rooted on the register tree's first levels
     - not done: the latest gate group was already at 496.7 ps against the latest leaf at 506.5 ps

The added loads and wires on the trunk nets made the leaves and gates below them late, and the
latest group sets every group's target. The builder's tree for clock gates takes about 260 ps from
its root to a gate, so it cannot hang lower on the register tree either. Sharing the trunk needs a
branch for the gates built into the tree from the start, with its own levels, and that was not
tried.

The through-bus's repeaters (W11)
---------------------------------

Commit 0c2ad61 gives each bus bit one BUFx6f in each pool pair's pin channel, placed by the flow
after global placement (``flow/bus_stages.tcl``), and takes the placement's buffers off the
stage-to-stage wires. The spans between channels are 85 to 98 um, all over the macros on M6. The
nets that the repeaters drive are marked dont-touch, so that the placement's and the tree's repair,
which read the estimate's 32 ohm/um, do not buffer them again; the wire from each west-stage flop
to its first repeater, which the scan chain also joins, is left to the repair. On W8's placement
with the flow's estimate, the repeater-driven inputs came out at 71.2 ps on average at SS (worst
72.2 ps), and with every signal wire estimated as M6 at 48.4 ps (worst 50.1 ps), against the limit
of 70 ps. A variant with a second repeater in a 2.7 um slot at each gap's centre, meant to halve the spans,
was dropped before it ran, since the spans already meet the limit on M6 and the slots would have
needed rows, straps and a keep-out of their own in the closed gaps.

W11 runs the flow from floorplan with these repeaters and with the far leaves' feed span at 80 um
instead of 60 um. On W8's tree, the 12 leaves of the bus's west stage, re-fed from a tap 73 um
away through two buffers, came in at 461 ps against a median leaf input of 380.8 ps and set the
balance target of 506.5 ps for every group. With one buffer (W13, W8's tree stage rerun up to the
balance's first pass) those leaves come in at about 487 ps, and the target falls to 496.7 ps, set
by a clock gate of the pointer map's spare register; the first pass then adds 2,669 balance
buffers against 3,148.

W11's placement repair inserts 1,876 buffers in 880 nets against W8's 5,432 in 893, and the tree
stage's design repair 2,017 in 1,199 nets against 3,526 in 1,994; 131,143 cells are placed against
132,673, and the placed worst slack is the same (-35.5 ps on 9 endpoints at ``rsp_valid``). Its
tree balances 1,627 groups to a target of 499.2 ps with 4,317 buffers (W8: 506.5 ps, 4,743).

The overflow at the channel does not come down at placement, though. A global route of each
placed database with the clock nets left out (five congestion iterations, the stage's layer
settings) gives::

                      overflow   over the third pair   wire      demand
    W8's placement       99            82              1.973 m   2,988,610
    W11's placement     112            95              1.895 m   2,859,287

Traced as above, 108 of the 301 signals behind W11's overflow over the third pair are still bus
bits. Each bit still has its repeater in that channel, and the bus still meets the channel's own
wiring there. So the repeaters cost fewer cells and less wire, but the channel's overflow has
another cause as well, which this run does not find.

W11's tree stage, against W8's:

.. list-table::
   :header-rows: 1

   * - SS unless named
     - W8
     - W11
   * - design repair before the tree
     - 3,526 buffers in 1,994 nets
     - 2,017 buffers in 1,199 nets
   * - balance target; balance buffers
     - 506.5 ps; 4,743
     - 499.2 ps; 4,317
   * - setup before repair; after 150 iterations
     - -293.2 ps (5,273 endpoints); -97.3 ps (1,099)
     - -300.3 ps (5,329 endpoints); -90.2 ps (981)
   * - hold before repair; hold buffers
     - -112.3 ps (6,084 endpoints); 12,270
     - -89.2 ps (5,521 endpoints); 13,513
   * - end of the tree stage: setup (ps), TNS (ns); hold (ps); cells
     - -97.0, -36.7; +9.7; 155,561
     - -96.5, -37.3; +9.9; 153,355

W11's global route ends with 724 overflow (M6 487, M4 213, M2 20), against W8's 748, and the same
tiles over the third pair hold 460 of the 703 in its congestion report (W8: 488 of 730). It has
2.129 m of wire against 2.240 m. Before repair, hold reads
-30.3 ps at SS and -22.6 ps at FF (24 and 293 endpoints) against W8's -55.1 and -46.5 ps, but
setup reads -233.2 ps on 5,138 endpoints against -184.2 ps on 4,344. The version-table row enables
improve (-169.8 ps against -184.2 ps), and the worst path is now inside the first pointer-map
bank (``tag_kind_1[0]`` to ``tag_valid_1``, -233.2 ps), which W8 read at -176.1 ps for its group.
That path was not traced further. So the bus's own repeaters cost fewer cells, less wire and less
hold repair, and leave the overflow over the third pair's channel, and its cause, still open.

Not judged here
---------------

No detailed route and no sign-off check were run. W8's and W9's hold repair at global route was
not run to its end, and W11's was running when this record was written; W4, W6 and W7 met hold
there.
