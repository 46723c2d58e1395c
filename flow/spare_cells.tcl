# Spare cells for metal-only ECOs, sourced by the placement stage after scan stitching and tie
# repair, before the port buffers and electrical repair

# Cluster contents
# A settings file sourced ahead of this one may set any of these, and its value then stands.
# RVT, as most of the block: a spare idles for the life of the part, and RVT leaks less than LVT.
if {![info exists spare_prefix]} { set spare_prefix spare }
if {![info exists spare_share]} { set spare_share 0.01 }
if {![info exists spare_clock]} { set spare_clock clk }
if {![info exists spare_masters]} {
  set spare_masters {
    buf   BUFx2_ASAP7_75t_R
    inv   INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    delay HB1xp67_ASAP7_75t_R
    flop  DFFHQNx1_ASAP7_75t_R
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cluster count
# Buffers are left out of the logic cells, as sign-off counts them.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(BUF|HB)} [$master getName]]} { incr logic_cells }
}
set cluster_count [expr {max(1, round($spare_share * $logic_cells / [dict size $spare_masters]))}]

# Cluster footprint: the cells side by side with the tie in the middle, a free site on each side
# of the flop for its padding
set kinds [dict keys $spare_masters]
set middle [expr {[llength $kinds] / 2}]
set order [concat [lrange $kinds 0 [expr {$middle - 1}]] tie [lrange $kinds $middle end]]
set cluster_width 0
foreach kind $order {
  set name [expr {$kind eq "tie" ? [lindex $tie_lo 0] : [dict get $spare_masters $kind]}]
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  incr cluster_width [$master getWidth]
  if {[$master isSequential]} { incr cluster_width [expr {2 * $site_width}] }
}

# SRAMs and their halos, widened by half a cluster
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo - $cluster_width / 2}] [expr {[$box yMin] - $halo - $row_height}] \
    [expr {[$box xMax] + $halo + $cluster_width / 2}] [expr {[$box yMax] + $halo + $row_height}]]
}
proc spare_point_free {x y} {
  foreach box $::keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} { return 0 }
  }
  return 1
}

# Grid
# One pitch in x and y, centred on the core. Points in an SRAM's keepout are dropped, so the
# pitch is scanned down from the whole core's in steps of 1% and the one whose clear points come
# nearest the cluster count is kept.
proc spare_grid {pitch} {
  set core $::core
  set columns [expr {int([$core dx] / $pitch)}]
  set rows [expr {int([$core dy] / $pitch)}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x_start + $column * $pitch)}]
      set y [expr {round($y_start + $row * $pitch)}]
      if {[spare_point_free $x $y]} { lappend points [list $x $y] }
    }
  }
  return $points
}
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $cluster_count)}]
set best_pitch $pitch
set best_miss $cluster_count
for {set step 0} {$step < 100} {incr step} {
  set miss [expr {abs([llength [spare_grid $pitch]] - $cluster_count)}]
  if {$miss < $best_miss} {
    set best_pitch $pitch
    set best_miss $miss
  }
  set pitch [expr {0.99 * $pitch}]
}
set pitch $best_pitch
set points [spare_grid $pitch]
if {[llength $points] == 0} { error "spares: no grid point clear of the SRAMs" }
puts [format "spares: %d logic cells, %d clusters of %d cells on a %.2f um grid" \
  $logic_cells [llength $points] [llength $order] [expr {$pitch / [$block getDbUnitsPerMicron]}]]

# Row under a point, for its orientation
proc spare_row {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  return ""
}

# Clusters
# Inputs go to the cluster's tie-low net, the flop's clock to the core clock before the tree is
# built, so that the tree gives it a leaf; outputs stay open.
set clock_net [[$block findBTerm $spare_clock] getNet]
set cluster 0
set spares {}
foreach point $points {
  lassign $point x y
  set row [spare_row $x $y]
  if {$row eq ""} { error "spares: no row at ($x, $y)" }
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + ($x - $cluster_width / 2 - [$row_box xMin]) / $site_width * $site_width}]
  set x [expr {max($x, [$row_box xMin])}]
  set name ${spare_prefix}_$cluster

  set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_lo 0]] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm [lindex $tie_lo 1]] connect $low
  foreach kind $order {
    if {$kind eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_masters $kind]] ${name}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
    }
    set padding [expr {[[$inst getMaster] isSequential] ? $site_width : 0}]
    incr x $padding
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + $padding}]
    lappend spares $inst
  }
  incr cluster
}
global_connect

# Protection from repair
# eliminate_dead_logic removes every cell that drives nothing, so every spare but the flop is
# dont_touch, and the resizer can then neither resize them nor swap the HB1xp67, which the flow's
# dont_use list bars, for another cell. The flop stays free: the clock stage moves its clock pin
# to a branch buffer and then to a leaf, and on a dont_touch flop the branch insert_buffer stops
# (RSZ-3006), as does the tree builder (ODB-0370). No later stage may run eliminate_dead_logic.
set area 0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isSequential]} { $inst setDoNotTouch 1 }
}
puts [format "spares: %d cells, %.1f um2" [llength $spares] [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]
