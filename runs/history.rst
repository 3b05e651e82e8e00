Run history
===========

The path from the first synthesis to the current runs, in short. Each run has a row in the run
table and a record of its own.

First pass: run B3 takes the frozen RTL through placement, the clock tree, global and detailed route to a GDS, and
the first whole ``signoff run`` (S2) has judged it in both modes at every corner. Its verdict is
SIGNOFF FAIL: 13 checks failed only on rows of the pending list that had nothing left to fail
(those rows are now removed), and 11 checks miss with a pending row. Timing repair after the tree
was left out of this pass, so setup, hold and slew miss by wide margins.
Every failure stands in ``signoff/pending`` with its figure and cause. Run B4 takes the RTL of
commit d6b7a45 and the flow of that time through the clock tree, hold repair and global route
(``runs/route_b4.rst``), where setup (-577 ps), overflow (1,848) and clock slew are worse than B3's,
so it was not routed further.
Runs N2 and N3 take N1 through the tree with the scan chains stitched again by clock leaf
(``runs/route_n.rst``): hold repair needs 12,000 buffers in place of B4's 19,854, and N2 reads setup
-368 ps and hold -89 ps after global route, with 6,510 overflow; N3 shortens the new stitch's
wiring (61.9 mm against 86.8) and gave global route thirty iterations, which were stopped in the
20th after 99 minutes.

Closure on the current RTL: the packed floorplan (M5) and the first one with the bus fence and the
scan enable rebuild (M6) were compared at placement and global route, and the first one stays
(``runs/floorplan_m.rst``). Run E1 took M6's placement through the whole flow to a GDS, and its
sign-off run S3 passes the ``rtl``, ``structure`` and ``crossings`` checks for the first time, with
setup, hold, slew, routing and the VSS drop still open and the final netlist failing the bench
from one random start (``runs/release_e1.rst``). Runs K1 and K2 trace the tree's 580 ps latency to
the clock gates whose registers spread over the die (``runs/tree_k1.rst``), and I1 changes the
grid over the pointer-map macros (``runs/ir_i1.rst``).

Release 1.0 is E1's database at commit 94812a8, signed off by S4 (open) and the release run REL1
(fail), with every miss on the pending list (``runs/release_1_0.rst``). The gate-level failure was
traced to the register port's power-up reset and closed in the RTL by commit 5f880b8, with a bench
run that deposits the failing start state. Run E2 copies each clock gate beside its registers and
repairs setup and hold after the tree (``runs/route_e2.rst``): setup after the tree -90 ps against
E1's -240, and hold met with 11,081 buffers. Run O1 finds that the four datapaths joining the pool
banks had moved into the third pool channel, and closes the channels during global placement
(``runs/route_o1.rst``). E2's gain did not survive its global route (-538 ps after slew repair),
and E3 and E4, which take all of these through the flow, found two faults of the project's own
(an exception that lost its pin, and placement stamps that missed the SDC) and a placed timing cost
of the closed channels far above O1's estimate (``runs/route_e3.rst``).

The closed channels were taken out again (commit e34032b). D1 to D3 read where setup goes between
the tree and global route (``runs/route_d.rst``): E2's tree lost 369 ps to global route alone,
through gate-copy enables at 1.4 ns of slew, clock trunks detoured on layer M6 and long repeater
chains, and timing-critical nets first in the router's congestion iterations took back 146 ps of
it. E5 runs the current RTL with that router setting and without design repair at global route
(``runs/route_e5.rst``): -267 ps and 1,531 overflow there, with the tree's groups spread from 30 to
86 ps by the routed trunks. Setup repair on the global route's parasitics made no headway in E2
or E5, so the stage now repairs hold only. V1 to V8 (``runs/route_v.rst``) found that the 0.10
reserve on M6 cost a whole track of 8.9 a gcell; with every track E6 leaves 363 overflow and
-228 ps at global route. The detailed route from there (E7) ends with 9,077 violations, most of them
over the third pool pair, against E1's 632, so the extra track does not help the router where the
demand is. W2 (``runs/route_w.rst``) restructures three late selects in the RTL, with the same
port values in every cycle, and leaves 2,123 failing endpoints at global route against E6's 5,332. W4
and W5 (``runs/route_w5.rst``) add three more restructures in the version table and a fix to the
tree's balance target, which a far leaf had set 70 ps too late in W2: W4's global route leaves
126 overflow and W5 places with no failing endpoint. W6 and W7 (``runs/route_w7.rst``) rebuild the
clock gates as leaf drivers, each copy on at most 16 registers within 30 um with the builder's
subtree below it removed, and give the copies' enables trees of their own, with a design repair
before the tree (commit 417afa5). The balance target falls from 531 to 467 ps, but a version-table
row's enable has to cross the whole table to reach its copies. W6's global route, with the design
repair alone, overflows by 3,738. Commit 46d8e6c registers the write stage's top entry, which
started both of the largest failing groups. W8 (``runs/route_w9.rst``) takes that RTL to global
route: -97 ps at the end of the tree stage with hold met, and 748 overflow and -184 ps at global
route. Setup repair at global route makes it worse there too (W9), and more congestion iterations
remove the overflow only by detouring the clock trunks (W12, -686 ps). Most of the overflow lies
over the third pool pair's channel, among the through-bus repeaters that the placement's repair
put there, 5,475 in all, so commit 0c2ad61 has the flow place one repeater a bit in each channel.
That saves cells, wire and hold repair in W11 but leaves the overflow over the channel as it was
(724 at global route).
Three trials of moving the clock gates onto the register tree, for the reconvergence credit on
their enables, raised the balance target instead (W10a to W10c).

Later RTL changes mended port behaviour rather than timing. Z1 (``runs/route_z1.rst``) laid out
the parked writes of commit bbb6d01 with the aging on data delays only. H1 and its repeat H2
(``runs/route_j1.rst``) laid out commit 57b938d's command rule with the aging on clock paths again:
-345 ps at global route before hold repair, and a hold repair there that stood still for hours.
J1 lays out commit 8356dc9, where an open takes a reclaimed entry, with the same flow: a lighter
tree (balance target 494 against 524 ps, 10,189 hold buffers against 15,411), -113 ps at the end of
the tree stage and -172 ps at global route before hold repair, with 998 overflow.
J2 (``runs/route_j2.rst``) repeats J1 with a scan restitch that moves only a scan output's own
pins and checks that every other pin keeps its driver. Its tree stage is J1's within a few
buffers, and sign-off's equivalence and gate-level bench pass on the netlists of its tree stage
and global route.
J3 (``runs/route_j3.rst``) lays out commit 821f5ae, in which only an open waits for an entry.
Its first global placement drifted apart after the placer's kept repair at an overflow of 0.19,
and with the second timing iteration at 0.15 it places at -159 ps, ends the tree stage at -255 ps
and reads -342 ps at global route with 773 overflow. Its detailed route had not finished when its
record was written.

RTL freeze: the RTL of commit e6cfb82 was frozen (``VERSIONS`` = 12, 91,676 synthesised cells), and
runs B1 to B3 and S2 are on it. Commit d6b7a45 changes it once, for the worst placed path of B3
(the write's take, ``runs/place_c.rst``), without changing its behaviour in any cycle; runs C1 to C3
are on that RTL (90,466 synthesised cells). Commit 10d7831 changes it again, for C3's worst placed
paths (the walk's step, the query's owner, the row counts and the walk's direction,
``runs/place_n.rst``), with the same port values in every cycle; run N1 is on that RTL (89,204
synthesised cells) and places it at -43 ps, within the -62 ps that the specification allows at
placement. The outline that the 52% starting utilisation gave is a die of 353.16 x 176.58 um and a
core of 348.84 x 172.26 um (from 2.16, 2.16 to 351.00, 174.42 um). Later RTL changes need a reason
from a report, a review or a failing test. Commit 5f880b8 is one, for the gate-level failure of S3
and S4: the core ignores the register port while ``reg_rst_n`` is low, which changes no port's
behaviour after the resets that the specification requires (88,048 synthesised cells). Commit
0ea9270 is another, for the three largest groups of failing endpoints at E6's global route: the
walk's row select, the query's unit decode and bank claims, and the forwarding compare are formed
ahead of their late selects, with the same port values in every cycle (88,633 synthesised cells). Commit
d2c093d is a third, for W2's groups at global route: the version table's merge row has a select of
its own, the write's mark compare is a register, and the fold end's remap of the handle tops is
applied in the last gate, again with the same port values in every cycle (94,721 synthesised
cells, since ABC maps the shorter paths for delay, ``runs/route_w5.rst``). Commit 46d8e6c is a fourth,
for the write handle's groups after W7b's tree: stage 1's top entry and open flag are registers
loaded a cycle early, with the same port values in every cycle (100,861 synthesised cells,
``runs/route_w7.rst``).
