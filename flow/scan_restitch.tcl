# Scan chains stitched again once the clock tree is built, so that each chain takes the flops of
# one clock leaf in a row. The placement stitch (scan_stitch.tcl) runs its chains in bands across
# each stripe, which enters and leaves the tree's leaf clusters many times; every such step joins
# two flops whose clocks share only the upper tree, and after B4's tree 11,837 of the 19,603 loads
# that its hold buffers drove were scan inputs. A chain keeps its flops, its ports and the order
# of a synchroniser's two stages. From its scan input it goes to the nearest flop of a leaf that
# it has not visited, takes every flop of that leaf nearest first, and goes on to the next leaf
# from there. Taking the leaves by their mean place in the old order with their flops in the old
# order (run N2) doubled the length of the scan wiring, since the old order crosses each leaf's
# cluster in several bands.
source $::env(NCS_ROOT)/flow/scan.tcl
set block [ord::get_db_block]

proc restitch_error {message} {
  utl::error FLW 960 "scan restitch: $message"
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# The scan inputs that a net reaches through repeaters, and whether it reaches a port
proc scan_reach {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend inputs $iterm }
      } elseif {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [list $inputs $ports]
}

# The net that a chain starts from, past the scan input's port buffer, and the pin that its last
# flop drives, the scan output's port buffer or the port
proc chain_start {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# The stitch at placement joins the port to its last flop's output net, which may also feed logic,
# and the placement's repair then buffers that net for all its loads: the buffer that drives the
# port may drive logic too. Only a buffer whose output net reaches nothing but the pin below it
# belongs to the port, so the walk back from the port stops at the first net with another load, and
# the pin moved is the one below that net.
proc chain_end {index} {
  set target [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$target getNet]
  if {$net eq "NULL"} { restitch_error "scan_out\[$index\] has no net" }
  set bterms 1
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 - $bterms || [llength [$net getBTerms]] != $bterms} { return $target }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $target }
    set target [lindex [signal_inputs [$driver getInst]] 0]
    set net [$target getNet]
    set bterms 0
  }
  restitch_error "scan_out\[$index\] is behind more than 64 buffers"
}

# A buffer that drives a scan output and nothing else, directly or through such buffers; the
# pins of these follow the chain's end
proc serves_scan_out_only {name} {
  set inst [[ord::get_db_block] findInst $name]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && ![llength $loads]} { return [string match {scan_out\[*} [[lindex $bterms 0] getName]] }
    if {[llength $bterms] || [llength $loads] != 1} { return 0 }
    set inst [[lindex $loads 0] getInst]
  }
  return 0
}

# The source of every input pin and output port that the restitch must leave alone: all but the
# scan inputs and the scan outputs. A source is the driving pin or the input port.
proc functional_sources {} {
  set sources [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set source [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} continue
      dict set sources "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $source
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out\[*} [$bterm getName]]} {
        dict set sources [$bterm getName] $source
      }
    }
  }
  return $sources
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc place_of {inst} {
  lassign [[$inst findITerm SI] getAvgXY] ok x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The unit nearest to a place among a list of units; a unit is {place members}
proc nearest_unit {place units} {
  set best -1
  set best_distance 0
  set k 0
  foreach unit $units {
    set d [distance $place [lindex $unit 0]]
    if {$best < 0 || $d < $best_distance} {
      set best $k
      set best_distance $d
    }
    incr k
  }
  return [list $best $best_distance]
}

set sources_before [functional_sources]
set moved 0
set steps_before 0
set steps_after 0
set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $report "chain\tflops\tleaves\tleaf changes before\tleaf changes after\tfirst\tlast"
for {set index 0} {$index < $scan_chains} {incr index} {
  # the chain as stitched
  set start [chain_start $index]
  set net $start
  set order {}
  while 1 {
    lassign [scan_reach $net] inputs ports
    if {[llength $inputs] > 1} { restitch_error "chain $index forks after [llength $order] flops" }
    if {[llength $inputs] == 0} {
      if {"scan_out\[$index\]" ni $ports} { restitch_error "chain $index ends after [llength $order] flops without its scan output" }
      break
    }
    set inst [[lindex $inputs 0] getInst]
    lappend order $inst
    if {[llength $order] > 100000} { restitch_error "chain $index does not end" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { restitch_error "[$inst getName] drives no net" }
  }
  if {![llength $order]} { restitch_error "chain $index has no flop" }

  # units: a synchroniser's first stage and its second stage stay together
  set leaves {}
  set skip {}
  for {set k 0} {$k < [llength $order]} {incr k} {
    set inst [lindex $order $k]
    if {$inst in $skip} continue
    if {[is_sync_first_stage $inst]} {
      set second [lindex $order [expr {$k + 1}]]
      if {$second ne [next_stage $inst]} { restitch_error "[$inst getName] is not followed by its second stage" }
      lappend skip $second
      dict lappend leaves [leaf_of $inst] [list [place_of $inst] [list $inst $second]]
    } else {
      dict lappend leaves [leaf_of $inst] [list [place_of $inst] [list $inst]]
    }
  }

  # nearest leaf next, and within a leaf nearest flop next
  set new {}
  set here [expr {[llength [$start getITerms]] ? [lrange [[lindex [$start getITerms] 0] getAvgXY] 1 2] : [place_of [lindex $order 0]]}]
  set open $leaves
  while {[dict size $open]} {
    set best ""
    set best_distance 0
    dict for {leaf list} $open {
      lassign [nearest_unit $here $list] k d
      if {$best eq "" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    set list [dict get $open $best]
    dict unset open $best
    while {[llength $list]} {
      set k [lindex [nearest_unit $here $list] 0]
      set unit [lindex $list $k]
      set list [lreplace $list $k $k]
      lappend new {*}[lindex $unit 1]
      set here [place_of [lindex $unit 1 end]]
    }
  }
  if {[llength $new] != [llength $order]} { restitch_error "chain $index lost flops in the sort" }

  set before 0
  set after 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    if {[leaf_of [lindex $order $k]] ne [leaf_of [lindex $order [expr {$k - 1}]]]} { incr before }
    if {[leaf_of [lindex $new $k]] ne [leaf_of [lindex $new [expr {$k - 1}]]]} { incr after }
  }

  # stitch: each scan input straight to the output net of the flop before it
  set net $start
  foreach inst $new {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr moved
    }
    set net [[$inst findITerm QN] getNet]
  }
  set target [chain_end $index]
  if {[$target getNet] ne $net} {
    $target disconnect
    $target connect $net
  }

  incr steps_before $before
  incr steps_after $after
  puts $report [join [list $index [llength $new] [dict size $leaves] $before $after [[lindex $new 0] getName] [[lindex $new end] getName]] \t]
  utl::report "Scan restitch: chain $index, [llength $new] flops on [dict size $leaves] leaves, leaf changes $before before, $after after"
}
close $report

# A net made for a scan output keeps the port's name after the port has left it for the chain's new
# end. The Verilog writer gives such a net the port bit's own name, and a reader then takes the
# logic that it still feeds for a second driver of the port.
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set named [$block findNet [$port getName]]
  if {$named ne "NULL" && $named ne [$port getNet]} {
    $named rename "scan_out_logic_$index"
    utl::report "Scan restitch: the net [$port getName], which the port has left, renamed scan_out_logic_$index"
  }
}

# Repeaters left without a load (those that served only a scan input that moved)
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isFixed]} continue
    set output [output_of $inst]
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net ne "NULL"} {
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
      if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
utl::report "Scan restitch: $moved scan inputs moved, leaf changes $steps_before before and $steps_after after, $removed repeaters without a load removed"

# The restitch moves scan inputs and scan outputs only: every other pin keeps its source, and a pin
# that is gone belongs to a removed repeater. No net bears the name of a port that it is not on.
set changed {}
dict for {pin source} [functional_sources] {
  if {![dict exists $sources_before $pin]} {
    lappend changed "$pin (new)"
  } elseif {[dict get $sources_before $pin] ne $source && ![serves_scan_out_only [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
    lappend changed "$pin ([dict get $sources_before $pin] -> $source)"
  }
}
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    lappend changed "net [$bterm getName] (named as the port, not on it)"
  }
}
if {[llength $changed]} {
  restitch_error "[llength $changed] changes outside the scan paths: [join [lrange $changed 0 9] {, }]"
}
utl::report "Scan restitch: [dict size $sources_before] functional pins and ports keep their sources"
