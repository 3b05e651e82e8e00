# SRAM clock pins leave the clock net while the tree is built. Left on it, the macros join the
# clock gates' tree, which runs about 140 ps ahead of the registers, and that much comes off the
# setup of every path into a macro. flow/cts_post.tcl gives each a buffer on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 930 "macro [$inst getName] has no connected clock pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"

# Every legalisation of the stage first clears the closed pool gaps of new clock and repair buffers
source $::env(NCS_ROOT)/flow/pool_gaps.tcl
if {[info commands ::ncs_detailed_placement] eq ""} {
  rename ::detailed_placement ::ncs_detailed_placement
  proc ::detailed_placement {args} {
    ncs_clear_pool_gaps
    ::ncs_detailed_placement {*}$args
  }
}
