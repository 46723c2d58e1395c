# Timing view of the flow's OpenROAD stages, sourced after the database is read, the scenes are
# defined (define_flow_scenes) and, where there are any, the parasitics are in place
#
# The flow times what sign-off times: each mode from its own SDC, func with scan_en held at 0 and
# the crossings bounded without a hold check, shift with both clocks from one tester source, the
# crossings timed for hold and scan_en free. Repair then sees every path of both modes at both
# corners. The SDC computes its port budgets from the registers' mean clock arrival when it is
# read, so a stage reads it again once the tree is built or the parasitics change.
#
# sign-off's helper for the port budgets keeps one record of the input delays that have a
# reference pin. The two modes have separate constraints, so each keeps a record of its own.
foreach mode {func shift} {
  set_mode $mode
  if {![info exists ::flow_scenes($mode)]} {
    foreach corner $::flow_corners {
      set scene_args [list ${mode}_$corner -mode $mode -liberty [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]]
      if {$::flow_spef ne ""} { lappend scene_args -spef $::flow_spef }
      define_scene {*}$scene_args
    }
    set ::flow_scenes($mode) 1
  }
  # The SDC's helper propagates the clocks of the command scene, which set_mode alone leaves on
  # the last scene defined. Without this the second mode's clocks stayed ideal on a second read.
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::flow_corners 0]]
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced [expr {[info exists ::flow_referenced($mode)] ? $::flow_referenced($mode) : {}}]
  }
  read_sdc -mode $mode [set sdc_$mode]
  set ::flow_referenced($mode) $::clock_arrival::referenced
}

source $kit_dir/setRC.tcl
source $kit_dir/routing_layers.tcl
set_dont_use $dont_use
