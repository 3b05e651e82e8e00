# The grade script against the kit at the slow corner, in one mode
# NETLIST=... LIBS=... SDC=... GRADE=... MODE=func OUT=... sta -no_init -exit scripts/check_grade.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(MODE)
set aging 1.04
set tolerance 1e-6

proc give_up {message} {
  puts "FAIL grade $::mode: $message"
  exit 1
}
foreach file [list $::env(NETLIST) $::env(SDC) $::env(GRADE) {*}$::env(LIBS)] {
  if {![file exists $file]} { give_up "no file $file" }
}
file mkdir $::env(OUT)

# Kit's transition limits
# Taken from the Liberty text, because the timer does not report a library's own limits
set kit_limits {}
foreach file $::env(LIBS) {
  set channel [open $file rb]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { give_up "no time_unit in [file tail $file]" }
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  foreach {match kind value} [regexp -all -inline {(default_max_transition|max_transition)\s*:\s*([0-9.eE+-]+)\s*;} $text] {
    if {![string is double -strict $value]} { give_up "unparsed $kind '$value' in [file tail $file]" }
    set where [expr {$kind eq "max_transition" ? "a pin's max_transition in" : "default_max_transition of"}]
    lappend kit_limits [list [expr {$value * $scale}] "$where [file tail $file]"]
  }
}
if {![llength $kit_limits]} { give_up "no transition limit in the kit's Liberty" }
lassign [lindex [lsort -real -index 0 $kit_limits] 0] kit_limit kit_source

# Kit and netlist
suppress_msg 1212
foreach file $::env(LIBS) { read_liberty $file }
read_verilog $::env(NETLIST)
link_design ncs

# Derates and limits as the timer receives them
# Every SDC command ends in these calls, one per object, path type, edge and early or late. They
# are recorded here because write_sdc leaves out factors of 1.0, which can loosen a cell's derate.
namespace eval record {
  variable derates {}
  variable limits {}
}
foreach command {set_timing_derate_cmd set_timing_derate_cell_cmd set_timing_derate_inst_cmd set_timing_derate_net_cmd
  unset_timing_derate_cmd set_slew_limit_clk set_slew_limit_cell set_slew_limit_port} {
  rename ::sta::$command ::record::$command
}

proc record::derate {object type path rf early_late value} {
  variable derates
  foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
    dict set derates [list $object $type $path $edge $early_late] $value
  }
}
proc ::sta::set_timing_derate_cmd {type path rf early_late value} {
  ::record::derate design $type $path $rf $early_late $value
  ::record::set_timing_derate_cmd $type $path $rf $early_late $value
}
proc ::sta::set_timing_derate_cell_cmd {cell type path rf early_late value} {
  ::record::derate "library cell [$cell name]" $type $path $rf $early_late $value
  ::record::set_timing_derate_cell_cmd $cell $type $path $rf $early_late $value
}
proc ::sta::set_timing_derate_inst_cmd {inst type path rf early_late value} {
  ::record::derate "instance [sta::get_full_name $inst]" $type $path $rf $early_late $value
  ::record::set_timing_derate_inst_cmd $inst $type $path $rf $early_late $value
}
proc ::sta::set_timing_derate_net_cmd {net path rf early_late value} {
  ::record::derate "net [sta::get_full_name $net]" net_delay $path $rf $early_late $value
  ::record::set_timing_derate_net_cmd $net $path $rf $early_late $value
}
proc ::sta::unset_timing_derate_cmd {} {
  set ::record::derates {}
  ::record::unset_timing_derate_cmd
}

proc record::limit {key min_max value} {
  variable limits
  if {$min_max eq "max"} { dict set limits $key [expr {$value * 1e12}] }
}
proc ::sta::set_slew_limit_clk {clock rf path min_max value} {
  foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
    ::record::limit [list "clock [sta::get_name $clock]" $path $edge] $min_max $value
  }
  ::record::set_slew_limit_clk $clock $rf $path $min_max $value
}
proc ::sta::set_slew_limit_cell {cell min_max value} {
  ::record::limit [list design data all] $min_max $value
  ::record::set_slew_limit_cell $cell $min_max $value
}
proc ::sta::set_slew_limit_port {port min_max value} {
  ::record::limit [list "port [sta::get_name $port]" data all] $min_max $value
  ::record::set_slew_limit_port $port $min_max $value
}

# Plain constraints
# The mode's SDC without its grade line, read as in a slow-corner session. The grade is the last
# command of the SDC, so sourcing it over the plain constraints gives what the flow and sign-off read.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set grade_line {^[ \t]*source[ \t]+\S*ncs_grade\.tcl[ \t]*$}
if {[regexp -all -line $grade_line $text] != 1} { give_up "[file tail $::env(SDC)] does not source ncs_grade.tcl exactly once" }
regexp -line -indices $grade_line $text where
if {[regexp -line {^[ \t]*[^#\s]} [string range $text [lindex $where 1]+1 end]]} {
  give_up "[file tail $::env(SDC)] has commands after its grade line"
}
set plain_sdc $::env(OUT)/plain_$mode.sdc
set channel [open $plain_sdc w]
puts -nonewline $channel [string replace $text {*}$where "# grade left out by scripts/check_grade.tcl"]
close $channel

set ::SIGNOFF_ROLE slow
set ::env(SIGNOFF_ROLE) slow
cd $root
read_sdc $plain_sdc
set plain_derates $record::derates
set plain_limits $record::limits
if {![dict size $plain_derates]} { give_up "[file tail $::env(SDC)] sets no derate, so there is no plain on-chip variation to compare with" }

# Grade
source $::env(GRADE)
set graded_derates $record::derates
set graded_limits $record::limits

# A factor falls back on the global one where its object has none, as in the timer
proc factor {derates object type path edge early_late} {
  foreach owner [list $object design] {
    if {[dict exists $derates [list $owner $type $path $edge $early_late]]} {
      return [dict get $derates [list $owner $type $path $edge $early_late]]
    }
  }
  return 1.0
}

set objects [list design]
foreach key [concat [dict keys $plain_derates] [dict keys $graded_derates]] {
  if {[lindex $key 0] ni $objects} { lappend objects [lindex $key 0] }
}
set failures 0

# Paths and edges that a finding covers, as in "clock and data paths, rise and fall"
proc covered {pairs} {
  set paths [lsort -unique [lmap pair $pairs { dict get {clk clock data data} [lindex $pair 0] }]]
  set edges [lsort -unique [lmap pair $pairs { lindex $pair 1 }]]
  return "[join $paths { and }] paths, [join [lsort -decreasing $edges] { and }]"
}

# Derates
# Late factors may only grow and early factors only shrink
set looser {}
set compared 0
foreach object $objects {
  switch -glob -- $object {
    design { set types {cell_delay cell_check net_delay} }
    "net *" { set types {net_delay} }
    default { set types {cell_delay cell_check} }
  }
  foreach type $types {
    foreach early_late {min max} {
      foreach path {clk data} {
        foreach edge {rise fall} {
          set plain [factor $plain_derates $object $type $path $edge $early_late]
          set graded [factor $graded_derates $object $type $path $edge $early_late]
          incr compared
          set loss [expr {$early_late eq "max" ? $plain - $graded : $graded - $plain}]
          if {$loss <= $tolerance} continue
          set group [list $object $type $early_late]
          dict lappend looser $group [list $loss $path $edge $plain $graded]
        }
      }
    }
  }
}
dict for {group found} $looser {
  lassign $group object type early_late
  lassign [lindex [lsort -real -decreasing -index 0 $found] 0] loss path edge plain graded
  puts [format "FAIL derate %s: %s %s of %s is %.4f with the grade, looser than the plain %.4f (%s)" \
    $mode [dict get {min early max late} $early_late] $type $object $graded $plain [covered [lmap entry $found { lrange $entry 1 2 }]]]
  incr failures
}
if {![dict size $looser]} {
  puts [format "PASS derate %s: %d derate factors on %d objects, none looser with the grade than the plain on-chip variation" \
    $mode $compared [llength $objects]]
}

# Aging
# Late cell delays on data and clock paths get at least the 4% over their plain derate, because a
# setup check's launch clock takes the late clock derate
set short 0
set aged {}
foreach object $objects {
  if {[string match "net *" $object]} continue
  set found {}
  foreach path {data clk} {
    foreach edge {rise fall} {
      set plain [factor $plain_derates $object cell_delay $path $edge max]
      set graded [factor $graded_derates $object cell_delay $path $edge max]
      lappend found [list [expr {$graded / $plain}] $path $edge $plain $graded]
    }
  }
  set found [lsort -real -index 0 $found]
  lassign [lindex $found 0] ratio path edge plain graded
  if {$ratio < $aging - $tolerance} {
    set below [lmap entry $found { expr {[lindex $entry 0] < $aging - $tolerance ? [lrange $entry 1 2] : [continue]} }]
    puts [format "FAIL aging %s: late cell_delay of %s is %.4f with the grade, %.4f times the plain %.4f, short of %.2f (%s)" \
      $mode $object $graded $ratio $plain $aging [covered $below]]
    incr short
  } else {
    lappend aged [format "%s %.4f over %.4f" $object $graded $plain]
  }
}
incr failures $short
if {!$short} {
  puts "PASS aging $mode: late cell delays on data and clock paths at least $aging times the plain derate: [join $aged {, }]"
}

# Transition limits
# Each limit may be no looser than the kit's tightest own limit nor than the SDC's before the grade,
# and the grade must leave a data limit on the design and a clock-path limit on every clock
set required [list [list design data all]]
foreach clock [all_clocks] {
  foreach edge {rise fall} { lappend required [list "clock [sta::get_name $clock]" clk $edge] }
}
set findings {}
foreach key $required {
  if {![dict exists $graded_limits $key]} {
    dict set findings "no [dict get {clk clock-path data data} [lindex $key 1]] limit on [lindex $key 0]" 1
  }
}
dict for {key value} $graded_limits {
  lassign $key object path edge
  set what [format "%s limit of %.1f ps on %s" [dict get {clk clock-path data data} $path] $value $object]
  if {$value > $kit_limit + $tolerance} {
    dict set findings [format "%s is above the kit's %.1f ps (%s)" $what $kit_limit $kit_source] 1
  }
  if {[dict exists $plain_limits $key] && $value > [dict get $plain_limits $key] + $tolerance} {
    dict set findings [format "%s is above the SDC's own %.1f ps" $what [dict get $plain_limits $key]] 1
  }
}
foreach finding [dict keys $findings] { puts "FAIL transition $mode: $finding" }
set over [dict size $findings]
incr failures $over
if {!$over} {
  set shown [lsort -unique [lmap {key value} $graded_limits {
    format "%s on %s %.1f ps" [dict get {clk "clock path" data data} [lindex $key 1]] [lindex $key 0] $value
  }]]
  puts [format "PASS transition %s: %s, within the kit's tightest %.1f ps (%s)" $mode [join $shown {, }] $kit_limit $kit_source]
}

if {$failures} { exit 1 }
