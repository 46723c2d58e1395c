# Clock trees, timing repair at both corners, detailed placement
# Usage: openroad -exit flow/cts.tcl

source flow/settings.tcl
source flow/util.tcl
set_thread_count $threads

# The tree is characterised at the first corner, so the slow one comes first.
read_slow_and_fast
read_db $flow_dir/place.odb
source flow/timing.tcl
source $kit_dir/padding.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# SRAM clock buffers
# The SRAM's clock pin is 25 fF, which its ICGx1 drives with a slew of over 200 ps, and an ICGx4
# still gave 84 ps at the slow corner. A clock buffer between each gate and its SRAM drives the
# pin instead, placed beside the gate.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set ram_clock [[$inst findITerm clk] getNet]
  foreach iterm [$ram_clock getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
  }
  insert_buffer -buffer_cell $sram_clock_buffer -net [$ram_clock getName] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name [$inst getName]_clock_buffer
}

# Free branches
# Registers that no gate drives are split by region, each region behind a buffer of its own.
# The trunk from the port to the gates and these buffers then drives no register, so the global
# router keeps it on the clock layers, while every net that reaches a register routes freely.
foreach {clock_port columns rows} $free_branch_regions {
  set groups {}
  foreach pin [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set column [expr {min($columns - 1, int(double($x - [$core xMin]) / [$core dx] * $columns))}]
    set row [expr {min($rows - 1, int(double($y - [$core yMin]) / [$core dy] * $rows))}]
    dict lappend groups ${column}_$row [list $pin $x $y]
  }
  dict for {region members} $groups {
    set pins [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] / $dbu}]
    set name ${clock_port}_free_$region
    insert_buffer -buffer_cell $free_branch_buffer -net $clock_port -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name $name
    puts "clock $clock_port: [llength $pins] ungated registers behind $name"
  }
}

# Core clock port buffer
# The driving cell that the SDC puts on each input slews at 94 ps into the wire to a tree root
# placed inside the core, so clk first drives one buffer at its pin. The ring clock gets its
# delay chain there instead.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$pin_box yMax] / $dbu + $clock_inset}]
insert_buffer -buffer_cell $clock_port_buffer -net clk -location [list $x $y] -buffer_name clk_port_buffer

detailed_placement

# Clock trees
# Clock wires are estimated on M5, where the trunk runs. The kit's default is a mean over
# layers with almost three times M5's resistance, which inflates the tree.
set_wire_rc -clock -layer M5
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
detailed_placement

# Ring clock insertion delay
# Shift mode clocks both trees from one tester source, and the crossings between them are timed
# for hold. The ring tree is far smaller than the core tree, so buffers at its root bring its
# mean arrival at the fast corner to the core tree's, within half a buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
set ring_pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2.0 / $dbu}]
set ring_y [expr {[$ring_pin yMin] / $dbu - $clock_inset}]
set delay_buffers 0
while {[set gap [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival ring_clk fast]}]] > 0} {
  if {$delay_buffers > 0 && $gap < $last_step / 2} break
  set before_step [mean_clock_arrival ring_clk fast]
  insert_buffer -buffer_cell $ring_delay_buffer -net ring_clk -location [list $ring_x $ring_y] \
    -buffer_name ring_clk_delay_$delay_buffers
  estimate_parasitics -placement
  set last_step [expr {[mean_clock_arrival ring_clk fast] - $before_step}]
  incr delay_buffers
  if {$delay_buffers > 20} { error "cts: ring_clk is still [format %.1f $gap] ps early after 20 buffers" }
}
puts [format "ring_clk: %d delay buffers, mean arrival %.1f ps against clk %.1f ps at the fast corner" \
  $delay_buffers [mean_clock_arrival ring_clk fast] [mean_clock_arrival clk fast]]
detailed_placement

# Port budgets and timing repair on the built tree
# The SDC is read again so that its port budgets count from the registers' mean arrival.
source flow/timing.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
check_vt_share $slvt_max_share
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -scenes slow -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -scenes fast -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/cts.odb
