# Threshold-voltage recovery on the extracted route: logic cells with setup slack to spare go to
# a higher threshold voltage of the same footprint, so no wire changes
# Usage: RECOVER_START=file.odb RECOVER_SPEF=file.spef openroad -exit flow/r2/recover.tcl   (writes eco.odb)

source flow/r2/settings.tcl
source flow/util.tcl
set_thread_count $threads

read_slow_and_fast
read_db $::env(RECOVER_START)
define_flow_scenes {slow fast} $::env(RECOVER_SPEF)
set ::clock_tree_built 1
source flow/timing.tcl
source $kit_dir/padding.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "recover: start setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_before $hold_before $electrical_before]
check_vt_share $slvt_max_share

# Candidates
# Only data-path logic: registers keep LVT, whose clock-pin power is lower than RVT's, and the
# clock network, hold cells and spares stay as built.
proc twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} { return "NULL" }
  return [$::db findMaster ${base}_ASAP7_75t_$vt]
}
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
# Pin properties come in the SDC's units, ps
proc pin_slack {pins} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  if {[regexp {^(hold|spare_|clkbuf|clkload)} [$inst getName]]} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  set pins [output_pins $inst]
  if {![llength $pins]} continue
  lappend candidates [list $inst [pin_slack $pins]]
}
puts "recover: [llength $candidates] LVT and SLVT logic cells"

# Swaps
# Every candidate whose worst slack is above the recovery slack goes to RVT, and an SLVT cell
# with half that slack to LVT, all at once. Paths that then fall under the setup floor give their
# swapped cells back, a round at a time, as do cells whose output slews past the repair's margin.
# Cell-by-cell swaps with a timing update each took over 20 minutes without ending.
set floor [expr {min($setup_before, $recovery_setup_margin)}]
set slew_limit [expr {320.0 * (100 - $slew_margin) / 100}]
set swapped {}
set counts {}
foreach candidate $candidates {
  lassign $candidate inst slack
  set master [$inst getMaster]
  set from [expr {[string match *_SL [$master getName]] ? "SL" : "L"}]
  if {$slack >= $recovery_min_slack} {
    set vt R
  } elseif {$from eq "SL" && $slack >= $recovery_min_slack / 2.0} {
    set vt L
  } else {
    continue
  }
  set target [twin $master $vt]
  if {$target eq "NULL"} continue
  $inst swapMaster $target
  dict set swapped $inst [list $master "$from->$vt"]
}
puts "recover: [dict size $swapped] cells swapped"

proc give_back {inst} {
  if {![dict exists $::swapped $inst]} { return 0 }
  $inst swapMaster [lindex [dict get $::swapped $inst] 0]
  dict unset ::swapped $inst
  return 1
}
for {set round 1} {$round <= 30} {incr round} {
  set returned 0
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      incr returned [give_back [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    }
  }
  dict for {inst entry} $swapped {
    foreach pin [output_pins $inst] {
      if {[get_property $pin slew_max] > $slew_limit} { incr returned [give_back $inst]; break }
    }
  }
  puts [format "recover: round %d, %d cells given back, setup %.1f ps" $round $returned [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$returned} break
}
dict for {inst entry} $swapped { dict incr counts [lindex $entry 1] }
puts "recover: swaps $counts"

# Undo where the design as a whole lost its margins
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "recover: after the swaps setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_after $hold_after $electrical_after]
if {$setup_after < $floor || $hold_after < $hold_before || $electrical_after > $electrical_before} {
  dict for {inst entry} $swapped { $inst swapMaster [lindex $entry 0] }
  puts "recover: all swaps undone"
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
check_vt_share $slvt_max_share
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
