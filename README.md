# ncs: neighbour-context scoreboard

`ncs` keeps the neighbour state that a VVC encoder's mode decision reads while it searches the
split tree of a 64x64 CTU. Every candidate split writes into a version of its own, a query names
a position and a version and gets back the 128-bit mode word and the 128-bit border word that this
version sees, and a commit makes the winner part of its parent's version in one cycle. The block
is one flat level on ASAP7 at 800 MHz, with twelve SRAM macros, a 512-bit through-bus and a
register port on its own 100 MHz clock.

![placed layout of run J3 (commit 821f5ae's RTL): the pool row across the middle with its three gaps closed, the two pointer-map pairs in the south corners, the cells and the pins](runs/ncs_placed.png)

The design is **not signed off**. Release 1.0 is commit 94812a8: its layout is run E1's routed
database, built from commit 8db63ba, which is still the last layout finished through detailed route,
and its release run REL1 ends in SIGNOFF FAIL (`runs/release_1_0.rst`). Setup, hold, slew, routing,
the supply drop, the placed-cell goal and three figures of the run record (cell area, exceptions and
excepted endpoints, which the present design has moved since release 1.0's record) are open, each in
`signoff/pending` with its figure and cause. The RTL passes its testbench, coverage and mutants, and
the sign-off function checks pass in CI. The closure runs since the release are listed in
`runs/index.rst` and told in `runs/history.rst`. None has met timing at global route and none has
been routed in detail since E7, so the sign-off figures below are still those of release 1.0. Run
J3, the layout of the present RTL, stopped in detailed routing (see below).

In the RTL of commit 821f5ae an open takes an aborted handle's entry while its reclaim runs, and
only an open waits for an entry: one that finds both spare entries in folds waits inside the block,
holding the command port and the writes through its own handle, while commits, aborts and the
advance never wait for a fold. A reopen or a refold late in a CTU therefore holds neither the
commits nor the advance (`reopen_ctu` 13,044 cycles, `reopen_ctu_nested` 13,049, `refold_ctu`
13,044, against at most 13,071). A write of an aborted version that is still queued when its entry
is taken again no longer reaches any query (`reopen_queued`). One CTU case still overruns and is
open: the longest advance, 77 cycles against 72, which the specification derives and
`advance_longest` measures (13,076 cycles a CTU). The grade script adds the 4% aging to late cell delays on data and clock paths at SS. Hold
at SS is timed in the same session, so it takes the aging on the capture clock, which is stricter
than specified, and the flow repairs hold against that condition. The flow's two-corner sessions
also apply the aging at FF, so its hold repair there is stricter than sign-off's FF view too.

Run J3 (`runs/route_j3.rst`) lays out the RTL of commit 821f5ae from synthesis with the
constraints and flow of commit f4c0045. Together they carry every mend since release 1.0: the
command port's entry wait and entry reuse, the register port's reset and acknowledge, the scan
restitch that moves only a scan output's own pins, the aging on clock paths and the `scan_en`
constraints. Its first global placement drifted apart after
the placer's kept repair, and the placer's second timing iteration now runs at an overflow of 0.15.
J3 places at -159.0 ps, ends the tree stage at -255.4 ps with hold met, and its global route
overflows by 773. Timed there in a session for each corner after the stage's hold repair, setup at
SS reads -342.1 ps on 6,568 endpoints and hold is met at SS (+13.5 ps) and FF (+10.3 ps).
Sign-off's equivalence check and gate-level bench pass on the netlist of its tree stage. Its
detailed route, started with twelve threads, had not ended when this README was written, so J3 has
no final database, GDS or whole sign-off run, and the last finished layout is still E1's (release
1.0, built from commit 8db63ba, release commit 94812a8). Runs J1 and J2 (`runs/route_j1.rst`,
`runs/route_j2.rst`) laid out the RTL of commit 8356dc9 to global route, J1 at -191.2 ps with 998
overflow.

## Targets and results

Figures name the run that gave them (`runs/index.rst`). S4 and REL1 are the sign-off and release
runs of release 1.0 on E1's database (commit 94812a8, `runs/release_1_0.rst`); J3 is the layout of the
present RTL (J1 and J2 of commit 8356dc9's), and `bench` means `scripts/run_bench.sh` on the present RTL.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | on commit 821f5ae's RTL: -159.0 ps placed (35 endpoints), -255.4 ps at the end of the tree stage, -342.1 ps at global route after its hold repair (TNS -969.8 ns, 6,568 endpoints) (J3); on commit 8356dc9's RTL: -53.7 ps placed (133 endpoints), -113.4 ps at the end of the tree stage (TNS -44.3 ns), -171.7 ps at global route before hold repair (TNS -192.0 ns, 4,790 endpoints) and -191.2 ps after it (TNS -206.9 ns, 4,902 endpoints), all with the aging on data and clock paths at SS (J1); on commit 57b938d's RTL -194.7 ps at the end of the tree stage and -345.1 ps at global route (H1); earlier runs in `runs/index.rst` (Z1's figures there have the aging on data delays only) | J3, J1, H1 | open |
| setup at SS, 4% aging | slack >= 0 | routed and extracted: -484 ps, 6,004 of 38,837 endpoints, TNS -908 ns; -56 ps at TT (release 1.0); global route of commit 821f5ae's RTL, timed with the aging on data and clock paths: -342.1 ps, 6,568 endpoints, TNS -969.8 ns, after the stage's hold repair (J3), and of commit 8356dc9's -191.2 ps (J1); neither routed in detail nor read by sign-off | S4, J3, J1 | open |
| hold at SS and FF | slack >= 0 | routed and extracted on E1: -144 ps at SS with the aging on the capture clock, -130 ps at FF without it (691 and 1,566 endpoints); J1 after the tree: +8.6 ps in the flow's two-corner session (the aging at both corners); J1 at global route before its hold repair, a session for each corner: -34.2 ps at SS with the aging (49 endpoints), -39.3 ps at FF without it (792); after the stage's hold repair +25.5 ps at SS and +2.4 ps at FF in both modes; J3 at global route after its hold repair +13.5 ps at SS and +10.3 ps at FF in mode func; none extracted from a detailed route | S4, J1, J3 | open |
| max transition | 70 ps data, 45 ps clock | 10,675 pins over at SS (worst 1,235 ps); clock pins 519.2 ps worst at SS, 2,084 of 25,212 over 45 ps; after the tree on placement parasitics, 13 of 18,685 register and clock-gate clock pins over 45 ps (W5), 1 of 19,683 with the gates as leaf drivers (W7b); at J1's global route 509 of 32,525 clock-network pins over 45 ps at SS, worst 186.3 ps at a trunk buffer input (`make report-grt`) | S4, W5, W7b, J1 | open |
| clock skew at ports | 62.5 ps from the mean arrival | 157 ps at SS, 160 of 4,867 port registers over | S4 | open |
| clock layers | M5 to M7 above the leaf buffers, pin access within 0.3 um | 1,504 of 2,000 trunk nets have pieces below M5 beyond the allowance | S4 | open |
| routing | no overflow, no DRC | release 1.0 (E1): global route 1,517 overflow, detailed route stopped after seven passes, 617 router markers, 116 shorts and 29 deck markers in S4; commit 821f5ae's RTL: 773 overflow at global route (516 on layer M6, 195 on M4), detailed route not finished (J3); commit 8356dc9's RTL: 998 (J1); earlier global routes from 126 to 5,059 in `runs/index.rst` | S4, J3, J1 | open |
| IR drop | 2% per rail | VSS 2.27% (15.9 mV) at pointer-map bank 0, VDD within 2%; the I1 grid, which is not in the release, takes the flow's estimate there from 13.9 to 11.4 mV | S4, I1 | open |
| SLVT share | at most 32% of cells | 5.5% (7,621 of 137,324) | S4 | met |
| scan | 8 chains, every flop, `scan_en` timed in shift mode | scan shift through all 8 chains passes on E1's final netlist, 18,305 flops; `scan_en` in shift mode on J1's global route, a session for each corner: setup +350.2 ps at SS, hold +24.0 ps at FF (not extracted from a detailed route, no sign-off run) | S4, J1 | met (shift); `scan_en` met at global route only |
| outline | 2:1, 52% start utilisation | die 353.16 x 176.58 um, 52.1% at the floorplan | B1 | met |
| size | at most 120,000 placed cells (synthesis plus a third), 12 SRAMs | 137,324 placed cells on E1; J3: 132,027 after placement and 155,552 after the tree; J1: 132,008 and 155,196 | S4, J3, J1 | open |
| query latency | at most 7 cycles | 6 cycles | S4 | met |
| through-bus | exactly 2 cycles | 2 cycles | S4 | met |
| CTU cycles | at most 13,071 | 13,052 in S4; on commit 821f5ae's RTL 13,047 in the workload run, 13,044 with a reopen late in the CTU (`reopen_ctu`), 13,049 with a nested chain (`reopen_ctu_nested`) and 13,044 with a commit, reopen and second commit of one handle after the 12,990th query (`refold_ctu`, and 13,043 at `VERSIONS` = 24); miss: the longest advance, 77 cycles against 72, which `advance_longest` drives, so such a CTU takes 13,076 (`scripts/run_bench.sh --misses`) | S4, bench | open |
| testbench | all runs pass, on RTL and netlists | the release's RTL passes every run, and so do its synthesised netlist from every start and its final netlist from all but the second random start, where all 11 runs fail (the power-up reset gap, closed in 5f880b8); the RTL of commit 821f5ae passes all 20 runs of `make bench` and the register crossing's sweep, and fails the listed miss (`advance_longest`); J2's netlists after the tree and after global route, and the synthesised netlist, pass all 12 runs of sign-off's bench from all four starts (`signoff run --only gatesim` on a copy of each database), and so does J3's netlist after the tree | S4, bench, J2, J3 | open on the release's final netlist; no routed netlist since |
| coverage | 90% lines and branches | 99.9% lines, 99.8% branches | S4 | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 in S4; on commit 821f5ae's RTL 27 of 30 (2 equivalent, survivors in the pending row count, the opened entry's parent move and the gone entry's reset) and 18 of 20, with 99.9% lines and 99.8% branches covered (CI's function step on commit f4c0045, run in a fresh clone) | S4, CI | met |
| four-state | no control output unknown after reset | passes on the RTL | S4 | met |
| sign-off | SIGNOFF PASS | S4: SIGNOFF OPEN (19 checks pass; gatesim, routing, ir, drc, lvs, slack, clocks, electrical and goals open); REL1 with the release bars: SIGNOFF FAIL, the same nine checks failing and the record check passing | S4, REL1 | open |

## Using the repository

The test command, which CI runs, is

    make ci

It runs lint, the sign-off function checks (`signoff run signoff/ncs.toml --only
lock,design,bench,coverage,mutants`) beside the flow through global placement of the variant `ci`
(placement without timing drive), the floorplan and scan check and its test on a damaged copy,
`signoff run --early` on the placed database, the grade check with its bad cases, and the runs that
sign-off's bench has no place for: the bench's power-up run (`make bench` builds it with a
start-state deposit), the register crossing's phase sweep (a bench of its own), and the four
reopen runs, since sign-off's bench takes twelve runs at most. It took 31 minutes in a fresh
clone of commit 154b5a2 with an empty HOME. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbenches with Verilator and runs the sixteen runs of the top-level bench and the register crossing's phase sweep (`scripts/run_bench.sh --misses` runs the two listed misses) |
| `make lint` | Verilator lint and Yosys elaboration of the RTL |
| `make four-state` | four-state simulation (Icarus) of the RTL after reset |
| `make model` | the Murphi models of the version protocol (outside CI, about 13 minutes) |
| `make synth`, `floorplan`, `gplace`, `place` | the physical flow through placement, stage by stage, with 8 threads |
| `make cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, and the final database, netlist and GDS |
| `make signoff` | the flow to GDS, `signoff run` in full, the four-state simulation, the own scripts and the grade check (hours) |
| `make signoff-scripts` | scan shift through every chain, clock slew and clock layers, SLVT share, on the final database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-grade` | checks that the grade script only tightens the kit's derates and transition limits |
| `make handoff` | the flow to GDS, then the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) and their checks |
| `make handoff-views HANDOFF_RESULTS=...` | the hand-off views and their checks from an existing results folder |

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

`flow/eco.tcl`, an ECO round on a routed database, is outside the build and CI. It ran at commit
3cc6b9a on E1's database (runs X1 to X3, `runs/route_eco.rst`), and no later layout has used it.
