# ECO rounds on the routed database: repair on extracted parasitics, then incremental routing
# Usage: ECO_ROUND=1|2 openroad -exit flow/eco.tcl   (after flow/extract.tcl has written the SPEF
#        of route.odb for round 1, of eco.odb for round 2)

source flow/settings.tcl
source flow/util.tcl
set_thread_count $threads

# Round 1 starts from the routed database and also edits the clock tree. Round 2 starts from the
# result of round 1, extracted afresh, because round 1 timed its own new cells on estimated wires
# and sign-off then read 8.6 ps less hold at FF than round 1 had left. Round 2 repairs hold to a
# margin that covers that difference.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set source route
  set hold_margin_now $eco_hold_margin
} else {
  set source eco
  set hold_margin_now 10
}
read_slow_and_fast
read_db $flow_dir/$source.odb
set ::clock_tree_built 1
source flow/timing.tcl
source $kit_dir/padding.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
read_spef -corner slow $flow_dir/$source.spef
read_spef -corner fast $flow_dir/$source.spef
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Violations on the routed layout
# A database from an earlier run must not stand in for this one, so round 1 removes it first.
if {$round == 1} {
  file delete -force $flow_dir/eco.odb
  set report [open $flow_dir/eco.rpt w]
} else {
  set report [open $flow_dir/eco.rpt a]
}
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
  puts $report "eco: nothing to repair in round $round, final takes $source.odb"
  close $report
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
if {$round == 1} {
  # Useful skew
  # The correlation array's two phase selects sit on a free branch whose leaves arrive about 100 ps
  # after the accumulator gates' trees at the slow corner, and their fan-out to every lane takes five
  # buffer levels. Their clock pins move two levels up that branch, ahead of the branch's own tree.
  set early_registers {u_corr_array.select_zero_reg u_corr_array.select_one_reg}
  foreach name $early_registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set net [$clock_pin getNet]
    dict set rewired_nets $net 1
    for {set level 0} {$level < 2} {incr level} {
      foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
    $clock_pin disconnect
    $clock_pin connect $net
    dict set rewired_nets $net 1
    puts $report "eco: $name clocked from [$net getName]"
  }

  # Distant clock sinks
  # The scan lockup latch is clocked from the tree of the flop ahead of it in its chain, but sits
  # where the chain turns to the ring domain, about 80 um from that tree's nearest buffer, and its
  # clock pin slewed at 67 ps at the typical corner. A sink that far from its driver gets a clock
  # buffer halfway.
  set clock_sink_reach 75.0
  set clock_sink_buffer BUFx4_ASAP7_75t_L
  set reach [expr {round($clock_sink_reach * $dbu)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      set name [[$iterm getInst] getName]
      set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell $clock_sink_buffer -net [$net getName] \
        -load_pins [list $name/[[$iterm getMTerm] getName]] -location $location -buffer_name ${name}_clock_buffer
      set new_net [$iterm getNet]
      $new_net setSigType CLOCK
      dict set rewired_nets $net 1
      dict set rewired_nets $new_net 1
      puts $report "eco: clock buffer halfway to $name on [$net getName]"
    }
  }
}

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
# Those nets lose their wires as well, and the route runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![llength $pins]} { error "eco: detailed route stopped: $message" }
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

write_db $flow_dir/eco.odb
