# Threshold-voltage swaps on the extracted route, setup misses first and then hold misses; every
# swap keeps its footprint and pins, so no cell moves and no wire changes
# Usage: openroad -exit flow/r2/eco.tcl   (after flow/extract.tcl has written route.spef; writes swaps.odb)

source flow/r2/settings.tcl
source flow/util.tcl
set_thread_count $threads

read_slow_and_fast
read_db $flow_dir/route.odb
define_flow_scenes {slow fast} $flow_dir/route.spef
set ::clock_tree_built 1
source flow/timing.tcl
source $kit_dir/padding.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
set db [ord::get_db]

proc worst {kind} { sta::time_sta_ui [sta::worst_slack_cmd $kind] }
proc report_line {stage} {
  set line [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $stage \
    [worst max] [worst min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  puts $line
  puts $::report $line
}
set report [open $flow_dir/swaps.rpt w]
report_line routed
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Faster or slower twin of a cell, one threshold step
proc twin {inst direction} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt]} { return "NULL" }
  set order {R L SL}
  set step [expr {$direction eq "faster" ? 1 : -1}]
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "NULL" }
  return [$::db findMaster ${base}_ASAP7_75t_[lindex $order $index]]
}

# Cells that drive a path, as database objects, since a path goes stale at the first swap
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    lappend cells $inst
  }
  return $cells
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
  }
  return ""
}
proc pin_slack {pin kind} {
  set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {$value eq "" ? 1e30 : $value}]
}

# Clock buffers and gate that serve one capturing cell alone, from the cell up
proc clock_branch {inst} {
  set buffers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
  }
  while {[info exists net] && [llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]]} break
    lappend buffers $buffer
    set input [$buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} break
  }
  return $buffers
}

# Setup
# Each pass takes the worst path of every endpoint under the margin and swaps one cell of it to
# the next faster threshold, the first in path order where the endpoint gains, the design's worst
# setup does not fall, and the cell's own hold slack stays above the hold margin or where it was.
# On the second build, a swap that passed the endpoint's test left the session reading -1021 ps of
# setup that a fresh read of the database did not show.
set setup_swaps 0
for {set pass 0} {$pass < 40} {incr pass} {
  set work {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 500 -endpoint_path_count 1] {
    lappend work [list [get_property [get_property $path endpoint] full_name] [path_cells $path]]
  }
  if {![llength $work]} break
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    set end_pin [get_pins $endpoint]
    set before [pin_slack $end_pin max]
    if {$before >= $eco_setup_margin} continue
    foreach inst $cells {
      set faster [twin $inst faster]
      if {$faster eq "NULL"} continue
      set master [$inst getMaster]
      set pin [output_pin $inst]
      if {$pin eq ""} continue
      set hold_floor [expr {min([pin_slack $pin min], $eco_hold_margin)}]
      set worst_before [worst max]
      $inst swapMaster $faster
      if {[pin_slack $end_pin max] > $before + 0.1 && [pin_slack $pin min] >= $hold_floor &&
          [worst max] >= $worst_before - 0.5} {
        incr changed
        break
      }
      $inst swapMaster $master
    }
  }
  incr setup_swaps $changed
  if {!$changed} break
}
puts $report "eco: $setup_swaps cells to a faster threshold for setup"
report_line "after setup swaps"

# Hold
# A capturing cell's own clock branch goes to SLVT first, which brings its clock earlier; else one
# data cell of the path goes to the next slower threshold, where the endpoint gains and setup
# stays above its margin.
set setup_floor [expr {min([worst max], $eco_setup_margin)}]
set hold_swaps 0
for {set pass 0} {$pass < 40} {incr pass} {
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 500 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    lappend work [list [get_property $end_pin full_name] [clock_branch $capture] [path_cells $path]]
  }
  if {![llength $work]} break
  set changed 0
  foreach item $work {
    lassign $item endpoint branch cells
    set end_pin [get_pins $endpoint]
    set before [pin_slack $end_pin min]
    if {$before >= $eco_hold_margin} continue
    set done 0
    foreach inst $branch {
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
      if {[pin_slack $end_pin min] > $before + 0.1 && [worst max] >= $setup_floor} { set done 1; break }
      $inst swapMaster $master
    }
    if {!$done} {
      foreach inst $cells {
        set slower [twin $inst slower]
        if {$slower eq "NULL"} continue
        set master [$inst getMaster]
        $inst swapMaster $slower
        if {[pin_slack $end_pin min] > $before + 0.1 && [worst max] >= $setup_floor} { set done 1; break }
        $inst swapMaster $master
      }
    }
    incr changed $done
  }
  incr hold_swaps $changed
  if {!$changed} break
}
puts $report "eco: $hold_swaps cells swapped for hold"
report_line "after hold swaps"
close $report

set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_after > $electrical_before} { error "eco: the swaps added [expr {$electrical_after - $electrical_before}] slew or capacitance violations" }
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
check_vt_share $slvt_max_share
write_db $flow_dir/swaps.odb
