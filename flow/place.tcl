# Timing-driven global placement, scan stitching, electrical repair, detailed placement
# Usage: openroad -exit flow/place.tcl

source flow/settings.tcl
source flow/util.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/pdn.odb
define_flow_scenes {slow}
source flow/timing.tcl
source $kit_dir/padding.tcl

# Global placement
# The placer does not read per-master padding, so it gets one site on each side of every cell,
# and the detailed placer then applies the kit rule's padding exactly.
global_placement -timing_driven -density $place_density -skip_io \
  -pad_left $cell_padding -pad_right $cell_padding

# Register copies beside their loads, then scan chains
source flow/register_copies.tcl
source flow/scan_stitch.tcl
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Tie cells beside their loads, port buffers once the scan ports are connected, then electrical
# repair and setup repair on the legal placement
repair_tie_fanout [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout [lindex $tie_hi 0]/[lindex $tie_hi 1]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
check_vt_share $slvt_max_share
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
