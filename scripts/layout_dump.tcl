# Text dump of a checkpoint for comparing two builds: every instance with its master, place and
# orientation, and every net with its wire length, via count and guide count, sorted by name
# Usage: DUMP_DB=file.odb DUMP_OUT=file.txt openroad -exit scripts/layout_dump.tcl

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "dump: $::env(DUMP_DB) holds no design" }

# Wire length in database units and via count, from the wire's shapes
proc wire_figures {wire} {
  if {$wire eq "NULL"} { return "- -" }
  set length 0
  set vias 0
  $::walker begin $wire
  while {[$::walker getNextPath $::path]} {
    while {[$::walker getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  return "$length $vias"
}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
  lappend lines "net [$net getName] [$net getSigType] [wire_figures [$net getWire]] [llength [$net getGuides]] [llength [$net getITerms]]"
}
set out [open $::env(DUMP_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets in $::env(DUMP_OUT)"
