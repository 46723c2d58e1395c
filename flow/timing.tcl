# Timing view of the flow's OpenROAD stages, sourced after the database is read

read_sdc $sdc_func

# scan_en switches only in shift mode, at 5 ns. The flow leaves it free, so that its buffer
# tree is built and shift paths get repaired in the same session, and bounds its paths to five
# core cycles, ahead of the crossings' bound. Sign-off's func mode holds it at 0 and its shift
# mode times it at 5 ns.
unset_case_analysis [get_ports scan_en]
set_max_delay [expr {5 * $clock_period_ps}] -from [get_ports scan_en]

source $kit_dir/setRC.tcl
source $kit_dir/routing_layers.tcl
set_dont_use $dont_use
