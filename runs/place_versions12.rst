Placed timing with VERSIONS = 12
================================

Runs
----

P3 and P4 place the netlist of the committed RTL (``VERSIONS`` = 12, 90,408 synthesised cells,
17,658 flops, 15.1% SLVT) on the die sized for it (353.16 x 176.58 um, starting utilisation
52.0%), with timing-driven global placement, repair_design and detailed placement on 8 threads
(``make place``, then ``make report-place``). Setup is at SS with 5% OCV, the 4% aging derate,
30 ps of uncertainty, placement parasitics and ideal clocks.

P3: what was seen
-----------------

``flow/report_timing.tcl`` on ``3_place.odb``::

    worst slack max -282.26
    tns max -613439.69

Failing endpoints, by startpoint and the unit of the endpoint (one path an endpoint)::

    3429 rst_n -> u_version_table        worst -234.3  u_version_table.gen_row[7].u_row.stored[44]/D
     521 scan_en -> u_pointer_map        worst -204.7  u_pointer_map.gen_bank[2].spare_data[102]/SE
     512 u_commit -> u_commit            worst -124.9  write_stage_unit[0] -> u_commit.u_target_row.stored[66]/D
     366 scan_en -> other units          worst -282.3  u_line_buffer.u_spare.stored[93]/SE
      38 top -> u_line_buffer            worst  -18.2  query_map_owner[2] -> u_line_buffer.lbi_ready_q/D
       9 u_commit -> top                 worst  -83.5  write_stage_unit[0] -> free_slots[10]/D
       6 rst_n -> top                    worst -193.6  rst_n -> lbi_ready

P3: diagnosis
-------------

Two causes are the flow's:

- ``scan_en`` is left free in the flow so that repair sees the shift paths, and it was then
  timed at the core period from its 500 ps input budget. Sign-off holds it at 0 in the
  functional mode, and in the shift mode it has 6 ns. Its flow paths now get five core
  periods (``constraints/ncs_func.sdc``, in the branch that only the flow takes).
- ``lbi_ready`` was at the west end of the north edge, 340 um of wire from ``rst_n`` in the
  middle of the south edge, for a path of 220 ps. ``flow/pins.tcl`` now puts it straight
  above ``rst_n``, and ``scripts/check_floorplan.tcl`` holds it there.

Two are the RTL's, as in P1:

- ``rst_n`` to the version-table rows: the reset passes 17 cells after its input buffer
  (NOR, AND, OR, OA and the row decode) before the row bits, 917 ps from the port on the
  worst path::

       508 v rst_n (in)
       546 v input331/Y (BUFx8_ASAP7_75t_L)
       ...
       767 v _091072_/Y (AND2x6_ASAP7_75t_L)
       841 v _094279_/Y (OA21x2_ASAP7_75t_L)
      1151 v place78697/Y (BUFx6f_ASAP7_75t_L)
      1397 ^ place78159/Y (BUFx5_ASAP7_75t_L)   fanout 8
      1425 ^ _116986_/Y (OAI21x1_ASAP7_75t_SL)
      1425   u_version_table.gen_row[7].u_row.stored[44]/D   slack -234

- ``u_commit.write_stage_unit[0]`` to the commit's target row, pending bits, step encoders,
  ``free_slots`` and ``wr_ready_q``: a tree of 270 ps to 24 and 12 loads, then about 25
  levels of logic, 1,322 ps in all (slack -125).

P4: after the flow's two fixes
------------------------------

::

    worst slack max -187.23
    tns max -435194.34

    2964 rst_n -> u_version_table        worst -175.9  u_version_table.gen_row[6].u_row.stored[40]/D
     512 u_commit -> u_commit            worst -142.2  write_stage_unit[0] -> u_commit.u_pending.stored[55]/D
     372 u_commit -> u_version_table     worst -187.2  write_stage_unit[0] -> u_version_table.gen_row[7].u_row.stored[47]/D
      12 rst_n -> u_line_buffer          worst  -26.7
       9 u_commit -> top                 worst -124.0  write_stage_unit[0] -> free_slots[6]/D
       6 rst_n -> outputs                worst -114.3  rst_n -> lbo_valid
       4 top -> u_write, top             worst  -25.9  query_map_owner[1] -> u_write.place_valid[1]/D

The ``scan_en`` paths are gone, and what is left is the RTL's: the reset into the rows and the
write's unit into the commit and the rows. The reset also gates six outputs, not the four
ready outputs that the plan names: ``rsp_valid`` and ``lbo_valid`` too. With ``wr_ready``
beside ``rst_n`` its path is still 100 ps over::

       519 v rst_n (in)
       562 v input331/Y (BUFx8_ASAP7_75t_L)        port buffer
       611 ^ _091070_/Y (INVx4_ASAP7_75t_L)        the reset tree's inverter, fanout 3
       650 ^ place103435/Y (BUFx3_ASAP7_75t_L)     fanout 7
       696 ^ place103431/Y (BUFx5_ASAP7_75t_L)     fanout 9
       722 v _139011_/Y (NOR2x2_ASAP7_75t_L)       the ready gate
       820 v output2181/Y (BUFx3_ASAP7_75t_L)      port buffer
       821 v wr_ready (out)                        required 720, slack -101

The gate takes the reset from the same inverter and buffer tree that resets the whole core, so
half of the path is that tree. With the internal resets driven from a registered copy of
``rst_n`` (the fix for the rows), the raw reset drives only that register and the six gates,
and the path is the two port buffers, the gate and the wire. ``flow/pins.tcl`` now also puts
``rsp_valid`` and ``lbo_valid`` beside ``rst_n``.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - worst path
   * - P3
     - -282
     - -613
     - scan_en to a line-buffer flop's scan enable
   * - P4
     - -187
     - -435
     - ``u_commit.write_stage_unit[0]`` to a version-table row bit
   * - P5
     - -207
     - -509
     - ``rst_n`` to a version-table row bit

P5 is P4 with ``rsp_valid`` and ``lbo_valid`` moved beside ``rst_n``. The worst paths trade
places between the two RTL causes from run to run (``write_stage_unit`` -90 ps and ``rst_n``
-207 ps here, -187 and -176 in P4), and ``rst_n`` to ``lbi_ready`` is -132 ps with the pin
above the reset: the shared reset tree, not the wire, sets that path. P5 has 119,959 placed
cells besides 9,104 taps, 8.4% of them SLVT, at 57.6% utilisation after repair; its
``3_place.odb`` passes all 13 checks of ``scripts/check_floorplan.tcl``, cells in the halos
included. Its picture has since been replaced by later runs' (``runs/ncs_placed.png`` is W5's).

The estimated congestion (the placer's RUDY map of P5) is highest in the gap between pool
banks 1 and 2, where the version-table cluster's nets run north, and at the mouths of the
pointer-map pin channels. The west and east ends of the pool row, which hold only the two
through-bus stages, are nearly empty.

The goal of this stage, a WNS of -62 ps or better, is not met. Both remaining causes need the
RTL: a registered internal reset, and a registered unit decode between the write's bit test
and the row and commit updates.

Not checked: hold, routability and the clock tree, since the runs stop at placement.

P6: registered reset and unit decode
------------------------------------

P6 places commit cc2a70f, in which the core resets from a registered copy of ``rst_n`` and the
write's unit is a one-hot register loaded at acceptance (91,459 synthesised cells). The reset and
``write_stage_unit`` paths are gone, but the worst slack hardly moved, because the next path in
line is almost as long::

    worst slack max -204.56
    tns max -407678.75

    3315  -204.6  qry_valid -> u_version_table.gen_row[*].u_row.stored[*]/D
     169   -52.5  qry_valid -> u_commit.u_pending.stored[*]/D
      57   -37.9  qry_valid -> u_commit.gen_step_bank[*].u_step_encoder.node_index[*]/D
      13  -149.6  qry_valid -> u_version_table.gen_row[*].u_row.u_gate.u_icg/ENA
      11   -36.5  u_commit.step_unit[*] -> u_version_table.gen_row[*].u_row.stored[*]/D
      ...  (the rest between -2 and -35 ps)

A query that is accepted takes its pointer-map bank, which decides the walk's bank grant, which
decides whether a reverse fold's step is issued, and an issued step sets its unit's bit in the
folded entry's row. That is 30 levels and a fan-out to all 3,072 row bits in one cycle::

     561.5 v qry_valid (in)
     712.1 v _093431_/Y (AND3x4_ASAP7_75t_L)      acceptance, fanout 8
     ...                                          bank busy, grant, step issue
    1058.4 v place80850/Y (BUFx24_ASAP7_75t_L)    the step's mark
    1367.2 ^ place80302/Y (BUFx6f_ASAP7_75t_L)    fanout tree to the rows
    1393.5 ^ u_version_table.gen_row[5].u_row.stored[162]/D   slack -204.6

The fix (commit "Land a reverse fold's mark in the row one cycle after its step") registers the
mark, its entry and its unit, and the row takes the bit one cycle later. Queries are not affected,
since in that cycle the unit still resolves through the other entry of the walk to the same slot,
and the write's bit test sees the late mark through a bypass. What remains of P6 after that is
below -62 ps nowhere: the pending row and step encoders of commit control at -53 ps and less.

P7: late reverse-fold mark
--------------------------

P7 places commit 1c0d90d, with the reverse fold's mark registered. The row paths are met, and the
worst slack is now -93 ps, on the bypass that lets the write's bit test see a mark that has not
landed yet::

    worst slack max -92.96
    tns max -70154.26

    failing endpoints by unit: u_allocator 973, u_line_buffer 73, top 22, u_state_pool 7,
    u_write 5, u_commit 1

     -93.0 u_version_table.mark_entry[1] -> u_commit.late_new/D
     -90.9 u_version_table.mark_entry[1] -> free_slots[6]/D
     -86.9 u_version_table.mark_entry[1] -> u_allocator.free_maps[336]/D
     -16.7 rst_n -> lbo_valid
     -15.6 rst_n -> lbi_ready

The bypass was written as an extra term of every row bit before the 256-bit reduction of the bit
test, so the mark's entry compare fanned out to 3,072 AND gates (four buffer levels) before the
test started::

      87.8 v u_version_table.mark_entry[1]/QN
     206.6 ^ _126469_/Y (AND3x4_ASAP7_75t_L)       mark_valid and the entry compare
     361.4 ^ place91404/Y (BUFx6f_ASAP7_75t_L)     fanout tree, 14 loads at the last level
     ...                                           bit test, write_new, slot take, free count
    1046.2 ^ _142492_/Y (NAND2x2_ASAP7_75t_SL)

The commit after P7 compares the mark's unit with the write's unit once, from registers, and ORs
the result into each entry's column after the reduction. P7's database is also the one that the
first full pass took to the clock tree and routing (``route_first_pass.rst``).

P8: the bypass after the reduction
----------------------------------

P8 places commit e6cfb82's RTL (the bypass change is commit "Take the late mark's bypass out of
the write's 256-bit bit test"; 91,676 synthesised cells), from a clean copy of the repository,
with the same flow and 6 threads::

    worst slack max -65.97
    tns max -15367.42

    failing endpoints by unit: u_commit 193, top 162, u_version_table 75, u_write 4,
    u_allocator 3, u_pointer_map 2

     -66.0 qry_valid -> u_commit.gen_step_bank[0].u_step_encoder.node_index[174]/D
     -64.9 qry_valid -> u_commit.u_pending.stored[234]/D
     -48.4 u_commit.u_pending.stored[235] -> entry_ancestor[63]/D

The bypass paths are gone. What is left is the path that P6 already showed at -53 ps: a query
accepted in this cycle takes its pointer-map bank, the walk's step loses the grant, and the step
register of that bank and the pending row are not reloaded. The path has about ten gates and
eleven buffers after the 560 ps input budget of ``qry_valid``.

-66 ps is 5.3% of the period, 4 ps short of the -62 ps aimed at. The obvious fix, reloading a
bank's step register only once it is empty (in the cycle after its step is issued), takes the
grant off the reload. It was tried on the bench and not kept: every run passed, but the workload
then closed its worst CTU in 13,806 cycles against the budget of 13,072, because walks whose next
units lie in one bank take a step every other cycle. The path stays as it is for now.
