# Clock nets above the leaf buffers run on the trunk layers; the global router gives leaf nets the
# signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# M6 is the only horizontal layer over the pool macros, and the through-bus crosses there. It has
# no pins and no straps, and the grid's via stacks already stand as blockages, so the router gets
# every M6 track. A gcell holds 8.9 of them, and any reserve from 0.01 to 0.11 leaves 8. On E2's
# tree the flow's stage overflowed by 1,523 at 0.10 and by 253 at 0, with TNS -69 ns against -290
# (runs D3 and V8).
set_global_routing_layer_adjustment M6 0

# The flow's later incremental routes (after repair and power recovery) take no arguments from
# GLOBAL_ROUTE_ARGS and would stop on the overflow that the first route was allowed to leave, so
# every call of the stage gets -allow_congestion when the first one has it.
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  rename ::global_route ::ncs_global_route
  proc ::global_route {args} {
    ::ncs_global_route {*}$args -allow_congestion
  }
}

# The kit's technology LEF has no antenna rules, so antenna repair finds nothing here. With
# overflow left it also drops the global routes, and the parasitic estimate after it stops
# (EST-0005), so the stage leaves it out.
proc ::repair_antennas {args} {
  utl::report "Antenna repair left out: the technology LEF has no antenna rules"
  return 0
}

# No design repair after global route
# On E2's tree, global route alone gave -459 ps of setup at SS (TNS -313 ns, run D2). The flow's
# repair_design on those parasitics took 101 minutes, inserted 4,019 buffers on 2,671 nets, and its
# legalisation moved cells up to 37.9 um; setup then read -538 ps (TNS -671 ns, run E2). The stage
# keeps timing repair, which buffers the nets on failing paths. The other slew misses stay open:
# the flow has no repair on the routed database yet.
proc ::repair_design_helper {args} {
  utl::report "Design repair after global route left out (flow/global_route_pre.tcl)"
}

# Hold repair after global route, at both corners
# Setup repair on the global route's parasitics made no headway twice: 448 iterations in 40 minutes
# took E2 from -538 to -561 ps, and 1,406 iterations in 45 minutes took E5 from -267 to -333 ps
# (TNS -386 to -346 ns). Both were stopped, so the stage repairs hold only. The stage reads the
# written SDC, which has no grade script, so it is read again here.
source $::env(NCS_ROOT)/constraints/ncs_grade.tcl
if {[info commands ::ncs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::ncs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[llength $args]} { return [::ncs_repair_timing_helper {*}$args] }
    # The routed database before repair, for reading the routes when a repair is stopped
    write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

    # The written SDC holds the port budgets at the mean clock arrival of the tree stage. In Z1 a
    # fresh session on the routed tree found the line-buffer inputs 22 ps short of hold at FF,
    # where this repair had seen them met. The SDC is read again here, on the global route's
    # parasitics, which are then estimated again for its loads.
    set ::clock_tree_built 1
    source $::env(NCS_SDC)
    estimate_parasitics -global_routing
    ::ncs_repair_timing_helper -hold
  }
}
