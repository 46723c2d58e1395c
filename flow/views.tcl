# One hand-off view a session: a corner's Liberty model and parasitics, or a mode's SDC
# Usage: VIEW=SS|TT|FF|func|shift openroad -exit flow/views.tcl
# With several corners loaded, every model gets the slow clock-to-output, which hides hold at the
# top, so each corner is written alone.

source flow/settings.tcl
set_thread_count $threads

set view $::env(VIEW)
set views_dir $flow_dir/views
file mkdir $views_dir
set corner [expr {$view in {func shift} ? "SS" : $view}]
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $flow_dir/final.odb
set ::clock_tree_built 1

# Constraints of a mode, as read on the final layout
if {$view in {func shift}} {
  read_sdc [set sdc_$view]
  write_sdc -no_timestamp $views_dir/${top}_$view.sdc
  exit
}

# Parasitics
# ASAP7 has one set of extraction rules, so the corners share their wiring RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${top}_$corner.spef

# Timing model
# write_timing_model counts the clock port's driving cell into every arc, so the model comes
# from a copy of the functional SDC without set_driving_cell.
set sdc_in [open $sdc_func]
set sdc_out [open $views_dir/model_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
read_sdc $views_dir/model_$corner.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
