# ccalf_stats, scan shift mode (ps, fF)

# Clocks
# Both clocks come from one tester source in this mode, so they are timed together. That
# times the lockup latch between the core chains and the ring node's tail.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan ports
# scan_en is left free, so shift, capture and the scan enable tree are all timed.
# Chain 8 ends on the ring node's flops, so its output belongs to ring_clk.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 1000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$clk_outside -max 1000 $core_scan_outputs
set_output_delay {*}$clk_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Core data ports, at the tester's budget
set core_inputs [get_ports {luma_data[*] luma_first luma_valid luma_picture[*]
  chroma_data[*] chroma_first chroma_valid chroma_picture[*] stats_ready}]
set_input_delay {*}$clk_outside -max 1000 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set core_outputs [get_ports {luma_ready chroma_ready stats_data[*] stats_last stats_valid}]
set_output_delay {*}$clk_outside -max 1000 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# Register ring
set_input_delay {*}$ring_outside -max 1000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 1000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Resets
# Both reset pins are asynchronous and enter through a two-flop synchronizer in their own
# domain, so they are bounded to one core period and carry no hold check. The zero input
# delays only mark the pins' own clocks for check_setup.
set_input_delay 0 {*}$clk_outside [get_ports rst_n]
set_input_delay 0 {*}$ring_outside [get_ports ring_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
