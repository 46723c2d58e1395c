# Hold branches of metal-only ECO 1: a branch of wire on the data nets into the ring node's
# handshake synchronizers
# Usage: ECO_START=in.odb ECO_RESULT=out.odb [ECO_BLOCKS_FILE=file] BUILD_DIR=build/eco1
#        openroad -exit eco/hold_branch.tcl
#
# The rerouted trunk brings the core clock about 2 ps earlier to the registers that launch the
# commit and status handshakes into the ring clock's domain, and the ring clock about 1 ps later
# to the synchronizers that take them. Timed in shift, where both clocks come from one tester
# source, the commit acknowledge then met hold by less than a picosecond, and missed it on one
# layout. A metal-only ECO adds no cell, so each of these nets gets a branch of wire that ends
# open, about 14 um long, whose capacitance slows the gate that drives it (8.5 um gave 2.7 ps at
# FF on the commit acknowledge). Neither net is timed in func, where the clocks are asynchronous,
# and shift's setup has over 400 ps to spare on them. The router draws the
# branch: it routes the net to a temporary port pin on a free M3 track, and once the route is clean
# the port goes and a wire of the pin's shape takes its place, so the metal stays as the router
# checked it.

source flow/settings.tcl
set_thread_count $threads

set start $::env(ECO_START)
set result $::env(ECO_RESULT)
file delete -force $result
read_db $start
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source eco/held_nets.tcl
set report [open [file rootname $result].rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}
note "branch: from $start"

set endpoints {
  u_ring_node.u_sync_commit_acknowledge.meta_reg/D
  u_ring_node.u_sync_status_request.meta_reg/D
}
set branch [expr {round(14.0 * $dbu)}]
set m3 [$tech findLayer M3]
set m3_width [$m3 getWidth]
set pin_length [expr {round(0.2 * $dbu)}]
# A pin's spot is free when no M3 shape lies on its track within 0.12 um along it; a wire on the
# next track, 0.036 um away, keeps the layer's spacing
set clear_across [expr {round(0.015 * $dbu)}]
set clear_along [expr {round(0.12 * $dbu)}]

proc wire_length {net} {
  set length 0
  if {[$net getWire] eq "NULL"} { return 0 }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "rect"} continue
    lassign $shape - - x_min y_min x_max y_max
    incr length [expr {max($x_max - $x_min, $y_max - $y_min)}]
  }
  return $length
}

# Nets and their drivers
set nets {}
foreach endpoint $endpoints {
  if {![regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name]} { error "branch: bad pin name $endpoint" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "branch: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "branch: $endpoint has no net" }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} { set driver $other }
  }
  if {$driver eq ""} { error "branch: the net of $endpoint has no driver" }
  dict set nets $net $driver
}

# M3 shapes near the drivers: wires, special wires, obstructions and cells with M3 inside
set window [expr {$branch + round(3 * $dbu)}]
set near {}
dict for {net driver} $nets {
  set box [$driver getBBox]
  lappend near [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
proc in_window {x_min y_min x_max y_max} {
  foreach window $::near {
    lassign $window wx0 wy0 wx1 wy1
    if {$x_max >= $wx0 && $x_min <= $wx1 && $y_max >= $wy0 && $y_min <= $wy1} { return 1 }
  }
  return 0
}
set taken {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape - layer x_min y_min x_max y_max
        if {$layer eq $m3 && [in_window $x_min $y_min $x_max $y_max]} { lappend taken [list $x_min $y_min $x_max $y_max] }
      } else {
        lassign $shape - via x y x_min y_min x_max y_max
        # A via from or to M3 leaves metal on it
        if {($m3 eq [$via getBottomLayer] || $m3 eq [$via getTopLayer]) && [in_window $x_min $y_min $x_max $y_max]} {
          lappend taken [list $x_min $y_min $x_max $y_max]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set on_m3 [expr {$m3 eq [$via getBottomLayer] || $m3 eq [$via getTopLayer]}]
      } else {
        set on_m3 [expr {[$sbox getTechLayer] eq $m3}]
      }
      if {$on_m3} {
        if {[in_window [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend taken [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m3 && [in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
note "branch: [llength $taken] M3 shapes near the drivers"

proc spot_free {x y0 y1} {
  set x0 [expr {$x - $::m3_width / 2 - $::clear_across}]
  set x1 [expr {$x + $::m3_width / 2 + $::clear_across}]
  set y0 [expr {$y0 - $::clear_along}]
  set y1 [expr {$y1 + $::clear_along}]
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { return 0 }
  }
  return 1
}

# A spot on an M3 track about the branch's length from each driver, tried east and west along
# the driver's row, then in the rows above and below
set m3_tracks [$block findTrackGrid $m3]
set track_xs [$m3_tracks getGridX]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set bterms {}
set index 0
dict for {net driver} $nets {
  set box [$driver getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set spot ""
  foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
    set dy [expr {$rows * $row_height}]
    foreach direction {1 -1} {
      for {set step 0} {$step < 40 && $spot eq ""} {incr step} {
        set target [expr {$cx + $direction * ($branch + $step * 2 * $m3_width)}]
        set track [lindex $track_xs [lsearch -integer -sorted -bisect $track_xs $target]]
        set y0 [expr {$cy + $dy - $pin_length / 2}]
        set y1 [expr {$y0 + $pin_length}]
        if {[spot_free $track $y0 $y1]} { set spot [list $track $y0 $y1] }
      }
      if {$spot ne ""} break
    }
    if {$spot ne ""} break
  }
  if {$spot eq ""} { error "branch: no free M3 spot near [[$driver getInst] getName]" }
  lassign $spot x y0 y1
  set bterm [odb::dbBTerm_create $net eco_hold_branch_$index]
  $bterm setIoType OUTPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m3 [expr {$x - $m3_width / 2}] $y0 [expr {$x + $m3_width / 2}] $y1
  $bpin setPlacementStatus FIRM
  lappend bterms [list $net $bterm $x $y0 $y1 [wire_length $net]]
  note "branch: [$net getName] from [[$driver getInst] getName]/[[$driver getMTerm] getName] to a pin at ([expr {double($x) / $dbu}] [expr {double($y0) / $dbu}]) on M3"
  incr index

  # Guides over every routing cell between the net's pins and the new one, on M2 to M4
  set x_min [expr {min($x, [[$net getTermBBox] xMin])}]
  set y_min [expr {min($y0, [[$net getTermBBox] yMin])}]
  set x_max [expr {max($x, [[$net getTermBBox] xMax])}]
  set y_max [expr {max($y1, [[$net getTermBBox] yMax])}]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set ix0 [expr {max([lsearch -integer -sorted -bisect $grid_x $x_min] - 1, 0)}]
  set iy0 [expr {max([lsearch -integer -sorted -bisect $grid_y $y_min] - 1, 0)}]
  set ix1 [expr {min([lsearch -integer -sorted -bisect $grid_x $x_max] + 2, [llength $grid_x] - 1)}]
  set iy1 [expr {min([lsearch -integer -sorted -bisect $grid_y $y_max] + 2, [llength $grid_y] - 1)}]
  set rect [odb::new_Rect [lindex $grid_x $ix0] [lindex $grid_y $iy0] [lindex $grid_x $ix1] [lindex $grid_y $iy1]]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach level {2 3 4} {
    set layer [$tech findRoutingLayer $level]
    set via_layer [$tech findRoutingLayer [expr {min($level + 1, 4)}]]
    set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
    $guide setIsConnectedToTerm 1
  }
  odb::dbWire_destroy [$net getWire]
}

# Route the branched nets with every other net held
set routed {}
dict for {net -} $nets { dict set routed $net 1 }
set held [hold_nets $routed]
note "branch: [dict size $routed] nets routed, [llength $held] held as they are"

# The router does not hold the held nets' shapes to every rule, so the router's check of the
# whole layout follows each run, and a marker that it finds is blocked in the next run: an
# obstruction over its box, widened by 0.036 um, on its layer (ECO_BLOCKS_FILE, lines as
# eco/drc_markers.tcl writes them)
set marker_blocks {}
if {[info exists ::env(ECO_BLOCKS_FILE)] && [file exists $::env(ECO_BLOCKS_FILE)]} {
  set widen [expr {round(0.036 * $dbu)}]
  set blocks_fd [open $::env(ECO_BLOCKS_FILE)]
  foreach line [split [read $blocks_fd] "\n"] {
    if {$line eq ""} continue
    lassign [regexp -all -inline {\S+} [lindex [split $line "|"] 1]] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "branch: no layer in marker line $line" }
    lappend marker_blocks [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu) - $widen}] [expr {round($y0 * $dbu) - $widen}] \
      [expr {round($x1 * $dbu) + $widen}] [expr {round($y1 * $dbu) + $widen}]]
  }
  close $blocks_fd
}
note "branch: [llength $marker_blocks] markers of earlier runs blocked"
set_routing_layers -signal M2-M4
detailed_route -output_drc [file rootname $result]_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
foreach blockage $marker_blocks { odb::dbObstruction_destroy $blockage }
note "branch: route with $violations routing violations"
source $kit_dir/routing_layers.tcl
set changed [restore_nets $held]
note "branch: $changed held nets changed"

# Ports off, a wire of each pin's shape in their place
foreach entry $bterms {
  lassign $entry net bterm x y0 y1 before
  if {[$net getWire] eq "NULL"} { error "branch: [$net getName] was not routed" }
  odb::dbBTerm_destroy $bterm
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $m3 ROUTED
  $encoder addPoint $x [expr {$y0 + $m3_width / 2}]
  $encoder addPoint $x [expr {$y1 - $m3_width / 2}]
  $encoder end
  note "branch: [$net getName] wire [format %.2f [expr {double($before) / $dbu}]] um before, [format %.2f [expr {double([wire_length $net]) / $dbu}]] um after"
}
if {$changed || $violations || ![design_is_routed -verbose]} { error "branch: the route left violations, unrouted nets or changed held nets" }

close $report
write_db $result
write_def [file rootname $result].def
write_verilog -remove_cells $physical_cells [file rootname $result].v
