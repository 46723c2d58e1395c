# ECO round on the routed database: repair on extracted parasitics, then incremental routing
# Usage: openroad -exit flow/eco.tcl   (after flow/extract.tcl has written route.spef)

source flow/settings.tcl
source flow/util.tcl
set_thread_count $threads

read_slow_and_fast
read_db $flow_dir/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
source $kit_dir/padding.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
read_spef -corner slow $flow_dir/route.spef
read_spef -corner fast $flow_dir/route.spef
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Violations on the routed layout
# A database from an earlier round must not stand in for this one, so it goes first.
file delete -force $flow_dir/eco.odb
set report [open $flow_dir/eco.rpt w]
proc violations {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set line [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $stage $setup $hold $electrical]
  puts $line
  puts $::report $line
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
if {![violations routed]} {
  puts $report "eco: nothing to repair, final takes route.odb"
  close $report
  exit
}

# Repair
# Cells are not locked for legalisation. With every unchanged cell locked, the router found no
# access point for the scan input of two flops beside new cells (DRT-1231).
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Wires of every net whose pins were added, resized or moved
# The router recomputes every pin's access, and a pin beside a new or resized cell may lose the
# access point that its old wire ends on (DRT-1231), so the nets of cells that share a row with
# a changed cell and lie within a micron of it are rewired too.
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] &&
      [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  lappend changed $inst
}
set rows {}
foreach inst [$block getInsts] { dict lappend rows [[$inst getBBox] yMin] $inst }
set reach [expr {round($dbu)}]
set rewired {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach neighbour [dict get $rows [$box yMin]] {
    set other [$neighbour getBBox]
    if {[$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax]} continue
    dict set rewired $neighbour 1
  }
}
set touched {}
foreach inst [dict keys $rewired] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "eco: [llength $changed] cells added or changed, [dict size $touched] nets rewired"
global_route -end_incremental -congestion_report_file $flow_dir/congestion_eco.rpt

# Incremental route, fill, supplies
# Should a pin still lose its access, every wire is removed and the nets are routed again on
# their guides.
if {[catch {detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1} message]} {
  puts $report "eco: detailed route stopped ($message), routing every net again on its guides"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
}
if {![design_is_routed]} { error "eco: unrouted nets remain" }
filler_placement $filler_cells
check_placement -verbose
global_connect
violations repaired
close $report

write_db $flow_dir/eco.odb
