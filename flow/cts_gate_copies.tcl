# Clock gates beside their registers
# A gate of a 256-bit register drives registers spread over as much as 262 x 88 um, so its own tree
# takes up to 258 ps, and the builder delays every other leaf to match (K1). Each gate's registers
# are split into groups of at most NCS_GATE_GROUP within NCS_GATE_REACH um (half perimeter), and
# each group gets a copy of the gate at its centre, with the gate's clock, enable and test inputs.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set group_limit $::env(NCS_GATE_GROUP)
set reach [expr {$::env(NCS_GATE_REACH) * $dbu}]

proc ncs_sink_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

# Split at the median of the longer side until each group is small and close enough
proc ncs_split_sinks {sinks group_limit reach} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $group_limit && $dx + $dy <= $reach} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ncs_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $group_limit $reach] \
    [ncs_split_sinks [lrange $sorted $half end] $group_limit $reach]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
set copied {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [ncs_sink_place $iterm] : [continue]} }]
  if {![llength $sinks]} continue
  set index 0
  set family [list $gate]
  foreach group [ncs_split_sinks $sinks $group_limit $reach] {
    set xs [lmap sink $group { lindex $sink 0 }]
    set ys [lmap sink $group { lindex $sink 1 }]
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group { [lindex $sink 2] connect $net }
      lappend family $copy
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  if {[llength $family] > 1} { lappend copied $family }
}
utl::report "Clock gates: [llength $gates] gates, $copies copies beside their registers"

# Enables of copied gates
# The last gate of an enable's logic would drive every copy over the register's whole spread (K2:
# an AOI21x1 with 16 copies, 854 ps of slew). The copies' enables get a tree of two levels: a
# buffer at the centre of each group of at most NCS_ENABLE_GROUP copies within NCS_ENABLE_REACH um,
# and a strong buffer beside the enable's driver that feeds those buffers, so that the logic sees
# one load. A single buffer at the driver with one net to every copy (W5) reached 469 ps of slew
# and 157 ps of wire delay over 12 copies, and the design repair turned the same net into a chain
# of six buffers, 274 ps long, over the copies of one version-table row (trial W7a).
set enable_buffer $::env(NCS_GATE_ENABLE_BUFFER)
set enable_leaf $::env(NCS_ENABLE_LEAF_BUFFER)
set enable_reach [expr {$::env(NCS_ENABLE_REACH) * $dbu}]
set buffered 0
set enable_leaves 0
foreach family $copied {
  set enable [[[lindex $family 0] findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set driver ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] ok x y
  set places [lmap gate $family { concat [$gate getLocation] [list [get_pins [$gate getName]/ENA]] }]
  set clusters [ncs_split_sinks $places $::env(NCS_ENABLE_GROUP) $enable_reach]
  if {[llength $clusters] == 1} {
    set pins [lmap place $places { lindex $place 2 }]
  } else {
    set pins {}
    foreach cluster $clusters {
      set cx [expr {[tcl::mathop::+ {*}[lmap place $cluster { lindex $place 0 }]] / double([llength $cluster])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap place $cluster { lindex $place 1 }]] / double([llength $cluster])}]
      set leaf [insert_buffer -buffer_cell $enable_leaf -load_pins [lmap place $cluster { lindex $place 2 }] \
        -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name gate_enable_leaf -net_name gate_enable_group]
      lappend pins [get_pins -of_objects $leaf -filter "direction == input"]
      incr enable_leaves
    }
  }
  insert_buffer -buffer_cell $enable_buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name gate_enable_buffer -net_name gate_enable
  incr buffered
}
utl::report "Clock gates: $buffered copied enables buffered at their drivers, $enable_leaves group buffers below them"

# The top nets of those trees still run across the register's whole area. The placement's design
# repair has already run, so a design repair here finds the new enable nets and buffers them to
# the slew and capacitance limits.
# The flow sets its dont-use list only after this hook, so it is set here first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
