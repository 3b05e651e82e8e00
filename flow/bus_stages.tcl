# Through-bus stages at the ends of the middle band
# Left to the placer, the west stage's flops went to the east end with the east stage (run N3), and
# every bit then crossed the die inside its input budget, through eight or nine repeaters. Each
# flop of the west stage goes beside its thru_in pin and each flop of the east stage beside its
# thru_out pin, with the port buffers, before the chains are stitched. The stage-to-stage wire
# then has the whole cycle.
source $::env(NCS_ROOT)/flow/scan.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_lx [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_ux [expr {[[$block getCoreArea] xMax] / $dbu}]

# The flop behind a port, past its port buffer, and the buffers that placement added between them
proc port_flop {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$input} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} { return {} }
      set next [[lindex $loads 0] getInst]
    } else {
      set driver [net_driver $net]
      if {$driver eq ""} { return {} }
      set next [$driver getInst]
    }
    if {[$next findITerm CLK] ne "NULL"} { return [list $next $cells] }
    if {![string match BUF* [[$next getMaster] getName]]} { return {} }
    lappend cells $next
    set net [expr {$input ? [[output_of $next] getNet] : [[lindex [signal_inputs $next] 0] getNet]}]
  }
  return {}
}

set columns 3
set column_pitch 5.0
set moved 0
set removed 0
set stage_flops {}
foreach {pattern x0 step} [list thru_in [expr {$core_lx + 1.0}] $column_pitch \
                                thru_out [expr {$core_ux - 3.0}] [expr {-$column_pitch}]] {
  for {set bit 0} {$bit < 512} {incr bit} {
    set bterm [$block findBTerm "$pattern\[$bit\]"]
    set found [port_flop $bterm]
    if {![llength $found] || ![llength [lindex $found 1]]} {
      utl::error FLW 950 "$pattern\[$bit\] reaches no flop through its port buffer and buffers"
    }
    lassign $found flop cells
    set pin [$bterm getBBox]
    set y [expr {int(([$pin yMin] + [$pin yMax]) / 2)}]

    # The port buffer stays, beside the pin. The buffers after it were placed for the flop's old
    # place and come out, and repair buffers the new wire again.
    set port_buffer [lindex $cells 0]
    $port_buffer setLocation [expr {int($x0 * $dbu)}] $y
    foreach cell [lrange $cells 1 end] {
      set upstream [[lindex [signal_inputs $cell] 0] getNet]
      set downstream [[output_of $cell] getNet]
      foreach iterm [$downstream getITerms] {
        if {[$iterm getInst] ne $cell} { $iterm connect $upstream }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $downstream
      incr removed
    }
    $flop setLocation [expr {int(($x0 + ($bit % $columns + 1) * $step) * $dbu)}] $y
    dict set stage_flops $pattern $bit $flop
    incr moved
  }
}
utl::report "Through-bus: $moved stage flops moved beside their pins, $removed buffers taken off their paths"

# Through-bus repeaters, one in each pool pair's channel
# Left to the placement's repair, each stage-to-stage wire got 8 to 21 BUFx4f repeaters (W8: 5,475
# for the 512 bits, one every 30 um or so, and about 740 of them in or beside the third pool pair's
# channel, where global route overflowed most). The repair sizes them for the estimate's mean wire
# of 32 ohm/um, but over the macro row the bus can only run on M6 (12 ohm/um), and every repeater
# brings its bit down to M1 and back up. Each bit gets one NCS_BUS_REPEATER in each of the four
# channels instead, over NCS_BUS_COLUMNS columns; the spans between channels are 85 to 98 um. The
# nets that the repeaters drive are kept from the placement's and the tree's repair (dont-touch),
# which would buffer them again for the estimate. The wire from the west stage to the first
# channel is left to the repair, since the scan chain also joins it.
set repeater $::env(NCS_BUS_REPEATER)
set pool_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {gen_bank\W*(\d)\W.*u_(mode|border)_ram} [$inst getName] -> bank kind]} continue
  dict set pool_boxes $bank,$kind [$inst getBBox]
}
# the row segments of each channel, inside the macros' halos
set stops {}
for {set bank 0} {$bank < 4} {incr bank} {
  set x0 [[dict get $pool_boxes $bank,mode] xMax]
  set x1 [[dict get $pool_boxes $bank,border] xMin]
  set row_x0 $x1
  set row_x1 $x0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
  }
  if {$row_x0 >= $row_x1} { utl::error FLW 953 "no rows in the pin channel of pool bank $bank" }
  lappend stops [list [expr {$row_x0 / $dbu}] [expr {$row_x1 / $dbu}] $::env(NCS_BUS_COLUMNS)]
}
set chain_removed 0
set repeaters 0
set bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  set west [dict get $stage_flops thru_in $bit]
  set east [dict get $stage_flops thru_out $bit]
  set d_pin [$east findITerm D]
  set net [$d_pin getNet]
  set chain {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { utl::error FLW 951 "through-bus bit $bit: no driver on the way back from [$east getName]" }
    set inst [$driver getInst]
    if {$inst eq $west} break
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $loads] != 1} {
      utl::error FLW 952 "through-bus bit $bit: [$inst getName] between the stages is not a single-load buffer"
    }
    lappend chain $inst
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  # The stage-to-stage wire without the placement's buffers
  $d_pin disconnect
  $d_pin connect $net
  foreach inst $chain {
    set output [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr chain_removed
  }
  lappend bits [list $bit $west $east $d_pin]
}
# The estimate again after those edits, before the buffers go in (EST-0104 otherwise)
estimate_parasitics -placement
foreach entry $bits {
  lassign $entry bit west east d_pin
  # One repeater a stop, from the east end back
  lassign [$west getLocation] wx y
  set y [expr {$y / $dbu}]
  set pins [get_pins [$east getName]/D]
  foreach stop [lreverse $stops] {
    lassign $stop cx0 cx1 columns
    set column_w [expr {($cx1 - $cx0 - 1.0) / $columns}]
    set x [expr {$cx0 + ($bit % $columns) * $column_w}]
    set buffer [insert_buffer -buffer_cell $repeater -load_pins $pins -location [list $x $y] \
      -buffer_name bus_repeater -net_name bus_net]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
  # The nets that the repeaters drive, held. The west flop's own net stays free, since the scan
  # chain joins it and its shift-mode hold may need a buffer.
  set net [$d_pin getNet]
  while {1} {
    set inst [[net_driver $net] getInst]
    if {$inst eq $west} break
    $net setDoNotTouch 1
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}
utl::report "Through-bus: $chain_removed buffers of the placement taken off the stage-to-stage wires, $repeaters repeaters ($repeater) placed in the pool channels"
