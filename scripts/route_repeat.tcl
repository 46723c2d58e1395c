# Repeat test of the detailed router: the routed database's wires taken off, its guides kept,
# and the router's first iterations run again; writes the violation count and every net's wire
# length and via count, for comparing two runs on the same input
# Usage: REPEAT_DB=route.odb REPEAT_OUT=file.txt REPEAT_ITERATIONS=1 BUILD_DIR=build \
#        openroad -no_init -exit scripts/route_repeat.tcl

source flow/settings.tcl
set_thread_count $threads
read_db $::env(REPEAT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "repeat: $::env(REPEAT_DB) holds no design" }
source $kit_dir/routing_layers.tcl
remove_fillers
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "repeat: $destroyed wires taken off"
detailed_route -droute_end_iter $::env(REPEAT_ITERATIONS) -verbose 1
puts "repeat: [detailed_route_num_drvs] violations after $::env(REPEAT_ITERATIONS) iterations"

set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set lines {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { lappend lines "[$net getName] - -"; continue }
  set length 0
  set vias 0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  lappend lines "[$net getName] $length $vias"
}
set out [open $::env(REPEAT_OUT) w]
puts $out "violations [detailed_route_num_drvs]"
puts $out [join [lsort $lines] "\n"]
close $out
