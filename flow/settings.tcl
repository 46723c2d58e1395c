# Flow settings by stage, sourced by every stage script from the repository root

package require json

# Design and paths
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_dir    $build_dir/flow
set kit_dir     $build_dir/kit
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set design      [json::json2dict [read [set design_fd [open $design_json]]]]
close $design_fd
set top         [dict get $design top]
set rtl_files   [dict get $design files]
set sdc_func    constraints/ccalf_stats_func.sdc
set sdc_shift   constraints/ccalf_stats_shift.sdc

# Kit, every file from the OpenROAD-flow-scripts install that FLOW_HOME names
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
  error "FLOW_HOME is not set: the ASAP7 platform is taken from \$FLOW_HOME/platforms/asap7"
}
set flow_home    $::env(FLOW_HOME)
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags      {L R SL}
set cell_lefs    {}
foreach vt $vt_tags { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set sram_master  fakeram_256x64
set sram_lef     $platform_dir/lef/$sram_master.lef
set sram_lib     $lib_dir/$sram_master.lib

# Liberty of one corner (SS, TT or FF) for every Vt, SRAM last
proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $::sram_lib
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set tie_hi        {TIEHIx1_ASAP7_75t_L H}
set tie_lo        {TIELOx1_ASAP7_75t_L L}
set buffer_cell   BUFx2_ASAP7_75t_L
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Synthesis
set clock_period_ps 952
set flop_lib        $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set abc_script      $flow_home/scripts/abc_speed.script
set adder_extra_map $flow_home/platforms/common/lcu_kogge_stone.v
set abc_load_ff     3.898
set slvt_max_share  0.32

# Scan replacement and stitching
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains      16
set scan_ring_chain  8
set lockup_master    DLLx1_ASAP7_75t_L
set ring_clock       ring_clk
set sync_first_stage {(^|\.)meta_reg$}

# Floorplan
set core_utilization 0.46
set core_aspect      1.3
set die_margin       2.16
set macro_halo       2.0
set row_min_width    14.0
set tap_distance     25.0
set luma_channel     20.0
set luma_banks {
  north {u_luma_store.u_bank_h0_p0.u_ram MY u_luma_store.u_bank_h1_p0.u_ram R0
         u_luma_store.u_bank_h0_p1.u_ram MY u_luma_store.u_bank_h1_p1.u_ram R0}
  south {u_luma_store.u_bank_h0_p2.u_ram R180 u_luma_store.u_bank_h1_p2.u_ram MX
         u_luma_store.u_bank_h0_p3.u_ram R180 u_luma_store.u_bank_h1_p3.u_ram MX}
}
set queue_banks {
  north u_stats_queue.u_queue_cb.u_ram
  south u_stats_queue.u_queue_cr.u_ram
}

# Pins: side of each port group, and the layers of each side
set pin_sides {
  west  {luma_* chroma_*}
  east  {stats_*}
  north {ring_clk ring_rst_n ring_in* ring_out*}
  south {clk rst_n scan_en scan_in* scan_out*}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Power grid
set m7_track_offset 0.016
set m7_track_pitch  0.064
set m7_strap_width  0.032
set m7_strap_groups 28
set m6_m7_cut_pitch {0.34 0.08}

# Placement and routing layers
set signal_layers    {M2 M7}
set clock_layers     {M5 M6}
set place_density    0.62
set cell_padding     1

# The accumulator selects of the correlation array each feed the base multiplexers of all 18
# lanes across the core. They are copied once per region of this grid, beside their loads.
set register_copies        {u_corr_array.select_zero_reg u_corr_array.select_one_reg}
set register_copy_grid     {4 4}
set register_copy_min_loads 8

# Clock tree
# A buffer drives each SRAM's 25 fF clock pin behind its own gate, and one at the pin starts
# the core tree. Ungated registers go behind one buffer per region of the core (columns by
# rows), beside the gates on the trunk. The ring tree's root is delayed by a chain of buffers.
# The port buffers and the chain are placed an inset inside the pin. The clock-pin slew limit is
# the specification's typical-corner figure, built to hold at the slow corner.
set sram_clock_buffers   {BUFx8_ASAP7_75t_L}
set clock_port_buffer    BUFx6f_ASAP7_75t_L
set free_branch_regions  {clk 4 2 ring_clk 1 1}
set free_branch_buffer   BUFx16f_ASAP7_75t_L
set clock_inset          4.0
set ring_delay_buffer    BUFx4_ASAP7_75t_L
set gate_min_sinks       24
set gate_sizes           {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_max_slew        40
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 40
set cts_options          {}
set gate_delay_buffer    BUFx12_ASAP7_75t_L
set clock_sink_reach     75.0
set clock_far_sink       40.0
set clock_max_wire       60
set clock_sink_buffer    BUFx4_ASAP7_75t_L
set clock_max_slew       60
# A trunk net whose loads slew over clock_split_slew at SS on the placement estimate is split in
# two (10 ps under the clock slew limit, for the routed wires)
set clock_split_slew     50
set clock_split_buffer   BUFx12_ASAP7_75t_L

# Timing repair (ps, and percent for slew and capacitance)
# Long nets slow down more once extracted than the resizer estimates, so slew and capacitance
# are repaired with a margin of 30%.
set setup_margin         10
set hold_margin          8
set hold_buffer_percent  20
set eco_setup_margin     3
set eco_hold_margin      3
set eco_final_hold_margin 10
set slew_margin          30
set cap_margin           30

# Routing and fill
set congestion_iterations 100
# Every Vt has its own fillers, since a filler must continue its neighbours' implant.
set filler_cells {}
foreach vt $vt_tags { lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set physical_cells [concat $tap_master $filler_cells]
