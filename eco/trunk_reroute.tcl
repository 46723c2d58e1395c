# One route pass of metal-only ECO 1: the clock trunk of the flow's final layout rerouted on M5
# and M6
# Usage: ECO_START=start.odb ECO_RESULT=pass.odb ECO_REACH=0.35|0.42|none ECO_GROUP=1..n
#        [ECO_NETS_FILE=file ECO_PERSIST_FILE=file] BUILD_DIR=build/eco1
#        openroad -exit eco/trunk_reroute.tcl
#        (eco/trunk_eco.sh runs the groups and passes; ECO_NETS_FILE names more nets to route with
#        the first group)

source flow/settings.tcl
set_thread_count $threads

set start $::env(ECO_START)
set result $::env(ECO_RESULT)
set reach_um $::env(ECO_REACH)
file mkdir $flow_dir
file delete -force $result
read_db $start
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open [file rootname $result].rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}
note "trunk: from $start"
source eco/held_nets.tcl

# Spare cells are dont_touch, and a held net's pins are disconnected for the route, which such a
# cell refuses (ODB-0370). The flag is lifted for the run and set again before the write.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}

# Trunk nets
# As the trunk rule defines them: from each clock port through buffers to the nets that end at a
# clock gate's CLK.
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
}
proc feeds_gate {net} {
  if {[dict exists $::walked $net]} { return [dict get $::walked $net] }
  dict set ::walked $net 0
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set found 1
    } elseif {[is_buffer $master]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [feeds_gate [$out getNet]]} { set found 1 }
      }
    }
  }
  dict set ::walked $net $found
  if {$found} { lappend ::trunk $net }
  return $found
}
set walked {}
set trunk {}
foreach clock [dict get $design clocks] {
  feeds_gate [[$block findBTerm [dict get $clock port]] getNet]
}
if {![llength $trunk]} { error "trunk: no trunk net found" }
note "trunk: [llength $trunk] trunk nets"

# Groups
# A wire below M5 that starts at its own pin can run on into the window of another trunk net's
# pin close by, such as a buffer's input beside its output, and so end beyond the rule's reach
# of its own pins. So trunk nets whose pins' windows could meet (pins less than 0.9 um apart,
# twice the widest window of 0.42 um and a blocked strip between them) are routed in different
# groups, one group a run, each with windows at its own pins only. A group
# routed in an earlier run is held like every other net; the nets of later groups have no wire
# and no connection meanwhile. Groups are colored greedily in the order of the nets' names.
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] } }
  return $boxes
}
proc box_gap {a b} {
  return [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
}
set group_gap [expr {round(0.9 * [$block getDbUnitsPerMicron])}]
set by_name {}
foreach net $trunk { dict set by_name [$net getName] $net }
set group_of {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  set net [dict get $by_name $name]
  set taken {}
  dict for {other other_group} $group_of {
    set near 0
    foreach a [pin_boxes $net] {
      foreach b [pin_boxes $other] {
        if {[box_gap $a $b] < $group_gap} { set near 1; break }
      }
      if {$near} break
    }
    if {$near} { dict set taken $other_group 1 }
  }
  set group 1
  while {[dict exists $taken $group]} { incr group }
  dict set group_of $net $group
}
set group_count [tcl::mathfunc::max {*}[dict values $group_of]]
set group [expr {[info exists ::env(ECO_GROUP)] ? $::env(ECO_GROUP) : 1}]
if {$group < 1 || $group > $group_count} { error "trunk: no group $group of $group_count" }
set group_nets {}
set later_nets {}
dict for {net net_group} $group_of {
  if {$net_group == $group} { lappend group_nets $net }
  if {$net_group > $group} { lappend later_nets $net }
}
note "trunk: group $group of $group_count, [llength $group_nets] nets"

# Routing cells
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc cell_index {origins value} {
  set index [expr {[lsearch -integer -sorted -bisect $origins $value]}]
  return [expr {max($index, 0)}]
}
proc cell_box {ix iy} {
  set x_max [expr {$ix + 1 < [llength $::grid_x] ? [lindex $::grid_x [expr {$ix + 1}]] : [[$::block getDieArea] xMax]}]
  set y_max [expr {$iy + 1 < [llength $::grid_y] ? [lindex $::grid_y [expr {$iy + 1}]] : [[$::block getDieArea] yMax]}]
  return [list [lindex $::grid_x $ix] [lindex $::grid_y $iy] $x_max $y_max]
}
proc cells_of {x_min y_min x_max y_max} {
  set cells {}
  for {set ix [cell_index $::grid_x $x_min]} {$ix <= [cell_index $::grid_x [expr {$x_max - 1}]]} {incr ix} {
    for {set iy [cell_index $::grid_y $y_min]} {$iy <= [cell_index $::grid_y [expr {$y_max - 1}]]} {incr iy} {
      lappend cells [list $ix $iy]
    }
  }
  return $cells
}

# Guides
# The global router gives the clock layers only to clock nets none of whose loads is a register
# clock pin, and a gate's CLK is one, so the nets that end at gates ran partly on M2 to M4. Their
# guides are rebuilt. A lower layer stays only in a routing cell that holds one of the net's pins.
# Every other cell of the route gets both clock layers, so that a change of track on M5 can jog on
# M6 and the reverse, and so do the cells on each side of it, so that the router finds free tracks
# beside the old route. Each cell gets every layer between its lowest and highest guide, for the
# via stacks.
set clock_bottom 5
set clock_top 6
proc layer_at {level} { return [$::tech findRoutingLayer $level] }
proc upright {level} { return [expr {[[layer_at $level] getDirection] eq "VERTICAL"}] }
set path_cells {}
set pin_cells {}
set fence_cells {}
foreach net $group_nets {
  set own_pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach cell [cells_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dict set own_pins $cell 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    foreach cell [cells_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dict set own_pins $cell 1 }
  }
  set layers {}
  set term_layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    foreach cell [cells_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {[dict exists $own_pins $cell]} {
        dict lappend layers $cell $level
        if {[$guide isConnectedToTerm]} { dict set term_layers $cell,$level 1 }
      }
      if {$level >= $clock_bottom || ![dict exists $own_pins $cell]} {
        lassign $cell ix iy
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set side [list [expr {$ix + $dx}] [expr {$iy + $dy}]]
            if {[lindex $side 0] < 0 || [lindex $side 1] < 0 || [lindex $side 0] >= [llength $grid_x] || [lindex $side 1] >= [llength $grid_y]} continue
            dict lappend layers $side $clock_bottom $clock_top
            dict set fence_cells $side 1
          }
        }
        dict set path_cells $cell 1
      }
    }
    odb::dbGuide_destroy $guide
  }
  dict for {cell -} $own_pins { dict set pin_cells $cell 1 }

  # Runs along each layer's direction, one guide each
  set runs {}
  dict for {cell levels} $layers {
    lassign $cell ix iy
    for {set level [tcl::mathfunc::min {*}$levels]} {$level <= [tcl::mathfunc::max {*}$levels]} {incr level} {
      set key [expr {[upright $level] ? "$level,x$ix" : "$level,y$iy"}]
      dict lappend runs $key [expr {[upright $level] ? $iy : $ix}]
    }
  }
  dict for {key positions} $runs {
    regexp {^(\d+),([xy])(\d+)$} $key -> level axis fixed
    set positions [lsort -integer -unique $positions]
    set first [lindex $positions 0]
    set last $first
    foreach position [concat [lrange $positions 1 end] [list ""]] {
      if {$position ne "" && $position == $last + 1} { set last $position; continue }
      if {$axis eq "x"} {
        lassign [cell_box $fixed $first] x_min y_min
        lassign [cell_box $fixed $last] - - x_max y_max
        set cell [list $fixed $first]
      } else {
        lassign [cell_box $first $fixed] x_min y_min
        lassign [cell_box $last $fixed] - - x_max y_max
        set cell [list $first $fixed]
      }
      set via_layer [layer_at [expr {$first == $last ? min($level + 1, $clock_top) : $level}]]
      set guide [odb::dbGuide_create $net [layer_at $level] $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
      if {$first == $last && [dict exists $term_layers $cell,$level]} { $guide setIsConnectedToTerm 1 }
      set first $position
      set last $position
    }
  }
}
note "trunk: guides rebuilt over [dict size $path_cells] routing cells, lower layers kept in [dict size $pin_cells] pin cells"

# Lower layers fenced off
# Given the guides alone, the router still ran M3 and M4 where a run on M5 or M6 cost it two more
# vias, jogged on M4 between tracks of M5, and joined pins a few tenths of a micron apart on M2
# or M3. So M1 to M4 are blocked, for the length of the route, over every routing cell of the
# trunk's guides and around its pins, except in a window around each pin. Where the windows of
# two pins of one net would meet, each stops 0.03 um short of the line midway between them, so
# that no wire below M5 can join them, unless a wire from one pin across the other lies within
# 0.45 um of the first, inside the rule's reach. Only the group's own pins get windows, so that a wire
# cannot run on into the window of another trunk net's pin close by; a window reaches less far
# than the rule's half micron. The blockages go once the route is done.
set pins {}
foreach net $group_nets {
  foreach iterm [$net getITerms] { lappend pins [list [$iterm getBBox] $net] }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getBBox] $net] }
}
foreach entry $pins {
  set pin [lindex $entry 0]
  foreach cell [cells_of [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] {
    lassign $cell ix iy
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set side [list [expr {$ix + $dx}] [expr {$iy + $dy}]]
        if {[lindex $side 0] < 0 || [lindex $side 1] < 0 || [lindex $side 0] >= [llength $grid_x] || [lindex $side 1] >= [llength $grid_y]} continue
        dict set fence_cells $side 1
      }
    }
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# The parts of a box outside a window: up to four strips
proc outside {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  set parts {}
  if {$wx0 > $x0} { lappend parts [list $x0 $y0 [expr {min($wx0, $x1)}] $y1] }
  if {$wx1 < $x1} { lappend parts [list [expr {max($wx1, $x0)}] $y0 $x1 $y1] }
  set mx0 [expr {max($wx0, $x0)}]
  set mx1 [expr {min($wx1, $x1)}]
  if {$wy0 > $y0} { lappend parts [list $mx0 $y0 $mx1 [expr {min($wy0, $y1)}]] }
  if {$wy1 < $y1} { lappend parts [list $mx0 [expr {max($wy1, $y0)}] $mx1 $y1] }
  return $parts
}
proc build_fence {reach_um} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set split [expr {round(0.03 * $dbu)}]
  set joined [expr {round(0.45 * $dbu)}]
  set windows {}
  foreach entry $::extra_pins {
    set pin [lindex $entry 0]
    lappend windows [list [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
      [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]]
  }
  foreach entry $::pins {
    lassign $entry pin net
    lassign [list [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
      [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]] x0 y0 x1 y1
    foreach other_entry $::pins {
      lassign $other_entry other other_net
      if {$other_net ne $net || $other eq $pin} continue
      set gap_x [expr {max([$other xMin] - [$pin xMax], [$pin xMin] - [$other xMax])}]
      set gap_y [expr {max([$other yMin] - [$pin yMax], [$pin yMin] - [$other yMax])}]
      if {max($gap_x, $gap_y) >= 2 * $reach || max($gap_x, $gap_y) < 0} continue
      # Pins close enough to be joined directly within the rule's reach keep their windows
      if {$gap_x >= $gap_y} {
        set span [expr {$gap_x + min([$pin xMax] - [$pin xMin], [$other xMax] - [$other xMin])}]
      } else {
        set span [expr {$gap_y + min([$pin yMax] - [$pin yMin], [$other yMax] - [$other yMin])}]
      }
      if {$span <= $joined} continue
      if {$gap_x >= $gap_y} {
        if {[$other xMin] >= [$pin xMax]} {
          set x1 [expr {min($x1, ([$pin xMax] + [$other xMin]) / 2 - $split)}]
        } else {
          set x0 [expr {max($x0, ([$other xMax] + [$pin xMin]) / 2 + $split)}]
        }
      } elseif {[$other yMin] >= [$pin yMax]} {
        set y1 [expr {min($y1, ([$pin yMax] + [$other yMin]) / 2 - $split)}]
      } else {
        set y0 [expr {max($y0, ([$other yMax] + [$pin yMin]) / 2 + $split)}]
      }
    }
    lappend windows [list $x0 $y0 $x1 $y1]
  }
  set blockages {}
  foreach cell [dict keys $::fence_cells] {
    set parts [list [cell_box {*}$cell]]
    foreach window $windows {
      set next {}
      foreach part $parts {
        if {[overlaps $part $window]} { lappend next {*}[outside $part $window] } else { lappend next $part }
      }
      set parts $next
    }
    foreach part $parts {
      lassign $part x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} continue
      for {set level 1} {$level < $::clock_bottom} {incr level} {
        lappend blockages [odb::dbObstruction_create $::block [layer_at $level] $x0 $y0 $x1 $y1]
      }
    }
  }
  return $blockages
}

# Nets of later groups: no wire, guides set aside and pins disconnected until their own run
set deferred {}
foreach net $later_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set iterms [$net getITerms]
  foreach iterm $iterms { $iterm disconnect }
  lappend deferred [list $net $iterms $guides]
}

# Nets routed again: the group's trunk nets, and held nets that an earlier pass's check named.
# Each line of ECO_NETS_FILE names the nets of one design-rule marker that the pass added. The
# router holds two nets that it routes in one run to all of its rules, but not a net that it
# routes to a held one, so a held net on such a line is routed again with the group of a trunk
# net on the same line (the latest, if several; the first group, if none).
set routed_again {}
foreach net $group_nets { dict set routed_again $net 1 }
set extra_pins {}
if {[info exists ::env(ECO_NETS_FILE)] && [file exists $::env(ECO_NETS_FILE)]} {
  set extra_group {}
  set names_fd [open $::env(ECO_NETS_FILE)]
  foreach line [split [read $names_fd] "\n"] {
    set nets {}
    set line_group 1
    foreach name [regexp -all -inline {\S+} [lindex [split $line "|"] 0]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "trunk: no net $name" }
      if {[dict exists $group_of $net]} {
        set line_group [expr {max($line_group, [dict get $group_of $net])}]
      } else {
        lappend nets $net
      }
    }
    foreach net $nets {
      if {[dict exists $extra_group $net]} { set line_group [expr {max($line_group, [dict get $extra_group $net])}] }
      dict set extra_group $net $line_group
    }
  }
  close $names_fd
  dict for {net net_group} $extra_group {
    if {$net_group != $group} continue
    dict set routed_again $net 1
    foreach iterm [$net getITerms] { lappend extra_pins [list [$iterm getBBox] $net] }
  }
}
set held [hold_nets $routed_again]
note "trunk: [dict size $routed_again] nets routed, [llength $held] held as they are"

# Markers that came back
# The router's check of the whole layout can find a marker between two nets that one run routed
# together and the router reported clean. Such a marker is blocked in the next pass, in the run
# of its nets' group: an obstruction over its box, widened by 0.036 um, on its layer.
proc net_group {net} {
  if {[dict exists $::group_of $net]} { return [dict get $::group_of $net] }
  if {[info exists ::extra_group] && [dict exists $::extra_group $net]} { return [dict get $::extra_group $net] }
  return 1
}
set marker_blocks {}
if {[info exists ::env(ECO_PERSIST_FILE)] && [file exists $::env(ECO_PERSIST_FILE)]} {
  set dbu [$block getDbUnitsPerMicron]
  set widen [expr {round(0.036 * $dbu)}]
  set persist_fd [open $::env(ECO_PERSIST_FILE)]
  foreach line [split [read $persist_fd] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "|"] names box
    set line_group 1
    foreach name [regexp -all -inline {\S+} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "trunk: no net $name" }
      set line_group [expr {max($line_group, [net_group $net])}]
    }
    if {$line_group != $group} continue
    lassign [regexp -all -inline {\S+} $box] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "trunk: no layer $layer_name" }
    lappend marker_blocks [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu) - $widen}] [expr {round($y0 * $dbu) - $widen}] \
      [expr {round($x1 * $dbu) + $widen}] [expr {round($y1 * $dbu) + $widen}]]
  }
  close $persist_fd
}
note "trunk: [llength $marker_blocks] markers that came back blocked"

# Incremental route
# A fence's windows reach 0.35 um beyond the pins. At 0.28 um the router could not clear one
# short against the fence in 60 iterations on a rebuild of release 1.0. Where a route leaves
# violations, eco/trunk_eco.sh runs the pass again with a fence of 0.42 um and then with the
# guides alone. The router reads a layout once per session and a second route in the same
# session works on stale data, so every route is an OpenROAD run of its own. M7 carries the top's
# reserved tracks and gets no new wire.
set_routing_layers -signal M2-M6
set blockages {}
if {$reach_um ne "none"} { set blockages [build_fence $reach_um] }
dict for {net -} $routed_again {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc [file rootname $result]_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
foreach blockage [concat $blockages $marker_blocks] { odb::dbObstruction_destroy $blockage }
note "trunk: route with fence $reach_um ([llength $blockages] blockages on M1 to M4), $violations routing violations"
source $kit_dir/routing_layers.tcl

set changed [restore_nets $held]
note "trunk: $changed held nets changed"
foreach entry $deferred {
  lassign $entry net iterms guides
  foreach iterm $iterms { $iterm connect $net }
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
    if {$term} { $restored setIsConnectedToTerm 1 }
  }
}
set unrouted 0
dict for {net -} $routed_again {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$group == $group_count} {
  set complete [design_is_routed -verbose]
} else {
  set complete [expr {$unrouted == 0}]
}
if {$changed || $violations || !$complete} { error "trunk: the route left violations, unrouted nets or changed held nets" }

foreach inst $untouchable { $inst setDoNotTouch 1 }
close $report
write_db $result
write_def [file rootname $result].def
write_verilog -remove_cells $physical_cells [file rootname $result].v
