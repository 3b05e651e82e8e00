# Clock groups of clk balanced again after legalisation

# Register clock pins below a net, through buffers and inverters only
proc ncs_group_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend sinks [get_pins [$inst getName]/CLK]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $sinks
}

proc ncs_group_mean {sinks} {
  set sum 0.0
  foreach pin $sinks { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $sinks]}]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]

# Gated leaves
# A clock gate copy stands at the centre of at most NCS_GATE_GROUP registers, a leaf cluster's size,
# but the builder still puts a root buffer, leaf buffers and a dummy load below it (W5: path depth
# 2 for a gate of 8 registers, its clock pin 112 ps ahead of them). The gate drives its registers
# directly instead, as a leaf buffer does, so its clock pin is only the gate's own delay ahead.
# A gate whose subtree holds another gate, an inverter or more registers keeps its subtree.
proc ncs_flatten_gate {gate limit} {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} { return 0 }
  set sinks {}
  set cells {}
  set subnets {}
  set nets [list $gclk]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [string match ICG* $master]} { return 0 }
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend sinks $iterm
        continue
      }
      set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? [$out getNet] : [continue]} }]
      if {![llength $outputs]} {
        # a dummy load of the builder
        lappend cells $inst
      } elseif {[string match BUF* $master] && [llength $outputs] == 1} {
        lappend cells $inst
        lappend nets [lindex $outputs 0]
        lappend subnets [lindex $outputs 0]
      } else {
        return 0
      }
    }
  }
  if {![llength $cells] || [llength $sinks] > $limit} { return 0 }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gclk
  }
  foreach inst $cells { odb::dbInst_destroy $inst }
  foreach net $subnets { odb::dbNet_destroy $net }
  return [llength $cells]
}

set flattened {}
set flat_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set count [ncs_flatten_gate $inst $::env(NCS_GATE_GROUP)]
  if {$count} {
    lappend flattened $inst
    incr flat_cells $count
  }
}
utl::report "Clock balance: [llength $flattened] clock gates drive their registers directly, $flat_cells buffers and dummy loads of the builder removed below them"

# A gate whose registers and wire load its output past CTS_GATE_SLEW at SS gets the strong size.
# The strong gate's enable setup time is about 35 ps longer, so the others keep the plain size.
estimate_parasitics -placement
set strong [[ord::get_db] findMaster $::env(CTS_GATE_STRONG_CELL)]
set upsized 0
foreach gate $flattened {
  if {[get_property [get_pins [$gate getName]/GCLK] slew_max] <= $::env(CTS_GATE_SLEW)} continue
  if {![$gate swapMaster $strong]} { utl::error FLW 941 "cannot size [$gate getName] to $::env(CTS_GATE_STRONG_CELL)" }
  incr upsized
}
estimate_parasitics -placement
set worst 0.0
foreach gate $flattened {
  set worst [expr {max($worst, [get_property [get_pins [$gate getName]/GCLK] slew_max])}]
}
utl::report [format "Clock balance: %d clock gates sized to %s for their load, worst gate output slew %.1f ps" \
  $upsized $::env(CTS_GATE_STRONG_CELL) $worst]

# The builder's delay buffers on clk
# Their delays were chosen before the gaps were cleared and the tree legalised, so they come out
# and the groups are balanced again from the placed tree.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^delaybuf_\d+_clk$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::report "Clock balance: $removed delay buffers of the builder removed"
estimate_parasitics -placement

# Leaves far from their tap
# The builder hangs some leaf clusters on a distant tap through a chain of repair buffers (W2:
# four leaves in the north strip above the third pool pair, fed from a tap in the south-east at
# 515 ps against a median of 363 ps), and the latest group sets the balance target for
# every group. Such leaves are fed again from the nearest tap of the last level, through buffers
# at most CTS_FEED_SPAN apart.
set taps {}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_\d+_\d+__f_clk_regs$} [$inst getName]]} { lappend taps $inst }
  if {[regexp {^clkbuf_leaf_\d+_clk_regs$} [$inst getName]]} { lappend leaves $inst }
}
set inputs [lsort -real [lmap leaf $leaves { get_property [get_pins [$leaf getName]/A] arrival_max_rise }]]
set median [lindex $inputs [expr {[llength $inputs] / 2}]]
set far {}
foreach leaf $leaves {
  if {[get_property [get_pins [$leaf getName]/A] arrival_max_rise] > $median + $::env(CTS_FEED_MARGIN)} {
    dict lappend far [[$leaf findITerm A] getNet] $leaf
  }
}
set span [expr {$::env(CTS_FEED_SPAN) * $dbu}]
set feeds {}
dict for {old_net group} $far {
  set x 0.0
  set y 0.0
  foreach leaf $group {
    lassign [$leaf getLocation] lx ly
    set x [expr {$x + $lx / double([llength $group])}]
    set y [expr {$y + $ly / double([llength $group])}]
  }
  set best ""
  foreach tap $taps {
    lassign [$tap getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set tap_net [get_nets [[[$best findITerm Y] getNet] getName]]
  set pins {}
  foreach leaf $group {
    set pin [get_pins [$leaf getName]/A]
    disconnect_pin [get_nets [$old_net getName]] $pin
    connect_pin $tap_net $pin
    lappend pins $pin
  }
  lappend feeds [list $old_net $best $best_distance $x $y $pins]
}
estimate_parasitics -placement

set fed 0
set dead {}
foreach feed $feeds {
  lassign $feed old_net tap distance x y pins
  lassign [$tap getLocation] tx ty
  set stages [expr {max(1, int(ceil($distance / $span)))}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {($stage - 0.5) / $stages}]
    set location [list [expr {($tx + ($x - $tx) * $fraction) / $dbu}] [expr {($ty + ($y - $ty) * $fraction) / $dbu}]]
    set buffer [insert_buffer -buffer_cell [[$tap getMaster] getName] -load_pins $pins -location $location \
      -buffer_name clock_feed -net_name clock_feed_net]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
  }
  utl::report [format "Clock balance: %d leaves on %s fed from %s, %.1f um, %d buffers" [llength [lindex $feed 5]] \
    [$old_net getName] [$tap getName] [expr {$distance / $dbu}] $stages]
  incr fed [llength [lindex $feed 5]]

  # The chain that fed them, back to its first shared net
  set chain {}
  set net $old_net
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $chain [$iterm getInst]] < 0} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  lappend dead {*}$chain
}

# The chains go last, by odb, since remove_buffers strips every buffer when no name matches
foreach inst $dead {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach net [$block getNets] {
  if {[string match clock_feed_net* [$net getName]]} { $net setSigType CLOCK }
}
utl::report [format "Clock balance: %d leaves fed again from a nearer tap, %d chain buffers removed, median leaf input %.1f ps" \
  $fed [llength $dead] $median]
estimate_parasitics -placement

# Groups: each leaf buffer of the register tree, and each clock gate on clk
# The register tree spans the die, and the repair buffers that reach its west end from the taps in
# the pool row make those leaves about 90 ps late (B3), so its leaves are balanced one by one.
set groups {}
set split 0
set root_net [$block findNet clk_regs]
if {$root_net eq "NULL"} { utl::error FLW 940 "no register tree net clk_regs" }
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flops 0
    set buffers 0
    set flop_pins {}
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[$load_inst findITerm CLK] ne "NULL"} {
        incr flops
        lappend flop_pins [get_pins [$load getName /]]
      } elseif {[llength [lmap out [$load_inst getITerms] { expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? 1 : [continue]} }]]} {
        incr buffers
      }
    }
    if {$flops && !$buffers} {
      dict set groups [$inst getName] [list $iterm [ncs_group_sinks $output]]
    } elseif {$flops} {
      # Flops on a trunk buffer that also drives buffers (W2: four flops on H-tree buffers, 314 ps
      # against 562 ps for their scan neighbours) get a leaf buffer of their own, balanced as a group.
      lassign [$iterm getAvgXY] ok x y
      set leaf [insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $flop_pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_split -net_name clock_split_net]
      set leaf_inst [$block findInst [get_full_name $leaf]]
      set leaf_output [[$leaf_inst findITerm Y] getNet]
      $leaf_output setSigType CLOCK
      dict set groups [$leaf_inst getName] [list [$leaf_inst findITerm A] [ncs_group_sinks $leaf_output]]
      incr split $flops
      lappend nets $output
    } else {
      lappend nets $output
    }
  }
}
utl::report "Clock balance: $split flops moved from trunk buffers to leaf buffers of their own"
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks [ncs_group_sinks $output]
  if {[llength $sinks]} { dict set groups [$inst getName] [list $clock_pin $sinks] }
}

# Delay chains at the group inputs
# Each group short of the latest group's mean gets buffers at its input pin, whole steps first and
# then to the nearest step. The step is the mean gain of one buffer in the pass before.
set delay_master $::env(CTS_BALANCE_BUFFER)
set step $::env(CTS_BALANCE_STEP)
set added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set means {}
  dict for {name entry} $groups { dict set means $name [ncs_group_mean [lindex $entry 1]] }
  if {$pass == 1} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  set inserted {}
  dict for {name entry} $groups {
    set short [expr {$target - [dict get $means $name]}]
    set count [expr {int(floor($short / $step + ($pass == 1 ? 0.0 : 0.5)))}]
    if {$count <= 0} continue
    set iterm [lindex $entry 0]
    set pin [get_pins [$iterm getName /]]
    lassign [$iterm getAvgXY] ok x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_master -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_delay -net_name clock_delay_net
    }
    dict set inserted $name $count
    incr added $count
  }
  foreach net [$block getNets] {
    if {[string match clock_delay_net* [$net getName]]} { $net setSigType CLOCK }
  }
  estimate_parasitics -placement
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
  utl::report [format "Clock balance pass %d: target %.1f ps, group means %.1f ps apart, %d buffers added (%d in all)" \
    $pass $target $spread [tcl::mathop::+ 0 {*}[dict values $inserted]] $added]
  if {![dict size $inserted]} break
  set gain 0.0
  set buffers 0
  dict for {name count} $inserted {
    set gain [expr {$gain + [ncs_group_mean [lindex [dict get $groups $name] 1]] - [dict get $means $name]}]
    incr buffers $count
  }
  if {$gain > 0} { set step [expr {$gain / $buffers}] }
}
set means [lmap {name entry} $groups { ncs_group_mean [lindex $entry 1] }]
utl::report [format "Clock balance: %d groups, means %.1f to %.1f ps, step %.1f ps a buffer" \
  [dict size $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $step]
