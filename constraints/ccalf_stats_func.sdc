# ccalf_stats, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Luma input, west
set luma_inputs [get_ports {luma_data[*] luma_first luma_valid luma_picture[*]}]
set_input_delay {*}$clk_outside -max 380 $luma_inputs
set_input_delay {*}$clk_outside -min 0 $luma_inputs
set_output_delay {*}$clk_outside -max 380 [get_ports luma_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports luma_ready]

# Chroma input, west
set chroma_inputs [get_ports {chroma_data[*] chroma_first chroma_valid chroma_picture[*]}]
set_input_delay {*}$clk_outside -max 480 $chroma_inputs
set_input_delay {*}$clk_outside -min 0 $chroma_inputs
set_output_delay {*}$clk_outside -max 480 [get_ports chroma_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports chroma_ready]

# Statistics output, east
set stats_outputs [get_ports {stats_data[*] stats_last stats_valid}]
set_output_delay {*}$clk_outside -max 430 $stats_outputs
set_output_delay {*}$clk_outside -min 0 $stats_outputs
set_input_delay {*}$clk_outside -max 430 [get_ports stats_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports stats_ready]

# Scan ports, held to the block's default budget
# Chain 8 ends on the ring node's flops, so its output belongs to ring_clk.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 476 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$clk_outside -max 476 $core_scan_outputs
set_output_delay {*}$clk_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 476 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Register ring, north
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Resets
# Both reset pins are asynchronous and enter through a two-flop synchronizer in their own
# domain, so they are bounded to one core period and carry no hold check. The zero input
# delays only mark the pins' own clocks for check_setup.
set_input_delay 0 {*}$clk_outside [get_ports rst_n]
set_input_delay 0 {*}$ring_outside [get_ports ring_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing goes through a sync_2ff, or is staging data held
# still while its synchronized request is seen, so the data path is bounded to one core period
# and hold is not checked across.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
