Runs W1 and W2: the commit walk's row select and the query's late selects
==========================================================================

At E6's global route, before repair, 5,332 endpoints failed setup at SS, and five startpoints
accounted for 4,996 of them::

    2954 u_commit.walk_state          version-table rows, pending and target rows
     747 qry_valid                    one-hot unit register, pending row, step encoders
     729 u_version_table.write_handle allocator free maps and their gates
     294 u_write.place_copy           entry_ancestor, parent, walk_queue_entry
     272 u_query.above_index          forward_data_2 and its gate copies (-120 to -228 ps)

Each group was traced from its worst path on E6's database back to the RTL. None of the causes is
the placement alone. In each case a late signal steers a select or decode, and the wide result
waits for it.

- ``walk_state``: the row select of the walk was the decode of a multiplexer whose select is the
  state (the target entry in the target cycle, else the queue head while idle, else the walked
  entry). The worst row path spends about 520 ps from the state register to the 13 select lines
  (state decode, entry multiplexer, decode, fan-out to 3,328 AND gates), then the 13-input OR and
  the row's load multiplexer.
- ``qry_valid``: the port's valid is the select between the port's position and the advance's
  position in stage 0, and the 256-bit unit decode and the pointer-map bank claims came after that
  select. The claim then reaches every pending-row bit through the walk's bank issue.
- ``above_index`` (bit 0 of ``position_1``): the forwarding compare of the position with the unit of
  every write-queue place ran in stage 1 from the position register, about 200 ps of wire away, and the
  forwarding gate waited for the age pick (``chosen``) as well.

Changes
-------

Three restructures, each with the same port behaviour in every cycle:

- The walk's row select is an AND-OR choice among three one-hot selects decoded from registers
  (queue head, walked entry, target entry), written so that synthesis does not fold them back
  behind one multiplexer.
- The query decodes the port's position and the advance's position apart, for the unit register
  and for the bank claims, and ``accept`` picks between them last. The pointer map exports its
  grant without the query's claim, and the commit unit applies the claim as the last gate of the
  bank issue and of the pending-row clear.
- The forwarding compare moves to stage 0, against both positions and against the unit that the
  write queue takes in that cycle, and stage 1 picks the registered results. The forwarding
  register's gate takes ``|nearest``, which equals ``|chosen`` because the age order is strict.

The three were proved equivalent to the RTL of commit 4f7b416 at the top level with Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``):
116,380 ``$equiv`` cells proven, none unproven, in 937 s. In that proof each gated register is
modelled as a register with a load enable, the clock gate of the unit register passes the clock,
and the SRAM macros are cut (their read data is a shared free input, their inputs are compared).
Matched registers start equal, and ``reg_clk`` and ``clk`` are stepped as one clock. Each change
was also seen to fail a proof on a wrong variant: the target select taken in the count state
(17 unproven cells), the unit decode selected by ``qry_valid`` instead of ``accept`` (512
unproven), and the place pushed in the last cycle ignored (4 unproven). Lint and the testbench
(``scripts/run_bench.sh``) pass.

Synthesis gives 88,633 cells against 88,048.

Runs
----

W1 took the row select alone through the flow of commit 4f7b416 with seven threads. Its synthesis
gave 85,286 cells. It was stopped in the tree stage, so that W2 could take all three changes
through the flow in the same time; it has no figures beyond placement.

W2 ran the three changes from synthesis to global route with seven threads, in a build folder of
its own, on the flow of commit 4f7b416 (M6 at every track at global route, hold repair only
there).

.. list-table::
   :header-rows: 1

   * - SS unless named
     - E5 / E6 (commit 4f7b416's RTL)
     - W2
   * - placement: WNS (ps), failing endpoints; buffers
     - -12.7, 6; 5,364 on 935 nets
     - -51.1, 53 (worst at ``rsp_valid``); 5,356 on 998 nets
   * - clock-gate copies; balance groups, their means (ps)
     - 378; 663, 480.0 to 509.6
     - 217; 503, 550.4 to 577.4
   * - after the tree, before setup repair: WNS (ps), endpoints
     - -339.6, 5,813
     - -146.9, 1,301
   * - after setup repair and legalisation: WNS (ps), TNS (ns)
     - -123.9, -60.6
     - -107.8, -12.3
   * - hold after the tree (ps); hold buffers
     - +18.6 (FF +8.9); 12,831
     - -62.9 (TNS -0.57 ns); 12,604
   * - global route: overflow (layer M4, layer M6, total); wire (m)
     - 112, 197, 363; 2.071
     - 206, 345, 667; 2.092
   * - global route, before repair: WNS (ps), TNS (ns), failing endpoints
     - -227.7, -246.8, 5,332
     - -177.7, -88.6, 2,123
   * - endpoints below -50 ps, below -100 ps
     - 1,815, 516
     - 559, 186
   * - hold repair at global route: start (ps, endpoints), end (ps), time
     - -20.3, 907; +4.55 (E7); 1,657 s
     - -52.8, 1,453; +10.0; 2,418 s
   * - setup after that hold repair: WNS (ps), TNS (ns), failing endpoints
     - not read
     - -179.2, -92.0, 2,147

At global route the three groups are gone or nearly so (``walk_state`` 0, ``qry_valid`` 74,
``above_index`` 0, ``place_copy`` 27). What fails now starts elsewhere::

     867 u_version_table.mark_unit    allocator free maps (was write_handle's group), 766 within 40 ps
     314 u_commit.walk_queue_head     version-table rows through the walk row, when idle
     263 u_commit.gone_select         entry_ancestor, parent, rows (-177.7 ps, the worst)
     259 u_version_table.resolve_top  forward_data_2, within 80 ps

The queue head's paths into the rows run through the walk row and the rows' load multiplexer,
which takes the walk row only at a fold's end, in the step state, where the select is the walked
entry's. A merge row of its own, selected by the walked entry, would take them off, at the cost of
a second 13-way AND-OR over 256 bits. The ``gone_select`` paths are the walk end's remap of the
open handles' tops into the ancestor and parent tables, about 28 levels.

Not judged here
---------------

The placement and the tree came out differently with the new netlist. Setup after placement is
38 ps worse, and hold after the tree is -62.9 ps where E5 met it. Hold before repair started at
-216 ps on scan inputs of the pointer map's write-back register, and the repair at global route
took it to its 10 ps margin. The worst hold path left after the tree (-62.9 ps) launches at 314 ps
from ``u_state_pool.gen_bank[0].read_return``, one of four flops that hang straight on buffers of
the register tree's H-tree. The balance in ``flow/cts_balance.tcl`` takes a leaf group only where a
buffer drives flops and no buffers, so these four join no group, while their scan neighbours
are delayed to the balance target (563 ps in W2, about 510 ps in E5) and capture at 562 ps. The global route has 667 overflow
against 363. How much of this follows the RTL and how much the placement's variance was not
traced. No detailed route was run on W2.
