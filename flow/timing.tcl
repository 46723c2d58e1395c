# Timing view of the flow's OpenROAD stages, sourced after the database is read

# Crossing hold checks
# Shift mode clocks clk and ring_clk from one tester source, so sign-off checks hold on every
# path between them, where the functional SDC has none. The flow reads the functional SDC
# without its two crossing hold exceptions, so that hold repair covers those paths as well. At
# the periods of func both clocks have an edge at 0, which gives the same-edge check of shift.
set flow_sdc $flow_dir/flow_func.sdc
set sdc_in [open $sdc_func]
set sdc_out [open $flow_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*set_false_path -hold -from \[get_clocks \S+\] -to \[get_clocks \S+\]} $line]} continue
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc $flow_sdc

# scan_en switches only in shift mode, at 5 ns. The flow leaves it free, so that its buffer
# tree is built and shift paths get repaired in the same session, and bounds its paths to five
# core cycles, ahead of the crossings' bound. Sign-off's func mode holds it at 0 and its shift
# mode times it at 5 ns.
unset_case_analysis [get_ports scan_en]
set_max_delay [expr {5 * $clock_period_ps}] -from [get_ports scan_en]

source $kit_dir/setRC.tcl
source $kit_dir/routing_layers.tcl
set_dont_use $dont_use
