# Automotive grade over the ASAP7 kit: aging derate and transition limits

# Both block SDCs source this file last, and a chip SDC does the same after its clocks and its
# plain on-chip variation. It keeps its variables in a namespace of its own so that a chip SDC,
# which runs at global level, keeps its own.
namespace eval ::ncs_grade {

  # Corner role
  # The sign-off command sets SIGNOFF_ROLE (slow, typical or fast) as a Tcl and an environment
  # variable in every session, and a flow exports it for the corner that it times.
  variable role ""
  if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
  } elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
  }
  if {$role ni {"" slow typical fast}} {
    error "ncs_grade.tcl: SIGNOFF_ROLE is '$role', not slow, typical or fast"
  }
  if {$role eq ""} {
    puts "Warning: ncs_grade.tcl: SIGNOFF_ROLE is not set, so no aging derate is applied"
  }

  # Transition limits
  set_max_transition 70 [current_design]
  set_max_transition -clock_path 45 [all_clocks]

  # Aging at the slow corner
  # Late cell delays on data and clock paths get 4% on top of the plain on-chip variation (5%, and
  # 10% on the typical-only SRAMs). One session times setup and hold together, so the late clock
  # derate also lengthens the capture clock of every hold check at this corner. Hold at the slow
  # corner is therefore timed, and repaired by the flow, under a condition stricter than the
  # specification's, which asks for hold without aging. A library cell's own derate replaces the
  # global one, so the SRAMs get theirs again, wherever their Liberty is loaded.
  variable aging 1.04

  if {$role eq "slow"} {
    set_timing_derate -late -cell_delay [expr {1.05 * $aging}]
    set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
    if {[llength $srams]} {
      set_timing_derate -late -cell_delay [expr {1.10 * $aging}] $srams
    }
  }
}
