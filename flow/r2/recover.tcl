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
proc pin_slack {pins} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return [sta::time_sta_ui $slack]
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
# Each cell goes to RVT, or an SLVT cell to LVT, where its worst slack afterwards is still above
# the recovery slack and its output slews inside the repair's margin. The slack is read again
# before each swap, since earlier swaps on the same paths have used some of it.
set slew_limit [expr {320.0 * (100 - $slew_margin) / 100}]
set swapped {}
set counts {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set inst [lindex $candidate 0]
  set master [$inst getMaster]
  set pins [output_pins $inst]
  if {[pin_slack $pins] < $recovery_min_slack} continue
  set from [expr {[string match *_SL [$master getName]] ? "SL" : "L"}]
  foreach vt [expr {$from eq "SL" ? {R L} : {R}}] {
    set target [twin $master $vt]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    set slew 0
    foreach pin $pins { set slew [expr {max($slew, [sta::time_sta_ui [get_property $pin slew_max]])}] }
    if {[pin_slack $pins] >= $recovery_min_slack - $recovery_setup_margin && $slew <= $slew_limit} {
      lappend swapped [list $inst $master]
      dict incr counts "$from->$vt"
      break
    }
    $inst swapMaster $master
  }
}
puts "recover: swaps $counts"

# Undo where the design as a whole lost its margins
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "recover: after the swaps setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_after $hold_after $electrical_after]
if {$setup_after < min($setup_before, $recovery_setup_margin) || $hold_after < $hold_before ||
    $electrical_after > $electrical_before} {
  foreach entry [lreverse $swapped] {
    lassign $entry inst master
    $inst swapMaster $master
  }
  puts "recover: all swaps undone"
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
check_vt_share $slvt_max_share
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
