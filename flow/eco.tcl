# ECO rounds on the routed database: repair on extracted parasitics, then incremental routing
# Usage: ECO_ROUND=1|2 openroad -exit flow/eco.tcl   (after flow/extract.tcl has written the SPEF
#        of route.odb for round 1, of eco1.odb for round 2)
# Round 1 writes eco1.odb and eco1.rpt, round 2 eco2.odb and eco2.rpt. A round that finds nothing
# to repair writes its input unchanged.

source flow/settings.tcl
source flow/util.tcl
set_thread_count $threads

# Round 1 starts from the routed database. Round 2 starts from the result of round 1, extracted
# afresh, because round 1 times its own new cells on estimated wires, and sign-off read 8.6 ps
# less hold at FF than round 1 had left. Round 2 repairs hold to a margin that covers that.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set source route
  set hold_margin_now $eco_hold_margin
} else {
  set source eco1
  set hold_margin_now $eco_final_hold_margin
  # The 10 ps margin covers the estimated wires of cells that round 1 added. Where round 1 only
  # swapped threshold voltages, its parasitics are exact and round 1's margin stands.
  set round1_report [open $flow_dir/eco1.rpt]
  if {![regexp {cells added or changed} [read $round1_report]]} { set hold_margin_now $eco_hold_margin }
  close $round1_report
}
set result eco$round
# The SDC is read after the parasitics, as sign-off reads it, since its port budgets count from
# the registers' mean clock arrival on the parasitics at hand.
read_slow_and_fast
read_db $flow_dir/$source.odb
define_flow_scenes {slow fast} $flow_dir/$source.spef
set ::clock_tree_built 1
source flow/timing.tcl
source $kit_dir/padding.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Violations on the routed layout
file delete -force $flow_dir/$result.odb
set report [open $flow_dir/$result.rpt w]
proc violations {stage hold_margin} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set line [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $stage $setup $hold $electrical]
  puts $line
  puts $::report $line
  return [expr {$setup < 0 || $hold < $hold_margin || $electrical > 0}]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
if {![violations [expr {$round == 1 ? "routed" : "round 1"}] [expr {$round == 1 ? 0 : $hold_margin_now}]]} {
  puts $report "eco: nothing to repair in round $round, $result.odb is $source.odb"
  close $report
  write_db $flow_dir/$result.odb
  exit
}

# Hold by threshold voltage
# A hold miss of a few picoseconds is mended first by threshold-voltage swaps, which keep every
# footprint, pin and wire, so nothing is routed again: LVT and SLVT cells on the data path become
# RVT, and the buffers and the gate of a clock branch that serves the capturing cell alone (an
# SRAM's clock buffer, its gate's delay buffers and the gate) become SLVT. Buffers and the incremental route are left
# for what the swaps cannot reach: on release-1, ten hold buffers sent the router into 1,400
# violations and three stops on pins without access points (DRT-1231).
proc vt_twin {master from to} {
  if {![regexp "^(.*)_ASAP7_75t_($from)\$" [$master getName] -> base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
proc clock_branch {inst} {
  set buffers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
  }
  while {[info exists net] && [llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]]} break
    lappend buffers $buffer
    set net [[$buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} break
  }
  return $buffers
}
proc try_swap {inst twin} {
  set master [$inst getMaster]
  set hold [sta::worst_slack_cmd min]
  $inst swapMaster $twin
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::eco_setup_margin || [sta::worst_slack_cmd min] < $hold} {
    $inst swapMaster $master
    return 0
  }
  return 1
}
set swaps 0
set swapped {}
for {set pass 0} {$pass < 40} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin_now]
  if {![llength $ends]} break
  # Path objects go stale at the first swap, so each path's cells are taken as database instances
  # first. A name would not do: findInst misses the escaped brackets of bus registers.
  set candidates {}
  foreach end $ends {
    set insts {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]] }
    }
    set endpoint [sta::sta_to_db_inst [get_cells -of_objects [get_property [lindex [get_property $end points] end] pin]]]
    lappend candidates [list $endpoint $insts]
  }
  set changed 0
  foreach candidate $candidates {
    lassign $candidate endpoint insts
    set done 0
    foreach buffer [clock_branch $endpoint] {
      if {[dict exists $swapped $buffer] || [set twin [vt_twin [$buffer getMaster] L|R SL]] eq ""} continue
      if {[try_swap $buffer $twin]} { dict set swapped $buffer 1; set done 1; break }
    }
    if {!$done} {
      foreach inst $insts {
        if {$inst eq "NULL" || [dict exists $swapped $inst] || [[$inst getMaster] isSequential]} continue
        if {[set twin [vt_twin [$inst getMaster] L|SL R]] eq ""} continue
        if {[try_swap $inst $twin]} { dict set swapped $inst 1; set done 1; break }
      }
    }
    incr changed $done
  }
  incr swaps $changed
  if {!$changed} break
}
puts $report "eco: $swaps cells swapped for hold"
if {$swaps && ![violations "after the swaps" $hold_margin_now]} {
  close $report
  write_db $flow_dir/$result.odb
  exit
}

# Rounds that route nothing
# Each incremental route of release-1 took 15 to 30 minutes and stopped on new flop pins without
# access points (DRT-1231): three times in the first run, and on the same pins in the same order
# in the second until it was stopped. So by default a round keeps to the swaps and reports what
# they leave short of its margin, and sign-off judges the result. ECO_ROUTE=1 lets round 1 add
# buffers and route incrementally.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 0}]
if {$round == 2 || !$eco_route} {
  violations "round $round, swaps only" 0
  close $report
  write_db $flow_dir/$result.odb
  exit
}

# Repair
# Only the clock tree's buffers and gates are locked for legalisation. Moved, they rewired the
# tree's root nets, whose double spacing against the rails the router then could not meet (200
# violations). With every unchanged cell locked, it found no access point for the scan input of
# flops beside new cells (DRT-1231).
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set rewired_nets {}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin_now -max_buffer_percent $hold_buffer_percent
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(BUF|CKINV|ICG)} [[$inst getMaster] getName]]} continue
  if {![dict exists $before $inst] || [lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net whose pins were added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] &&
      [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  lappend changed $inst
}
set touched $rewired_nets
foreach inst $changed {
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

# Incremental route
# The router can stop on a pin without an access point whose net kept its old wire (DRT-1231).
# Those nets lose their wires as well, and the route runs again, at most six times. On release-1
# the third attempt still stopped on a new pin.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 6 || ![llength $pins]} { error "eco: detailed route stopped: $message" }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $report "eco: no access point at $pin, [$net getName] rewired"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
if {![design_is_routed -verbose] || [detailed_route_num_drvs] > 0} { error "eco: [detailed_route_num_drvs] routing violations or unrouted nets" }
filler_placement $filler_cells
check_placement -verbose
global_connect
violations [expr {$round == 1 ? "repaired" : "round 2"}] 0
close $report

write_db $flow_dir/$result.odb
