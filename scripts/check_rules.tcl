# Reports of the three manufacturability rules: reserved M7 tracks, clock trunk layers, cell padding
# Usage: openroad -exit scripts/check_rules.tcl   (CHECK_DB=file.odb, default the final database;
#        CHECK_RULES=padding reports the padding alone, for a placed database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
set rules [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "tracks trunk padding"}]
set report_limit 10

proc fail {message} {
  puts "rules: FAIL $message"
  exit 1
}

foreach rule $rules {
  if {$rule ni {tracks trunk padding}} { fail "unknown rule $rule" }
}
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set kit $::env(FLOW_HOME)/platforms/asap7
if {![file exists $database]} { fail "$database not found" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.3f [expr {$value / $::dbu}] }
set violations 0

# Wires
# A database without routing would pass both wire rules unseen, so every signal net with two or
# more connections must have wires before they are judged.
if {"tracks" in $rules || "trunk" in $rules} {
  set signal_nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$signal_nets == 0 || $unrouted > 0} {
    fail "$unrouted of $signal_nets signal nets in $database have no wires (CHECK_RULES=padding checks a placed database)"
  }
}

# Shapes of a routed net: layer name, box in database units and kind (wire or via)
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $via $x $y] { lappend shapes [linsert $box end via] }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach via_box [via_boxes $via $x $y] { lappend shapes [linsert $via_box end via] }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $shapes
}

# Rule 1: reserved M7 tracks
# The reserved tracks are those of index 0 mod 3 in the unmodified kit's M7 grid, so offset and
# pitch come from the kit's files and not from the flow's settings.
if {"tracks" in $rules} {
  set lef_fd [open $kit/lef/asap7_tech_1x_201209.lef]
  set inside 0
  set direction ""
  set lef_pitch ""
  foreach line [split [read $lef_fd] "\n"] {
    if {[regexp {^LAYER M7\s*$} $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^END M7} $line]} break
    regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction
    regexp {^\s*PITCH\s+([0-9.]+)} $line -> lef_pitch
  }
  close $lef_fd
  if {$direction eq "" || $lef_pitch eq ""} { fail "no M7 direction and pitch in the kit's technology LEF" }
  if {$direction ne "VERTICAL"} { fail "M7 is $direction in the kit's technology LEF, the track rule expects VERTICAL" }
  set tracks_fd [open $kit/openRoad/make_tracks.tcl]
  set tracks [read $tracks_fd]
  close $tracks_fd
  if {![regexp -line {^make_tracks M7 .*-x_offset ([0-9.]+) -x_pitch ([0-9.]+)} $tracks -> offset pitch]} {
    fail "no M7 track grid in the kit's make_tracks.tcl"
  }
  if {$pitch != $lef_pitch} { fail "M7 pitch $pitch in make_tracks.tcl against $lef_pitch in the technology LEF" }
  set offset [expr {round($offset * $dbu)}]
  set group [expr {3 * round($pitch * $dbu)}]

  set m7_shapes {signal 0 supply 0 pin 0}
  set hits {}
  proc reserved_x {x_min x_max} {
    set index [expr {int(ceil(double($x_min - $::offset) / $::group))}]
    set x [expr {$::offset + $index * $::group}]
    return [expr {$x <= $x_max ? $x : ""}]
  }
  proc judge {kind owner shapes} {
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      if {$layer ne "M7"} continue
      dict incr ::m7_shapes $kind
      set x [reserved_x $x_min $x_max]
      if {$x ne ""} {
        lappend ::hits "$kind $owner: M7 ([um $x_min] [um $y_min]) to ([um $x_max] [um $y_max]) on the track at x [um $x]"
      }
    }
  }
  foreach net [$block getNets] {
    judge signal [$net getName] [wire_shapes $net]
    judge supply [$net getName] [special_shapes $net]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        judge pin [$bterm getName] [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  foreach hit [lrange $hits 0 [expr {$report_limit - 1}]] { puts "  $hit" }
  puts [format "rule tracks: %d M7 shapes (signal %d, supply %d, pin %d), reserved tracks every %s um from %s um, %d on a reserved track" \
    [expr {[dict get $m7_shapes signal] + [dict get $m7_shapes supply] + [dict get $m7_shapes pin]}] \
    [dict get $m7_shapes signal] [dict get $m7_shapes supply] [dict get $m7_shapes pin] \
    [um $group] [um $offset] [llength $hits]]
  incr violations [llength $hits]
}

# Rule 2: clock trunk on M5 and above
# The trunk runs from each clock port through buffers and inverters to the last clock gate.
# A net belongs to it when a gate's CLK pin lies at or below it. Each cell pin is reached by a
# via stack from the trunk, whose short jogs below M5 are allowed when they lie within half a
# micron of one of the net's own pins. They still count in the lengths per layer.
if {"trunk" in $rules} {
  set pin_reach [expr {round(0.5 * $dbu)}]
  proc is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} { incr inputs }
      if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
  }
  proc walk_trunk {net} {
    if {[dict exists $::walked $net]} { return [dict get $::walked $net] }
    dict set ::walked $net 0
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set feeds_gate 1
        incr ::gates
      } elseif {![$master isBlock] && [is_buffer $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [walk_trunk [$out getNet]]} { set feeds_gate 1 }
        }
      }
    }
    dict set ::walked $net $feeds_gate
    if {$feeds_gate} { lappend ::trunk $net }
    return $feeds_gate
  }

  set walked {}
  set trunk {}
  set gates 0
  foreach clock [dict get $design clocks] {
    set port [dict get $clock port]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port not found or not connected" }
    walk_trunk [$bterm getNet]
  }
  if {$gates == 0} { fail "no clock gate found behind [llength [dict get $design clocks]] clock ports" }

  set lengths {}
  set low_faults {}
  foreach net $trunk {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend pins [$bpin getBBox] } }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x_min y_min x_max y_max kind
      if {$kind ne "wire"} continue
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      if {[$tech_layer getRoutingLevel] >= 5} continue
      set near_pin 0
      foreach pin $pins {
        if {$x_min >= [$pin xMin] - $pin_reach && $x_max <= [$pin xMax] + $pin_reach &&
            $y_min >= [$pin yMin] - $pin_reach && $y_max <= [$pin yMax] + $pin_reach} {
          set near_pin 1
          break
        }
      }
      if {!$near_pin} {
        lappend low_faults "[$net getName]: $layer ([um $x_min] [um $y_min]) to ([um $x_max] [um $y_max])"
      }
    }
  }
  set per_layer {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend per_layer "$layer [format %.1f [expr {[dict get $lengths $layer] / $dbu}]]"
  }
  foreach fault [lrange $low_faults 0 [expr {$report_limit - 1}]] { puts "  $fault" }
  puts "rule trunk: [llength $trunk] trunk nets to $gates gate pins, wire per layer in um: [join $per_layer {, }]"
  puts "rule trunk: [llength $low_faults] wires below M5 away from the nets' pins"
  incr violations [llength $low_faults]
}

# Rule 3: one free site beside every padded cell
# Padded cells are the flops, the clock gates and cells with four or more signal inputs. Fillers
# and decaps may use the free sites, so they are not counted as neighbours.
if {"padding" in $rules} {
  set padded_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
      }
      if {[regexp {^((ASYNC_)?DFF|SDF|ICG)} [$master getName]] || $inputs >= 4} { dict set padded_masters $master 1 }
    }
  }

  # Rows and their cells, by y
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_heights [lsort -integer [dict keys $rows]]
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] $inst]
    if {![$master isBlock]} {
      dict lappend members [$box yMin] $entry
      continue
    }
    foreach y $row_heights {
      if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend members $y $entry }
    }
  }

  set padded 0
  set illegal {}
  set crowded {}
  foreach inst [$block getInsts] {
    if {![dict exists $padded_masters [$inst getMaster]]} continue
    incr padded
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend illegal "$name is not placed"; continue }
    if {![dict exists $rows [$box yMin]]} { lappend illegal "$name at y [um [$box yMin]] is on no row"; continue }
    set on_row 0
    foreach row [dict get $rows [$box yMin]] {
      lassign $row row_x_min row_x_max site row_orient
      if {[$box xMin] >= $row_x_min && [$box xMax] <= $row_x_max && ([$box xMin] - $row_x_min) % $site == 0} {
        set on_row 1
        break
      }
    }
    if {!$on_row} { lappend illegal "$name at x [um [$box xMin]] is off its row's sites"; continue }
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    if {$flipped != ($row_orient in {MX R180})} { lappend illegal "$name is [$inst getOrient] in an $row_orient row" }

    foreach member [dict get $members [$box yMin]] {
      lassign $member x_min x_max other
      if {$other eq $inst} continue
      if {$x_min < [$box xMax] + $site && [$box xMin] - $site < $x_max} {
        lappend crowded "$name: [$other getName] within one site at x [um $x_min] to [um $x_max]"
      }
    }
  }
  if {$padded == 0} { fail "no padded cells in $database" }
  foreach fault [lrange [concat $illegal $crowded] 0 [expr {$report_limit - 1}]] { puts "  $fault" }
  puts "rule padding: $padded padded cells, [llength $illegal] not legally placed, [llength $crowded] neighbours within one site"
  incr violations [expr {[llength $illegal] + [llength $crowded]}]
}

if {$violations} { fail "$violations violations in $database" }
puts "rules: PASS ($rules)"
