The flow in CI
==============

CI must run the flow through global placement and fail on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply. The flow's own
global placement is timing-driven, and on the ``VERSIONS`` = 12 netlist that one step took
18 to 22 minutes on 8 threads (P3 and P4 in ``place_versions12.rst``), most of it in the
resizer's two passes inside the placer. The checks that CI makes do not depend on the timing
drive, so ``make ci-flow`` places the variant ``ci`` (``VARIANT=ci``, with
``GPL_TIMING_DRIVEN=0``), in its own results folder, and runs on it the floorplan check, the
check's test on a damaged copy and ``signoff run --early``.

Run CI1
-------

``make ci-flow`` with the synthesised netlist already built (synthesis takes another 7 minutes,
five of them in ABC), 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - floorplan (netlist to database, floorplan, macros, taps, grid)
     - 2 min
   * - global placement without timing drive, scan stitch
     - 3 min 20 s
   * - ``scripts/check_floorplan.tcl``: 12 checks, 0 failed
     - 15 s
   * - the check on ``tests/cases/check_floorplan_bad``: fails, naming all five damages
     - 30 s
   * - ``signoff run --early``: lock, placement (taps), constrained, exceptions, sdc pass
     - 3 min
   * - in all
     - 9 min 6 s

From ``check_floorplan``::

    ok:   starting utilisation 52.0%
    ok:   die 353.16 x 176.58 um
    ok:   12 macros, fixed on the placement grid, each in its orientation
    ok:   pool row: four mirrored pairs, pins facing channels of 16.20 um
    ok:   pointer map: two mirrored pairs on the south edge, pin channels of 16.20 um
    ok:   rst_n in the middle of the south edge, the outputs that it gates within 2.7 um
    ok:   8 chains, 7 on clk and 1 on reg_clk, every scan flop in one, none ending on a synchroniser
    check_floorplan: 12 checks, 0 failed

From the early run::

    PASS  placement    2 of 2 items passed, 20 s
            note: only taps were judged, by the rows and by the 92035 of 92269 cells that lie on one
    PASS  constrained  19 of 19 items passed, 168 s
    figures: timed_endpoints=77240 exceptions=10 excepted_endpoints=184 max_delays_ns=1.25

Not judged here: the timing of the ``ci`` placement, which is not the flow's placement, and
anything after global placement.
