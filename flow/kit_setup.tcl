# Run-time copy of the kit's set-up under build/kit, tightened by the product's manufacturability rules
# Usage: tclsh flow/kit_setup.tcl

source flow/settings.tcl
file mkdir $kit_dir

proc write_file {path text} {
  set fd [open $path w]
  puts -nonewline $fd $text
  close $fd
}

# Rule 1: every third M7 track stays with the top
# The kit's M7 grid (offset 0.016, pitch 0.064) is split into the two free tracks of each group of
# three. Tracks of index 0 mod 3 are left out, for signal routing and power straps alike.
set tracks_in [open $platform_dir/openRoad/make_tracks.tcl]
set tracks ""
foreach line [split [read $tracks_in] "\n"] {
  if {[regexp {^make_tracks M7 } $line]} {
    set group_pitch [expr {3 * $m7_track_pitch}]
    foreach index {1 2} {
      set offset [format %.3f [expr {$m7_track_offset + $index * $m7_track_pitch}]]
      append tracks "make_tracks M7 -x_offset $offset -x_pitch $group_pitch -y_offset 0.016 -y_pitch 0.064\n"
    }
    continue
  }
  append tracks $line\n
}
close $tracks_in
write_file $kit_dir/make_tracks.tcl $tracks

# Rule 2: clock nets through the last gating level use M5 and M6 only
write_file $kit_dir/routing_layers.tcl [join [list \
  "set_routing_layers -signal [join $signal_layers -]" \
  "set_routing_layers -clock [join $clock_layers -]" \
  "set_global_routing_layer_adjustment [join $signal_layers -] 0.25" \
  "set ::clock_trunk_layers {$clock_layers}" ""] "\n"]

# Rule 3: one site of padding beside flops, clock gates and cells with four or more signal inputs
set padded {}
foreach lef $cell_lefs {
  set fd [open $lef]
  set master ""
  foreach line [split [read $fd] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      set inputs 0
      set direction ""
    } elseif {[regexp {^\s+DIRECTION (\S+)} $line -> direction]} {
    } elseif {[regexp {^\s+USE (\S+)} $line -> use]} {
      if {$direction eq "INPUT" && $use eq "SIGNAL"} { incr inputs }
      set direction ""
    } elseif {[regexp "^END $master\$" $line] && $master ne ""} {
      if {[regexp {^(DFF|SDF|ICG)} $master] || $inputs >= 4} { lappend padded $master }
      set master ""
    }
  }
  close $fd
}
write_file $kit_dir/padding.tcl \
  "set_placement_padding -masters {[lsort $padded]} -left $cell_padding -right $cell_padding\n"

# Parasitics: the kit's layer RC, with values for M8 and M9, which the kit leaves without resistance
file copy -force $platform_dir/setRC.tcl $kit_dir/setRC.tcl
set rc_fd [open $kit_dir/setRC.tcl a]
puts $rc_fd "set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01"
puts $rc_fd "set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01"
close $rc_fd

puts "kit set-up in $kit_dir: [llength $padded] padded masters"
