# Procedures that the ECO's route runs share: a wire's shapes, and the nets that a run holds as
# fixed metal while the router routes the others
# Usage: source eco/held_nets.tcl   (after read_db, with ::block set)

# Shapes of a wire, as {rect LAYER box} or {via VIA x y box}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::walker begin $wire
  while {[$::walker getNextPath $::path]} {
    while {[$::walker getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY] {*}$box]
      } else {
        lappend shapes [list rect [$shape getTechLayer] {*}$box]
      }
    }
  }
  return $shapes
}

# Held nets
# The router rips up and routes again every regular net that it is given, so the nets that stay
# are handed to it as special nets, whose shapes are fixed. Their wires are detached meanwhile,
# since the router rewrites the wire of every net it reads, and their pins are disconnected, since
# it wants an access point on every pin of a connected net (DRT-0300). Their guides are put aside
# too, since a special net's guides stop it (DRT-0218).
proc hold_nets {routed} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed $net]} continue
    set wire [$net getWire]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape - layer x_min y_min x_max y_max
        odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
      }
    }
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    lappend held [list $net $wire [$wire count] $swire $iterms $guides]
    $wire detach
    $net setSpecial
  }
  return $held
}

# Held nets restored; returns how many came back other than they were
proc restore_nets {held} {
  set changed 0
  foreach entry $held {
    lassign $entry net wire count swire iterms guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $iterms { $iterm connect $net }
    if {[$net getWire] ne "NULL"} { incr changed; continue }
    $wire attach $net
    if {[$wire count] != $count} { incr changed }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
      if {$term} { $restored setIsConnectedToTerm 1 }
    }
  }
  return $changed
}
