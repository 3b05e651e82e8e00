Runs W3 to W5: the version table's late selects and the balance target of the tree
===================================================================================

At W2's global route, before repair, four startpoints held most of the 2,123 failing endpoints
(``runs/route_w.rst``)::

     867 u_version_table.mark_unit    allocator free maps and their slice clock-gate enables
     314 u_commit.walk_queue_head     version-table rows through the walk row
     263 u_commit.gone_select         entry_ancestor, parent (-177.7 ps, the worst)
     259 u_version_table.resolve_top  forward_data_2, within 80 ps

Each was traced from its worst path on W2's unrepaired global-route database back to the RTL.

- ``mark_unit``: the late mark of a write in stage 1 is an 8-bit compare of two unit registers.
  Clock to output, its four buffers, the compare and the AND with the mark's valid bit took
  430 ps from the clock pin (659.7 to 1,020.4 ps) before the 17-way test of the unit's bit and the
  take. The path launches at 589.8 ps behind four balance buffers and is captured by a slice clock
  gate clocked at 396.8 ps.
- ``walk_queue_head``: the rows take the walk row only at a fold's end, in the step state, but
  the walk row is selected by the AND-OR of the three walk selects, so the idle select (from the
  queue head) reaches all 3,328 row bits.
- ``gone_select``: the fold's end (from the write queue, 1,093 ps) remapped the tops of the
  handles first, and the command's parent select, the decode of the parent's top and the 13-way
  ancestor select came after it, about 28 levels to ``entry_ancestor[97]`` at 1,887.7 ps.

The clock tree adds to each of them. Balance gives every leaf group and clock-gate group the
latest group's mean, and in W2 that was 563 ps, set by four leaves in the north strip above the
third pool pair (x 197 to 208 um, y 150 to 173 um). The builder had hung them on the last-level
tap at (314, 64) um through a chain of five repair buffers, so their inputs came in at 515 ps
against a median of 363 ps, while the next group's mean was 491 ps. Read on W2's tree with the
balance buffers taken out::

    clkbuf_leaf_93_clk_regs  BUFx8   2 sinks  mean 562.1  input 515.8
    clkbuf_leaf_94_clk_regs  BUFx8  13 sinks  mean 562.0  input 515.7
    clkbuf_leaf_96_clk_regs  BUFx8  16 sinks  mean 556.2  input 514.3
    clkbuf_leaf_97_clk_regs  BUFx8  12 sinks  mean 554.1  input 513.4
    u_query.u_output.u_gate.u_icg      64 sinks  mean 491.3  input 392.0

Every other group then carried about 70 ps of balance buffers more than it needed (2,750 of
them in W2), and a path from such a register into a clock gate's enable lost the same 70 ps
wherever the gate's group needed no balance buffers, as on the mark path above.

Changes
-------

Three RTL restructures, each with the same port values in every cycle:

- The version table ORs a merge row of its own from the rows selected by the walked entry's
  one-hot, which is the walk's select whenever a fold ends, and the rows load it at a fold's end.
- The mark compare is a register. It is formed a cycle early against the unit that stage 1 holds
  after the clock edge (the accepted write's unit, or the held one), as an AND-OR of one compare
  for each source.
- Every select by a handle in the version table works on the registered tops and carries a flag
  that the top is the gone entry, and the fold's end applies the flag in the last AND-OR (the
  tops after the command, the stage-0 lookup, the opened entry's ancestor row and every entry's
  parent).

Two changes in the tree stage (``flow/cts_balance.tcl``, the specification's Clock tree section):

- A leaf buffer whose input arrives more than 50 ps after the median is fed again from the
  nearest tap of the last level, with a buffer every 60 um, and its old chain is removed.
- Flops hung directly on a trunk buffer that also drives buffers get a leaf buffer of their own,
  which is balanced as a group (W2's worst hold path after the tree started at such a flop).

The three RTL changes together were proved equivalent to the RTL of commit 0ea9270 at the top
level with Yosys, as in W2: 118,761 ``$equiv`` cells proven, none unproven, in 1,167 s. Each was
also seen to fail a proof on a wrong variant: the merge row selected by the queue head (256
unproven cells, the row loads), the mark's two compare terms swapped (1 unproven, the mark
register) and the opened entry's ancestor row never taken from the survivor (13 unproven). Lint
and the testbench pass, and run F5 (``doc/verification.rst``) gives the function checks.

The flow's synthesis gives 87,220 cells with the merge row alone, 88,829 with the mark register
as well and 94,721 with all three (commit 0ea9270: 88,633). The remap adds about 540 generic
gates before ABC, but ABC maps for the best delay that it can reach and recovers area
only within that, so a shorter worst path tightens every other path. Mapped with a fixed delay
target of 10,300 ps in a scratch script, the patched netlist had 57 fewer gates than the one
before the remap.

Runs
----

All three ran from synthesis with seven threads in build folders of their own. W3 took the merge
row and the flop split. It placed with no failing endpoint (+1.6 ps) and was stopped in the tree
stage, after the balance, so that W5 could take all five changes in the same time. W4 took the merge
row, the mark register and both tree changes. W5 took all five, and was stopped in the tree stage
during hold repair. The repair stood at -66.6 ps on the through-bus west stage from its 1,700th
iteration to its 6,200th, and between the 3,400th and the 6,200th its TNS moved only from -30.6
to -30.4 ns while 2,544 buffers were added::

     3400 |      19 |    4202 |            0 |    +0.8% | -66.621 | -30624.098 | u_through_bus.west_stage[78]$_DFF_P_/D
     6200 |      24 |    6746 |            0 |    +1.3% | -66.621 | -30381.408 | u_through_bus.west_stage[78]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - SS unless named
     - W2 (commit 0ea9270)
     - W4 (merge row, mark register)
     - W5 (all three)
   * - synthesis: cells
     - 88,633
     - 88,829
     - 94,721
   * - placement: WNS (ps), failing endpoints; buffers
     - -51.1, 53; 5,356 on 998 nets
     - -97.9, 228 (``entry_ancestor``); 5,315 on 928 nets
     - +0.2, 0; 5,389 on 924 nets
   * - clock-gate copies
     - 217
     - 378
     - 294
   * - balance: far leaves fed; flops split; groups, their means (ps); balance buffers
     - none (the step did not exist); none; 503, 550.4 to 577.4; 2,750
     - 0; 5; 669, 464.1 to 493.0; 1,412
     - 0; 4; 588, 518.3 to 546.0; 1,886
   * - after the tree, before setup repair: WNS (ps), endpoints
     - -146.9, 1,301
     - -240.3, 4,007
     - -293.8, 1,540
   * - after setup repair and legalisation: WNS (ps), TNS (ns)
     - -107.8, -12.3
     - -156.2, -35.8
     - -129.5, -5.5 (the repair's last line, 175 endpoints, before hold repair)
   * - hold after the tree (ps); hold buffers; repair time
     - -62.9; 12,604; about 17 min
     - +9.0 (from -80.5 on 6,678 endpoints); 11,980; 528 s
     - from -104.8 on 6,552 endpoints (TNS -79.1 ns); stopped at -66.6 (TNS -30.4 ns) with 6,746 buffers, not converging
   * - global route: overflow (layer M4, layer M6, total); wire (m)
     - 206, 345, 667; 2.092
     - 19, 103, 126; 2.026
     - not reached
   * - global route, before repair: WNS (ps), TNS (ns), failing endpoints
     - -177.7, -88.6, 2,123
     - -287.7, -94.8, 1,800
     - not reached
   * - endpoints below -50 ps, below -100 ps
     - 559, 186
     - 461, 252
     - not reached
   * - hold repair at global route: start (ps, endpoints), end (ps), time
     - -52.8, 1,453; +10.0; 2,418 s
     - -26.9, 756; FF -5.0 on 2 endpoints, SS met (RSZ-0064); 1,020 s
     - not reached
   * - setup after that hold repair: WNS (ps), TNS (ns), failing endpoints
     - -179.2, -92.0, 2,147
     - -290.7, -95.5, 1,812
     - not reached

In the tree stage the feed step found no leaf more than 50 ps after the median in W4 or W5
(medians 364.1 and 373.8 ps), so their balance targets (476.1 and 530.8 ps) are their own trees',
and W2's case was not met again. The split gave 5 and 4 flops a leaf buffer of their own.

W4 at global route
------------------

W4 meets hold after the tree, with 624 fewer buffers than W2 and in about half the time, and its
global route leaves 126 overflow against 667, with 3% less wire. How much of either follows the
changes and how much the placement's variance was not traced. After hold repair at global route,
setup fails on 1,812 endpoints, by startpoint::

     843 u_version_table.write_handle         allocator free maps, -110.4 ps
     444 u_write.place_copy                   entry_ancestor, parent, -231.9 ps
     152 u_version_table.resolve_top          forward_data_2, -94.8 ps
     108 u_pointer_map.gen_bank.writeback_address   pool data clock-gate enables, -290.7 ps
      81 u_commit.walk_queue_head             version-table rows, -41.8 ps

The mark register takes ``mark_unit`` off the list, and the free maps' worst start moves to the
write stage's handle, whose mapped unit bit is the rest of the take. ``walk_queue_head`` falls
from 314 endpoints to 81 with the merge row. ``place_copy`` is the fold end's remap group, which
W4 does not have. The worst path is new. It runs from a pointer-map write-back address register
(clocked at 500 ps) to the enable of bank 0's pool data clock gate, whose clock pin is at 317 ps
on the gate tree. A gate-enable buffer drives that gate and its five copies, 48.9 fF, and on the
global route's parasitics its net reaches 370 ps of slew and 123 ps of wire delay::

     6   48.9   18.5   38.3 1616.3 v gate_enable_buffer163985/Y (BUFx12_ASAP7_75t_L)
               369.8  123.0 1739.3 v u_state_pool.gen_bank[0].u_data.u_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
                      -85.2 1451.6   library setup time

W5's hold at the through-bus
----------------------------

W5's tree stage was run again from its placement up to the end of the balance, and its database
read before any repair (same figures as W5's balance, since the flow repeats at a fixed thread
count). Hold then fails on 2,069 endpoints at SS, 521 of them at the through-bus west stage and
696 in the line buffer's places. The west stage's 512 flops clock at 526.7 to 549.8 ps, and the
port budget of ``thru_in`` counts from the register at the mean arrival, whose early latency is
457.2 ps, so the input paths (about 22 ps, port to flop through one buffer) miss hold by 80 ps::

                        0.0  457.2 v input external delay
     1    1.2    8.7   19.5  478.9 v wire124965/Y (BUFx4f_ASAP7_75t_L)
                 8.7    0.1  479.0 v u_through_bus.west_stage[78]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                27.0    0.8  549.8 ^ u_through_bus.west_stage[78]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                             -80.5   slack (VIOLATED)

W4 started its hold repair from a similar -80.5 ps at the same stage and met it, so the stage's
latency alone does not explain why W5's repair stopped gaining. That was not traced.

Not judged here
---------------

No detailed route was run on W4 or W5, and no sign-off check. The gate-copy enable nets, which
D1 to D3 found at 1.4 ns of slew on E2's global route, still have no repair of their own. A clock
gate's clock pin lies 100 to 180 ps ahead of its registers (the gate and the builder's subtree
below it, read on W2's and W4's trees), so every clock-gate enable path has that much less time
than a path between registers.
