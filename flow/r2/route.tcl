# Global routing with repair, detailed routing, filler cells
# Usage: openroad -exit flow/r2/route.tcl

source flow/r2/settings.tcl
source flow/util.tcl
set_thread_count $access_threads

read_slow_and_fast
read_db $flow_dir/cts.odb
define_flow_scenes {slow fast}
set ::clock_tree_built 1
source flow/timing.tcl
source $kit_dir/padding.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
set hold_lib_cells [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]

# Global route
# Clock nets that drive no register, the trunk and the upper levels of each branch, get
# the clock layers. The stage stops here on any overflow, before detailed routing is spent on it.
pin_access
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $flow_dir/congestion.rpt
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival on the routes' parasitics
source flow/timing.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
# Legalising and rerouting the repaired nets costs about 30 ps of setup, so the repair runs
# twice, the second time on the routes that the first one left.
foreach round {1 2} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  unset_dont_use $hold_lib_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_lib_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
report_tns -max
report_tns -min

# Detailed route
# Everything up to here ran on one thread, so the router starts from the same database in
# every build.
set_thread_count $threads
detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1
if {![design_is_routed] || [detailed_route_num_drvs] > 0} { error "route: [detailed_route_num_drvs] routing violations or unrouted nets" }

# Filler cells and supplies
filler_placement $filler_cells
check_placement -verbose
global_connect

report_design_area
check_vt_share $slvt_max_share
write_db $flow_dir/route.odb
write_def $flow_dir/route.def
