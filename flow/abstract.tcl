# Hand-off abstract and netlist of the final layout
# Usage: openroad -exit flow/abstract.tcl

source flow/settings.tcl
set_thread_count $threads

set views_dir $flow_dir/views
file mkdir $views_dir
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

write_verilog -remove_cells $physical_cells $views_dir/$top.v
write_abstract_lef -bloat_occupied_layers $views_dir/abstract_full.lef

# M7 obstructions
# The abstract blocks every layer that the block uses in full. On M7 the top keeps the reserved
# tracks (index 0 mod 3 of the kit's grid) and reaches the supply straps, so M7 is blocked only
# over the two free tracks of each group that holds no strap, from the edge of one reserved
# track's wire plus spacing to the next.
set group_pitch [expr {3 * $m7_track_pitch}]
set strap_groups {}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict set strap_groups [expr {int(floor(($x - $m7_track_offset) / $group_pitch))}] 1
    }
  }
}
set keep_out [expr {$m7_track_pitch * 0.75}]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]
set m7_rects {}
for {set group 0} {$m7_track_offset + $group * $group_pitch < $die_x} {incr group} {
  if {[dict exists $strap_groups $group]} continue
  set reserved [expr {$m7_track_offset + $group * $group_pitch}]
  set x_low [expr {$reserved + $keep_out}]
  set x_high [expr {min($reserved + $group_pitch - $keep_out, $die_x)}]
  if {$x_high <= $x_low} continue
  lappend m7_rects [format "     RECT  %.3f 0 %.3f %.3f ;" $x_low $x_high $die_y]
}

# The full-layer M7 rectangle of the obstructions is replaced by those strips
set lef_in [open $views_dir/abstract_full.lef]
set lines [split [read $lef_in] "\n"]
close $lef_in
set lef_out [open $views_dir/$top.lef w]
set section ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s+OBS\s*$} $line]} { set section obs }
  if {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set section [expr {$layer eq "M7" ? "obs_m7" : "obs"}]
    if {$section eq "obs_m7"} {
      puts $lef_out $line
      puts $lef_out [join $m7_rects "\n"]
      incr replaced
      continue
    }
  }
  if {$section eq "obs_m7" && [regexp {^\s+RECT } $line]} continue
  if {[regexp {^\s+END\s*$} $line]} { set section "" }
  puts $lef_out $line
}
close $lef_out
file delete $views_dir/abstract_full.lef
if {$replaced != 1} { error "abstract: found $replaced M7 obstruction layers, expected one" }
puts "abstract: M7 blocked in [llength $m7_rects] strips, [dict size $strap_groups] strap groups and every reserved track left free"
