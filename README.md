# ncs: neighbour-context scoreboard

`ncs` keeps the neighbour state that a VVC encoder's mode decision reads while it searches the
split tree of a 64x64 CTU. Every candidate split writes into a version of its own, a query names
a position and a version and gets back the 128-bit mode word and the 128-bit border word that this
version sees, and a commit makes the winner part of its parent's version in one cycle. The block
is one flat level on ASAP7 at 800 MHz, with twelve SRAM macros, a 512-bit through-bus and a
register port on its own 100 MHz clock.

![routed layout of run B3: the pool row across the middle with its gaps closed, the two pointer-map pairs on the south edge, and the pins](runs/ncs_routed.png)

The design is **not signed off**. The RTL passes its testbench, coverage and mutants in CI. Run B3
takes the frozen RTL through placement, the clock tree, global and detailed route to a GDS, and
the first whole `signoff run` (S2) has judged it in both modes at every corner. Its verdict is
SIGNOFF FAIL: 13 checks failed only on rows of the pending list that had nothing left to fail
(those rows are now removed), and 11 checks miss with a pending row. Timing repair after the tree
was left out of this pass, so setup, hold and slew miss by wide margins.
Every failure stands in `signoff/pending` with its figure and cause. Run B4 takes the RTL of commit
d6b7a45 and the current flow through the clock tree, hold repair and global route (`runs/route_b4.rst`), where setup
(-577 ps), overflow (1,848) and clock slew are worse than B3's, so it was not routed further.
Runs N2 and N3 take N1 through the tree with the scan chains stitched again by clock leaf
(`runs/route_n.rst`): hold repair needs 12,000 buffers in place of B4's 19,854, and N2 reads setup
-368 ps and hold -89 ps after global route, with 6,510 overflow; N3 shortens the new stitch's
wiring (61.9 mm against 86.8) and gave global route thirty iterations, which were stopped in the
20th after 99 minutes.

RTL freeze: the RTL of commit e6cfb82 was frozen (`VERSIONS` = 12, 91,676 synthesised cells), and
runs B1 to B3 and S2 are on it. Commit d6b7a45 changes it once, for the worst placed path of B3
(the write's take, `runs/place_c.rst`), without changing its behaviour in any cycle; runs C1 to C3
are on that RTL (90,466 synthesised cells). Commit 10d7831 changes it again, for C3's worst placed
paths (the walk's step, the query's owner, the row counts and the walk's direction,
`runs/place_n.rst`), with the same port values in every cycle; run N1 is on that RTL (89,204
synthesised cells) and places it at -43 ps, within the -62 ps that the specification allows at
placement. The outline that the 52% starting utilisation gave is a
die of 353.16 x 176.58 um and a core of 348.84 x 172.26 um (from 2.16, 2.16 to 351.00, 174.42 um).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures name the run that gave them (`runs/index.rst`). B3 is the first full pass of the frozen
RTL (flow of commit b63d939), judged by the whole sign-off run S2 (`runs/signoff_b3.rst`). P8 is
the timing-driven placement of the frozen RTL, C3 the placement of the current RTL and flow
(`runs/place_c.rst`), N1 the placement of the RTL of commit 10d7831 (`runs/place_n.rst`), F2 CI's
function checks on commit cbd48d1, and F3 the function checks on commit 10d7831.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | placed WNS -43 ps at SS with OCV, aging and uncertainty, ideal clocks, TNS -21 ns (N1), within the -62 ps allowed at placement; not yet judged after the tree and routing on this RTL | N1 | open |
| setup at SS, 4% aging | slack >= 0 | -518 ps, 6,483 of 38,114 endpoints, TNS -1,154 ns, routed and extracted, no repair after the tree | S2 | open |
| hold at SS and FF | slack >= 0 | -200 ps at SS and -132 ps at FF, about 5,000 and 6,600 endpoints, no hold repair | S2 | open |
| max transition | 70 ps data, 45 ps clock | 6,944 pins over at SS (worst 578 ps); clock pins 203 ps worst at SS | S2, B3 | open |
| clock layers | M5 to M7 above the leaf buffers | 748 of 1,101 trunk nets have pieces below M5 | B3 | open |
| routing | no overflow, no DRC | global route 146 overflow, detailed route 72 violations, 62 router markers and 10 shorts in sign-off | B3, S2 | open |
| IR drop | 2% per rail | VSS 2.14% (15 mV), VDD 1.76% (12 mV), at the workload's power from the bumps | S2 | open |
| SLVT share | at most 32% of cells | 5.4% (6,872 of 127,377) on the final database | B3 | met |
| scan | 8 chains, every flop | scan shift through all 8 chains passes on the final netlist, 17,942 flops | B3 | met |
| outline | 2:1, 52% start utilisation | die 353.16 x 176.58 um, 52.1% at the floorplan | B1 | met |
| size | about 50,000 placed instances, 12 SRAMs | 127,377 placed cells on the final database, 43,479 of them buffers | S2, B3 | missed |
| query latency | at most 7 cycles | 6 cycles | S2 | met |
| through-bus | exactly 2 cycles | 2 cycles | S2 | met |
| CTU cycles | at most 13,072 | 13,052 | S2 | met |
| testbench | all runs pass, on RTL and netlists | 15 of 15 on the RTL (F3); every run on the synthesised and the final netlist of the frozen RTL (S2), not yet on netlists of the current RTL | F3, S2 | met on the RTL |
| coverage | 90% lines and branches | 99.9% lines, 99.8% branches | F3 | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | F3 | met |
| four-state | no control output unknown after reset | passes on the RTL | B3 | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 13 checks on stale pending rows (since removed), 11 open | S2 | open |

## Using the repository

The test command, which CI runs, is

    make ci

It runs lint, the sign-off function checks (`signoff run signoff/ncs.toml --only
lock,design,bench,coverage,mutants`), the flow through global placement of the variant `ci`
(placement without timing drive), the floorplan and scan check and its test on a damaged copy, and
`signoff run --early` on the placed database. It takes about 30 minutes (run F2). Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make lint` | Verilator lint and Yosys elaboration of the RTL |
| `make four-state` | four-state simulation (Icarus) of the RTL after reset |
| `make model` | the Murphi models of the version protocol (outside CI, about 13 minutes) |
| `make synth`, `floorplan`, `gplace`, `place` | the physical flow through placement, stage by stage, with 8 threads |
| `make cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, and the final database, netlist and GDS |
| `make signoff` | the flow to GDS, `signoff run` in full, the four-state simulation and the own scripts (hours) |
| `make signoff-scripts` | scan shift through every chain, clock slew and clock layers, SLVT share, on the final database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache
folder.

Tools needed: the `signoff` command, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and for `make model` the Debian
package `rumur`, which `models/run.sh` installs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model and the self-checking testbench |
| `sim/` | simulation models of the SRAMs and the clock gate, for the project's own simulations |
| `models/` | Murphi models of the version protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and the grade script with the aging derate |
| `flow/` | flow settings and the Tcl library: synthesis, floorplan, macros, pins, grid, scan |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface specification, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | the project's own checks and their test cases |
