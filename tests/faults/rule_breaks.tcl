# Deliberate test faults: one break of each manufacturability rule, written back into the database, for the rule reports to catch
# Usage: openroad -exit tests/faults/rule_breaks.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc add_path {net layer x0 y0 x1 y1} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# A 2 um M7 wire on the reserved track nearest the core's centre
set group [expr {3 * round($m7_track_pitch * $dbu)}]
set offset [expr {round($m7_track_offset * $dbu)}]
set track_x [expr {$offset + (($centre_x - $offset) / $group) * $group}]
add_path [odb::dbNet_create $block rule_breaks_m7] M7 $track_x $centre_y $track_x [expr {$centre_y + 2 * $dbu}]
puts "rule_breaks: M7 wire at x [expr {double($track_x) / $dbu}] um"

# A 5 um M3 wire on the first clock port's net, far from its pins
set clock_net [[$block findBTerm [dict get [lindex [dict get $design clocks] 0] port]] getNet]
set y [expr {$centre_y + 3 * $dbu}]
add_path $clock_net M3 $centre_x $y [expr {$centre_x + 5 * $dbu}] $y
puts "rule_breaks: M3 wire on [$clock_net getName]"

# The first flop moved sideways until it abuts its nearest neighbour in the row
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} break
}
set box [$inst getBBox]
set shift ""
foreach other [$block getInsts] {
  set other_box [$other getBBox]
  if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER" || [$other_box yMin] != [$box yMin]} continue
  if {[$other_box xMin] >= [$box xMax]} {
    set gap [expr {[$other_box xMin] - [$box xMax]}]
  } elseif {[$other_box xMax] <= [$box xMin]} {
    set gap [expr {[$other_box xMax] - [$box xMin]}]
  } else {
    continue
  }
  if {$shift eq "" || abs($gap) < abs($shift)} { set shift $gap }
}
if {$shift eq ""} { error "rule_breaks: [$inst getName] has no neighbour in its row" }
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $shift}] $y
puts "rule_breaks: [$inst getName] moved [expr {double($shift) / $dbu}] um against its neighbour"

write_db $database
