First whole sign-off run (S2)
=============================

S2 is ``signoff run signoff/ncs.toml --record -j 12`` on run B3's final database, netlist and GDS
(``route_b1.rst``), in both modes (``func`` and ``shift``) at SS, TT and FF. Its verdict is
SIGNOFF FAIL. Thirteen checks failed only because rows of the pending list, written before the
run, stood over items that now pass; those rows are removed. Eleven checks miss and stay open, and
the run took about 70 minutes on 12 jobs. ``runs/signoff.csv`` holds its main figures, written by ``--record``. The own scripts of ``make signoff`` ran on the same database.

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     - bench 15 of 15, CTU 13,052 cycles, query latency 6, through-bus 2; 99.9% lines, 99.8% branches; mutants 29 of 30 and 18 of 20; 91,664 synthesised cells
   * - gatesim, equiv
     - pass (stale row)
     - every bench run passes on the synthesised and the final netlist; the final netlist is proved equal to the synthesised one
   * - placement, macros, grid, antenna
     - pass (stale row)
     - 127,377 placed cells, 18,058 um2 of cells, 59.4% utilisation; the kit has no antenna rules
   * - power
     - pass (stale row)
     - 98.4 mW on the workload, 66.4 mW of it the SRAMs (an estimate: typical views only)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass (stale row)
     - 10 exceptions over 184 of 78,378 timed endpoints
   * - record
     - pass (stale row)
     - 16 figures written to ``runs/signoff.csv``
   * - slack
     - open
     - setup -518 ps at SS (6,483 endpoints, TNS -1,154 ns), -49 ps at TT, met at FF; hold -200 ps at SS, -149 ps at TT, -132 ps at FF, in both modes
   * - clocks
     - open
     - port registers up to 129 ps from the mean arrival at SS (limit 62.5 ps); 12 clock pins over 45 ps at TT
   * - electrical
     - open
     - 6,944 pins over their slew limit at SS, worst 578 ps; five scan inputs without a port buffer
   * - routing, lvs, drc
     - open
     - 62 router markers and 10 shorts, beside the pointer-map pairs and the gap mouths; 4 DRC markers (M4.S.1, M4.S.2) in the 130 windows checked
   * - ir
     - open
     - VSS 2.14% (15 mV) at pointer-map bank 0 against 2%; VDD within
   * - rtl
     - open
     - 10,153 of 17,941 registers differ from the RTL, with 306 RTL registers without a partner
   * - structure, crossings
     - open
     - 26 unread register write-data inputs; ``scan_out[7]`` driven from the ``reg_clk`` chain but timed on ``clk``
   * - goals
     - open
     - 127,377 placed cells against 45,000 to 55,000

Worst setup path
----------------

At SS the worst path ends on the enable of the clock gate of version-table row 0. It is launched
from the free registers' tree at 631 ps and captured by the gate, whose branch arrives at 276 ps,
so 355 ps of the miss is skew. The rest is the data path of 1.31 ns, 18 of whose 31 cells are
repair buffers on long wires::

    Startpoint: queue_count[1]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_version_table.gen_row[0].u_row.u_gate.u_icg (rising clock gating-check end-point clocked by clk)
       13   58.5050    0.0674    0.0482    0.4971 ^ clkbuf_4_3__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
       16   11.3589    0.0335    0.1326    0.6297 ^ clkbuf_leaf_200_clk_regs/Y (BUFx8_ASAP7_75t_L)
        6    5.2138    0.0495    0.0934    0.7247 v queue_count[1]$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_L)
       ...
        1   25.8983    0.2462    0.1402    1.9045 v _152457_/Y (OR3x1_ASAP7_75t_L)
                      0.2613    0.0342    1.9387 v u_version_table.gen_row[0].u_row.u_gate.u_icg/ENA (ICGx1_ASAP7_75t
        4    6.7912    0.0191    0.0309    1.5256 ^ clkbuf_leaf_16_clk/Y (BUFx8_ASAP7_75t_L)
                      0.0192    0.0005    1.5261 ^ u_version_table.gen_row[0].u_row.u_gate.u_icg/CLK (ICGx1_ASAP7_75t
                                         -0.5180   slack (VIOLATED)

Worst hold path
---------------

The worst hold path at SS is a scan connection from a query forwarding register to a pool
address register. The launching gated branch arrives at 407 ps and the capturing free branch at
659 ps, and nothing delays the direct ``QN`` to ``SI`` wire::

    Startpoint: u_query.forward_data_4[14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_state_pool.gen_bank[3].ram_address[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                      0.0250    0.0003    0.4068 ^ u_query.forward_data_4[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.6108    0.0333    0.0614    0.4682 v u_query.forward_data_4[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                      0.0333    0.0001    0.4684 v u_state_pool.gen_bank[3].ram_address[0]$_DFF_P_/SI (SDFHx4_ASAP7_7
                      0.0227    0.0007    0.6586 ^ u_state_pool.gen_bank[3].ram_address[0]$_DFF_P_/CLK (SDFHx4_ASAP7_
                                         -0.2000   slack (VIOLATED)

Clock slew
----------

``scripts/clock_slew.tcl`` on the final database with the flow's extracted parasitics::

    clock_slew func slow: 22110 pins on 1679 clock nets, worst 203.0 ps at clkbuf_leaf_199_clk_regs/A, 1134 over 45 ps
    clock_slew func fast: 22110 pins on 1679 clock nets, worst 185.6 ps at clkbuf_leaf_199_clk_regs/A, 438 over 45 ps

The shift mode gives the same figures. As in A1, the misses are at the inputs of leaf buffers that
one trunk buffer drives over a wide area.

IR drop
-------

Static drop at the workload's power (98.4 mW) at the typical corner (0.70 V), fed at the 105 bump
points of each rail: VSS reaches 2.14% (15.0 mV) at pointer-map bank 0, against the
specification's 2%, and VDD 1.76% (12.3 mV) at pointer-map bank 3. The worst drop per tile, from
the command's voltage lists, is highest at the south corners, where the pointer-map macros sit::

    VDD, worst drop in mV per tile of 50 x 45 um, north row first
      7.1   8.3   9.1  10.5   8.9  10.0   9.3
      9.3  10.1  11.9   9.7   9.6  10.1   9.8
      6.9   8.2   9.6   9.1   9.1   8.6  10.8
      7.4   8.1   3.9   3.6   3.2   9.7  12.3

    VSS, worst drop in mV per tile of 50 x 45 um, north row first
      7.0   8.0   7.0   7.0   7.1   6.5   6.5
      8.5  11.0   9.9   8.9   9.3   8.2   9.3
     11.7  10.3  11.9  12.0  11.4   7.7   8.1
     15.0  13.3   8.4   5.0   5.5  12.0  12.6

The flow's own analysis at SS (0.63 V), with its vectorless power and the supply fed over the
whole M9 mesh, read 49.5 mV (7.9%) on VDD. The two differ in corner, power and feed, and were not
compared further. The grid's
M5-to-M8 stacks have had two rows of cuts since B2, which adds resistance between the straps and
the mesh.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result on B3
   * - scan shift (``scripts/scan_shift.sh``)
     - passes: 8 chains shifted through, 17,942 flops
   * - clock slew (``scripts/clock_slew.tcl``)
     - fails in both modes: 203.0 ps worst at SS, 185.6 ps at FF, against 45 ps
   * - clock layers (``scripts/layout_targets.tcl``)
     - fails: 748 of 1,101 clock nets above the leaves have pieces below M5, from 0.1 um near
       pins to 18.9 um
   * - SLVT share (``scripts/layout_targets.tcl``)
     - passes: 5.4% (6,872 of 127,377 standard cells)
   * - four-state simulation (``make four-state``)
     - passes: no output unknown after reset
   * - bad cases (``make test-signoff-scripts``)
     - each script fails on its bad case

The clock-layer script crashed on its first routed database, on the wire decoder's patches, and
so gave no verdict. Patches now add no length, and the script was run again on B3. Its bad case
still fails as it must.

Not run or not checked
----------------------

The deck ran on 130 of the die's 648 windows, as the command samples them. Timing repair after the
tree, hold repair and slew repair were not part of this pass, and no ECO was run.
