Integration notes
=================

``ncs`` is a hard block of one flat level on ASAP7, and the chip has two of them, one in each
encoder pipe. Its die is 353.16 x 176.58 um with the long side west to east. It runs on the core
clock ``clk`` at 800 MHz and on the register-port clock ``reg_clk`` at 100 MHz, contains twelve SRAM
macros and carries the motion-estimation block's 512-bit reference-fetch bus from its west edge to
its east edge. What the ports and registers do is specified in the interface specification. These
notes give what the chip needs beyond it to place, clock, power, test and time the block.

The block is not signed off yet. The last section says what is still open.

Pins
----

Every port is a pin on the die edge. North and south pins are on M5, west and east pins on M4,
each on its layer's track grid. Within a group the ports come in the order given, and a bus runs
from bit 0 upwards, west to east on the north and south edges and south to north on the side
edges. Positions are fractions of the die width from its west edge. The flow writes every pin's
layer and coordinates to ``pin_order.txt`` in the results folder of each run (``flow/pins.tcl``).

======  ===============  =====  ==================================================================
edge    span             pins   ports, in order
======  ===============  =====  ==================================================================
north   0.04 to 0.40     263    ``lbi_valid``, ``lbi_x``, ``lbi_mode``, ``lbi_border``
north   0.43 to 0.48     9      ``scan_en``, ``scan_in``
north   0.491 to 0.497   2      ``lbi_ready``, ``lbo_valid``
north   0.50             1      ``clk``
north   0.52 to 0.65     85     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
                                ``reg_wdata``, ``reg_ack``, ``reg_rdata``
north   0.66 to 0.69     8      ``scan_out``
north   0.70 to 0.96     261    ``lbo_ready``, ``lbo_x``, ``lbo_mode``, ``lbo_border``
south   0.04 to 0.40     257    ``rsp_border``, ``rsp_mode``, ``rsp_ready``
south   0.43 to 0.488    15     ``qry_valid``, ``qry_pos``, ``qry_ver``
south   0.491 to 0.506   5      ``rsp_valid``, ``qry_ready``, ``rst_n``, ``wr_ready``, ``cmt_ready``
south   0.512 to 0.55    13     ``cmt_valid``, ``cmt_op``, ``cmt_ver``, ``cmt_parent``
south   0.555 to 0.59    15     ``wr_valid``, ``wr_pos``, ``wr_ver``
south   0.60 to 0.96     256    ``wr_mode``, ``wr_border``
west    pool row         512    ``thru_in``
east    pool row         512    ``thru_out``
======  ===============  =====  ==================================================================

That is 629 pins on the north edge, 561 on the south edge and 512 on each side. The south edge
faces mode decision and reconstruction, and the north edge faces the line buffer and the register
master. ``rst_n`` sits among four of the six outputs that it forces low, with the other two
(``lbi_ready`` and ``lbo_valid``) straight above it on the north edge, because each path from
``rst_n`` to those outputs must fit in what the two port budgets leave of the cycle (see Resets).

The block uses every metal layer. Signals are routed on M2 to M7 and the supply mesh takes M8 and
M9, so chip wires go around the block, not over it.

Clocks
------

=============  ========  ===================================================================
clock          period    notes
=============  ========  ===================================================================
``clk``        1.25 ns   pin at the middle of the north edge, root of the block's tree
``reg_clk``    10 ns     asynchronous to ``clk``, drives the register port's flops
shift mode     10 ns     both clocks from their own pins, with no clock mux inside the block
=============  ========  ===================================================================

The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input, the clock pins
included, and the automotive grade holds clock paths to 45 ps of transition. The chip must
therefore deliver each clock to its pin with a transition of 45 ps or less.

Port budgets do not count from the clock pin. They count from the mean clock arrival at the
block's own registers, which the constraints find on the built tree (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``). For the chip's tree this means that the block's ``clk`` pin is a sink
with an insertion delay equal to that mean arrival, and the chip's registers that talk to the
block must be clocked at the block's pin arrival plus that insertion delay. Sign-off also requires
the block's registers on port paths to lie within 62.5 ps (5% of the period) of the mean at every
corner, so the mean stands for every port register.

The mean arrival is measured on the final routed database with extracted parasitics, at each
corner. ``mean_clock_arrival clk`` in the helper gives it in a timing session, and the sign-off
command reports it (``clock_latency_ns`` and the arrival of each clock, mode and corner) in its
report. No run of the current design has a routed database yet, so there is no figure for the mean
arrival of ``clk`` or ``reg_clk`` that the chip can use. The only recorded figure of the current
RTL is the spread after the tree in run N2 (RTL of commit 10d7831, SS, placement parasitics), where
``clk`` reached the registers 174 to 587 ps after its pin. No mean was recorded there, and the tree
is not final, so that range must not be used for balancing.

==============  ======  ======  ============================================================
clock           input   output  ports
==============  ======  ======  ============================================================
``clk``         560 ps          ``qry_*``
``clk``         625 ps          ``wr_*``, ``cmt_*``
``clk``         500 ps  500 ps  ``rsp_*``
``clk``         500 ps  500 ps  ``lbi_*``, ``lbo_*``
``clk``         625 ps  625 ps  ``thru_in``, ``thru_out``
``clk``         500 ps  500 ps  ``*_ready``, ``rst_n``, ``scan_en``, ``scan_in[6:0]``,
                                ``scan_out[6:0]``
``reg_clk``     4 ns    4 ns    ``reg_*``, ``scan_in[7]``, ``scan_out[7]``
both, shift     4 ns    4 ns    every port, on the same clock as in functional mode
==============  ======  ======  ============================================================

An input budget is the latest arrival after the clock edge, and an output budget is the time by
which the output is valid. Every minimum delay is 0 ps, so an input must hold until the edge at the
block's registers. Outputs are timed into 10 fF. ``scan_en`` is held low in functional mode and is
not timed there.

The crossings between ``clk`` and ``reg_clk`` are inside the block (two-flop synchronisers with
held request and read data), so the chip needs no relation between the two clocks.

Resets
------

Both resets are synchronous and active low, and the block times them as ordinary inputs. The chip
must drive ``rst_n`` from a register on ``clk`` within its 500 ps, and ``reg_rst_n`` from a
register on ``reg_clk`` within 4 ns, so their release is synchronised on the chip side.
``reg_rst_n`` also reaches the core through a two-flop synchroniser on ``clk``
(``u_regs.u_core.u_port_reset_sync``), which keeps the core from taking a register request while
the port is in reset. Both SDC files bound that path to 5.25 ns from the ``reg_clk`` edge (the 4 ns
input budget and one core period), and it has no hold check.

At power-up, ``reg_rst_n`` must be asserted before ``rst_n`` is released, and both before the
first register access. Until ``reg_rst_n`` has been low at a ``reg_clk`` edge, the port's request
level and fields are unknown, and a core that left its reset first would serve them as an access.

=============  ===========  ==================  ==================================================
reset          clock        minimum length      what it clears
=============  ===========  ==================  ==================================================
``rst_n``      ``clk``      2 cycles (2.5 ns)   the core: every handle but the root, the views,
                                                the line-buffer rows, the free slots, the
                                                registers and the transfers in flight
``reg_rst_n``  ``reg_clk``  2 cycles (20 ns)    the register port's own side, and an access in
                                                progress
=============  ===========  ==================  ==================================================

The clock must run during the reset. One cycle clears every register, and the second covers a reset
that starts in the acceptance cycle of a transfer. After power-up the two resets may come in any
order, alone or together, at any time. The core's four readies, ``rsp_valid`` and ``lbo_valid`` go
low in the first cycle of ``rst_n`` through one gate each, and the readies rise in the second cycle
after ``rst_n`` rises, because the core takes its own reset from a register one cycle behind the
pin. These gates are the only paths from ``rst_n`` to the outputs, and they must fit the 500 ps
input and 500 ps output budgets together. A reset of the register port alone leaves the core
running. The interface specification (Resets) gives the behaviour cycle by cycle.

Through-bus
-----------

The motion-estimation block's 512-bit reference-fetch bus enters on ``thru_in`` at the west edge
and leaves on ``thru_out`` at the east edge. ``thru_out`` in cycle *t* + 2 equals ``thru_in`` in
cycle *t*, in every cycle. The bus has no handshake and no reset. It passes its data through both
resets, and ``thru_out`` is defined from the third ``clk`` cycle after power-up.

Both sides' pins are on M4, bit 0 at the south end, spread over the height of the pool row from
1 um above its bottom to 1 um below its top. In the locked outline that is about y = 65.8 um to
147.8 um. Inside, the bus crosses on M6 over the SRAM row, and its two register stages stand at the
west and east ends of the row. Each end has 625 ps of the cycle outside the block, so the chip
should place the bus's source and destination registers close to those edges at that height.

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, with no other domain. Its grid runs M1 and M2 rails,
M5 and M7 straps and an M8 and M9 mesh of 1.6 um straps at a 10 um pitch, and the SRAMs' M4 rails
join the M5 straps that cross them (``flow/pdn.tcl``). M6 carries no supply, because it holds the
through-bus and the clock spines.

The chip feeds the block through bumps that land on 16 um pads on the M9 mesh, 21 for each rail on
a 50 um grid (``flow/bumps.tcl``). With the die's south-west corner at the origin:

====  =============================  ===========================
rail  x (um)                         y (um)
====  =============================  ===========================
VDD   14.08, 64.08, ... 314.08       25.79, 75.79, 125.79
VSS   39.08, 89.08, ... 339.08       50.79, 100.79, 150.79
====  =============================  ===========================

These points are the sources of the block's IR-drop analysis. A bump map with other positions
needs that analysis again.

The specification's static drop of 2% per rail is the block's share of the chip's budget, measured
from ideal sources at those bump points at the workload's power. At the typical corner of the
analysis (0.70 V) that is 14 mV. Because the drops of the two levels add, the chip must hold the
drop of its own grid and package, from its supply to the block's bumps, to its total per-rail budget
less 2%. Sign-off run S3 measured VSS at 2.27% on run E1's database, over the share, at a
pointer-map macro; the grid has changed there since (``runs/ir_i1.rst``) and has no sign-off
figure yet.

Scan
----

The block has full scan. Every flop is replaced by a scan flop on the floorplan database
(``flow/scan_swap.tcl``), and the scan flops are stitched into eight chains after global placement
(``flow/scan_stitch.tcl``) and again by clock leaf after the tree (``flow/scan_restitch.tcl``).
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flops, split
evenly, and chain 7 holds the register port's flops on ``reg_clk``. A synchroniser's two stages
stay next to each other in their chain. The RTL ties ``scan_out`` low, and the stitch connects the
ports in layout. Each run writes every chain's length and its first and last flop to
``scan_chains.txt`` and ``scan_chains_cts.txt`` in its results folder.

In shift mode (``constraints/ncs_shift.sdc``) ``clk`` and ``reg_clk`` both shift at 100 MHz from
their pins, and ``scan_en``, high for the whole shift, selects every flop's scan input and opens
every clock gate. Each chain's ports and ``scan_en`` are timed there on the port's clock with 4 ns
input budgets, so the test controller must change ``scan_en`` at most 4 ns after a clock edge,
which leaves it at least 6 ns before the next one, and with the clocks at the shift rate or
stopped. Chain 7's flops on ``reg_clk`` take ``scan_en`` as an asynchronous level, bounded to
1.25 ns on chip past that budget with no hold check, so ``reg_clk`` must have no rising edge from
the ``clk`` edge that ``scan_en`` follows until 5.25 ns after it. In functional mode ``scan_en``
must be held low.

The scan flops of this kit drive the chain from their inverted output, so whether a chain inverts
depends on its length and on the repeaters in it. The scan shift simulation
(``make signoff-scripts``) shifts through every chain and prints each chain's length and whether it
inverts, and a test program must take both from the run that made the delivered netlist. That
simulation passed through all eight chains on run B3's final netlist. No pattern generation has
been run.

SRAM views
----------

The twelve macros are ASAP7 kit SRAMs: eight ``fakeram_256x128`` for the state pool and four
``fakeram7_64x256`` for the pointer map. The kit gives them a LEF abstract and one Liberty view at
the typical corner (0.70 V, 25 C), and no layout. The block's GDS therefore holds the twelve
instances as empty cells named after their masters. The integrator must merge layouts for both
masters that match their LEF abstracts before running DRC and LVS on the chip.

Because only a typical view exists, the constraints derate the SRAMs' cell delays by 10% early and
late (and by 4% more for aging at the slow corner), and the following figures rest on that model,
so they are estimates.

- Setup and hold of every path to or from an SRAM pin, at every corner.
- The SRAM clocks' lead of about 50 ps over the registers that drive them, which is set from the
  typical view's hold time.
- The block's power and therefore its IR drop. Sign-off run S2 measured 98.4 mW on the workload on
  run B3's database, 66.4 mW of it in the SRAMs.
- Any timing model or Liberty of the block at the slow and fast corners.

Automotive grade at chip level
------------------------------

The grade is applied by ``constraints/ncs_grade.tcl`` over the kit's values, and it only tightens
them. It sets a maximum transition of 70 ps on the design and of 45 ps on the clock paths of every
clock, and at the slow corner it adds 4% for aging to the late cell derate on data and clock paths.
That makes the global late derate 1.092 and the SRAMs' own 1.144. A timer that checks setup and
hold in one session, as the sign-off command and the flow do, also takes the late clock derate for
the capture clock of every hold check, so hold at the slow corner is timed and repaired with the
aging on its capture clock. That is stricter than the specification's hold without aging. Hold at
the fast corner has no aging. A chip that times hold at the slow corner exactly as specified does so
in a session of its own with ``SIGNOFF_ROLE`` set to ``typical``, in which the script adds no aging.

The chip's SDC sources the script last, after its clocks and its plain on-chip variation (5% on
cells and nets, 10% on typical-only macros), as the block's two SDCs do::

    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    ...
    source <block checkout>/constraints/ncs_grade.tcl

The script takes the corner's role from ``SIGNOFF_ROLE`` (slow, typical or fast), as a Tcl variable
or else as an environment variable. The sign-off command sets it in every timing session at every
level, and a flow must export it for the corner that it times, as the block's flow does in
``flow/config.mk``. Any other value stops the SDC with an error, and without a role the script warns
and leaves the aging out. Its variables are kept in the namespace ``ncs_grade``, so it can be
sourced at global level beside the chip's own.

Note that a library cell's derate replaces the global one. The script re-applies the aging only to
the two SRAM masters, and only where their Liberty is loaded. Any other cell that the chip derates
on its own (another typical-only macro, for example) needs the 4% added in the chip's SDC. Where
the chip times the block through a timing model that already contains the aging, the model's arcs
must not get it a second time.

``make check-grade`` runs ``scripts/check_grade.tcl`` in ``sta`` with the kit's slow-corner Liberty,
once per mode. It reads the mode's SDC without the grade to get the plain derates, applies the
grade, and fails when a derate comes out looser than the plain one, when a late cell derate on data
or clock paths gains less than the 4%, or when a transition limit is above the kit's own (the
tightest is the SRAMs' 227 ps) or above the SDC's. ``make test-check-grade`` shows it failing on a
grade that gives the SRAMs the global late factor (``tests/cases/check_grade_bad``) and on one that
leaves the aging off the clock paths (``tests/cases/check_grade_clock_plain``).

Hand-off views
--------------

The chip takes the block as the views below. All of them come from the final routed database of
one run and from the committed constraints. ``make handoff`` runs the flow to the GDS and then
builds the views into ``build/handoff``, and ``make handoff-views HANDOFF_RESULTS=<results folder>
HANDOFF_OUT=<folder>`` builds them from the results of an earlier run without running the flow.
Both end with the two checks described below. The rules are in ``flow/handoff.mk``.

=============  ===================  ==================================================================
view           file                 how it is made
=============  ===================  ==================================================================
layout         ``ncs.gds``          the flow's final GDS, streamed with the platform's layer map
abstract       ``ncs.lef``          ``write_abstract_lef -bloat_occupied_layers`` on the final
                                    database, rewritten by ``flow/handoff_lef.tcl``
netlist        ``ncs.v``            ``write_verilog`` of the final database, with the scan chains
and
                                    without taps, fill and decap cells
parasitics     ``ncs.spef``         the flow's extraction of the final database, OpenRCX with the
                                    platform's ``rcx_patterns.rules``
setup timing   ``ncs_ss.lib``       ``write_timing_model`` at SS (0.63 V, 100 C) with 5% OCV and the
                                    4% aging derate, in func mode (``flow/handoff_model.tcl``)
hold timing    ``ncs_ff.lib``       the same at FF with 5% OCV and no aging constraints
``ncs_func.sdc``,    each mode's SDC with ``constraints/ncs_grade.tcl`` in place of the
               ``ncs_shift.sdc``    line that sources it
=============  ===================  ==================================================================

The GDS holds both SRAM masters as empty cells, because the kit has no layout for either of them
(see SRAM views).

The abstract has the die outline and every signal pin on its edge, with the layer and shape that
it has in the layout, in the order of the interface specification's port table and with buses
from bit 0 up. VDD and VSS are pins made of every stripe of the M8 and M9 mesh, and M1 to M7 are
obstructed over the whole outline, so the chip can strap and route over the block on M8 and M9
between the stripes. The tool's own abstract lists the pins by name, gives the supply pins only
their M9 terminals and also obstructs M8, M9 and the implant layers, which is why it is rewritten.
The LEF's first line says that it is generated.

ASAP7 has one set of extraction rules, so the flow extracts once and ``ncs.spef`` serves SS, TT and
FF alike. The sign-off command uses the same single set for this kit. The two SDCs are for timing
the netlist with this SPEF in a flat chip analysis. As their first lines say, they are read with
``SIGNOFF_ROLE`` set to the corner's role and ``::clock_tree_built`` set to 1, and they source
``/opt/signoff/sdc.tcl`` for the port budgets.

Timing models
~~~~~~~~~~~~~

Each model is written in one OpenROAD session with one corner loaded, on the routed database with
``ncs.spef`` and the func constraints. Note the following when the chip reads them.

- The derates are in the model's delays already. ``write_timing_model`` sets every derate aside,
  so the session writes the design's delays as SDF, scales each cell and net delay by its early or
  late derate and reads them back before it writes the model. The chip must give the model's cell
  a derate of 1.0, early and late (``set_timing_derate -late -cell_delay 1.0 [get_lib_cells
  ncs_ss/ncs]``), or the block is derated twice.
- The arcs hold at the conditions of the port budgets. Each data input is driven by a BUFx4, whose
  transition is in the model and whose delay the chip adds, and each output sees 10 fF. The clock
  pins take an ideal edge, and the chip's tree adds its own delay and transition. Each clock pin
  carries the insertion delay of its registers (``min_clock_tree_path`` and
  ``max_clock_tree_path``).
- A Liberty arc has one delay. The SS view has the latest path with late delays on every arc and
  serves setup. The FF view has the hold checks of the inputs and the earliest path with early
  delays on every output, and serves hold. Hold at SS, which sign-off also checks, has no view.
- The port budgets count from the mean clock arrival at the block's registers. Seen from the
  model's clock pin, that is the latency of the register nearest the mean, which
  ``scripts/port_timing.tcl`` writes for each corner to ``check/block_ports_ss.txt`` and
  ``check/block_ports_ff.txt``. On run B3, ``clk`` reaches that register 414 ps (early) to 488 ps
  (late) after the pin at SS.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``scripts/check_abstract.tcl`` reads the abstract with OpenROAD's LEF reader next to the routed
database. It fails on any pin whose name, direction, edge, layer or shape differs from the layout,
on a supply pin that misses a stripe of the mesh, on an obstruction outside M1 to M7 or one that
does not cover the outline, and on a pin order that differs from the port table. ``make
test-check-abstract`` moves ``qry_pos[3]`` one track east in a copy of the abstract
(``tests/cases/check_abstract_bad``) and expects the check to fail on that pin.

``scripts/check_timing_model.tcl`` instantiates a model in a one-cell wrapper in OpenSTA and times
it with the block's func constraints as the routed database reads them
(``scripts/port_timing.tcl``), with each budget moved by the reference register's latency. The clock
ports get no driving cell in either analysis, as in the model. The check compares the slack of every
port and the worst slack of each port group (``qry_*``, ``wr_*`` with ``cmt_*``, ``rsp_*``,
``lbi_*`` with ``lbo_*``, ``thru_*``, ``reg_*``, and ``rst_n`` with ``scan_*``) with the block's own
at the same corner, setup for the SS view and hold for the FF view, and fails beyond 5 ps. A Liberty
pin has one capacitance, so the BUFx4 at an input sees the whole input net as one lump in the
wrapper and in the chip, while in the block the net's resistance hides part of it. The model
therefore gives each input arc the port net's delay with the BUFx4 less its lumped delay into the
pin, which makes the chip's sum the block's own for that driver; a much stronger driver at the chip
reads the model up to about 9 ps optimistic in setup on the longest input nets (72 um on E1's
``wr_ver``). Release 1.0's views were built before this change and miss the tolerance on three
``wr_ver`` bits (up to 8.9 ps). ``make test-check-timing-model`` lengthens every arc into
``rsp_valid`` in a copy of the SS view by enough to put that port 100 ps below the ``rsp`` group's
worst setup slack in the block, read from the block's own port timing
(``tests/cases/check_timing_model_bad``), and expects the check to fail on that port and on the
``rsp`` group.

The views of E1's database, built again from commit d7c84b7's scripts (``make handoff-views`` with
``HANDOFF_RESULTS`` set to E1's results, 17 minutes on four threads):

================  ====================================================================================
check             result on run E1's database
================  ====================================================================================
abstract          passes, with 2,214 signal pins in the port table's order, VDD and VSS on M8 and M9
SS view, setup    passes, with every port group within 0.0 ps and every port within 1.1 ps
                  (``cmt_ver[3]``); the three ``wr_ver`` bits agree within 0.0 ps
FF view, hold     passes, with every port group within 1.1 ps and every port within 3.5 ps
                  (``cmt_ver[4]``)
bad abstract      fails on ``qry_pos[3]`` bad SS view       the arcs into ``rsp_valid`` 216.2 ps
longer: fails on ``rsp_valid``, on the ``rsp``
                  group and on ``rst_n``
================  ====================================================================================

These views also carry the current constraints, whose ``func`` SDC adds the bound on ``reg_rst_n``
into ``clk``, so they are not release 1.0's views.

No chip flow has read the views yet.

What is not signed off
----------------------

The design has not passed sign-off. Release 1.0 (commit 94812a8) is run E1's database; its sign-off
run S4 ends open and its release run REL1 fails, and every miss of those runs stood in
``signoff/pending`` with its figure and cause. Release 1.0's final netlist also fails the bench from
one random start (the register port's power-up reset gap, closed in the RTL since); the present
flow's netlists after the tree and after global route pass every run of sign-off's bench from every
start (run J2), so the list has no row for it. The open rows are these.

==================  ==============================================================================
row                 what is open
==================  ==============================================================================
``ncs:routing``     router markers and shorts left by detailed route
``ncs:drc``         DRC markers left by detailed route
``ncs:lvs``         shorts left by detailed route
``ncs:ir``          the static drop of VSS is over the block's 2% share
``ncs:slack``       setup and hold at the slow and fast corners
``ncs:clocks``      port registers off the mean clock arrival, and clock-pin transitions
``ncs:electrical``  transitions over their limits
``ncs:goals``       the placed cell count is above the planned size
``clock_slew``      clock-tree pin transitions over 45 ps (the block's own script)
``clock_layers``    clock nets above the leaf buffers with pieces below M5 (the block's own script)
``timing_model``    three ``wr_ver`` inputs of the timing views beyond the 5 ps tolerance
``ncs:record:*``    the run record's cell area, exceptions and excepted endpoints, which are
                    release 1.0's and which the present design has moved
==================  ==============================================================================

Until these close, every timing, power and IR figure that the chip takes from the block is
provisional, and the clock insertion delay for the chip's tree is not yet measured.
