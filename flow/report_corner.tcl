# Setup and hold of a database after the tree, at one corner and in one mode, as sign-off times
# them: one corner's libraries and the mode's SDC with the grade of the corner's role.
# ODB=... MODE=func|shift CORNER=SS|FF ROLE=slow|fast OUT=... openroad -exit flow/report_corner.tcl
source flow/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME)/platforms/asap7 {LVT SLVT} $::env(CORNER)
read_db $::env(ODB)

# Parasitics before the SDC, whose port budgets count from the mean clock arrival
# The global route's parasitics where the database has routes, the placement's otherwise.
source flow/rc.tcl
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "report_corner: no global routes ($message), placement parasitics instead"
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $::env(ROLE)
source constraints/ncs_$::env(MODE).sdc

# Slack and failing endpoints
set out $::env(OUT)
set report [open $out w]
puts $report "$::env(ODB), mode $::env(MODE), corner $::env(CORNER), role $::env(ROLE)"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set failing 0
  set units {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    incr failing
    set unit top
    regexp {^(u_[^./]+)} [get_full_name [get_property $path endpoint]] -> unit
    dict incr units $unit
  }
  set total [sta::total_negative_slack_cmd $side]
  puts $report [format "%s: worst %s ps, TNS %.1f ns, %d failing endpoints" $check \
                  [sta::format_time $worst 1] [expr {[sta::format_time $total 1] / 1000.0}] $failing]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report "  $unit $count"
  }
}

# scan_en in the shift mode
if {$::env(MODE) eq "shift"} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 1]
    if {[llength $paths] == 0} {
      error "report_corner: no timed path from scan_en"
    }
    set path [lindex $paths 0]
    puts $report [format "scan_en %s: %.1f ps to %s" $check [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# Worst path of each check
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $out
puts "report_corner: $out"
