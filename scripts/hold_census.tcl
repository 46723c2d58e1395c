# Hold cells of a finished layout (instances hold<N> of repair_timing -hold), at one corner and mode:
# the worst hold path through each, and what it would be without the hold cells on it
# Usage: CENSUS_DB=file.odb CENSUS_SPEF=file.spef CORNER=SS|TT|FF MODE=func|shift CENSUS_OUT=file.tsv \
#          openroad -no_init -threads 4 -exit scripts/hold_census.tcl
#        MODE=names CENSUS_DB=file.odb CENSUS_OUT=file.tsv openroad -no_init -exit scripts/hold_census.tcl
#          (the hold cells of a checkpoint and the pins that each reaches through hold cells)
# Times are in ps. scripts/hold_census.py merges the tables.

source flow/settings.tcl

proc fail {message} {
  puts "hold census: FAIL $message"
  exit 1
}

foreach name {CENSUS_DB CENSUS_OUT MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set database $::env(CENSUS_DB)
set out_file $::env(CENSUS_OUT)
if {$mode ni {func shift names}} { fail "unknown mode $mode" }
if {![file exists $database]} { fail "$database not found" }

proc is_hold {name} { regexp {^hold[0-9]+$} $name }

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# The table is written beside its final name and moved there at the end, so that a run that
# stops half way leaves no table behind.
proc open_table {} {
  file delete -force $::out_file
  set ::out [open $::out_file.part w]
}
proc close_table {} {
  close $::out
  file rename -force $::out_file.part $::out_file
}
proc row {args} { puts $::out [join $args \t] }

# Names and loads
if {$mode eq "names"} {
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} { fail "$database holds no design" }
  set dbu [$block getDbUnitsPerMicron]

  # Pins reached from a hold cell's output through hold cells only: {pin master}, port for a port
  proc reached {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
      set queue [lassign $queue cell]
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set next [$load getInst]
          if {[is_hold [$next getName]]} {
            lappend queue $next
          } else {
            lappend found [list [string map {\\ {}} [$next getName]]/[[$load getMTerm] getName] [[$next getMaster] getName]]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [string map {\\ {}} [$bterm getName]] port] }
        }
      }
    }
    return $found
  }

  open_table
  row cell master area_um2 pin pin_master
  set cells 0
  foreach inst [$block getInsts] {
    if {![is_hold [$inst getName]]} continue
    set master [$inst getMaster]
    set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    set loads [reached $inst]
    if {![llength $loads]} { lappend loads {- -} }
    foreach load $loads { row [$inst getName] [$master getName] $area {*}$load }
    incr cells
  }
  # A checkpoint ahead of any hold repair has none; the final layout must have some
  if {$cells == 0 && !([info exists ::env(CENSUS_EARLY)] && $::env(CENSUS_EARLY))} { fail "no hold cells in $database" }
  close_table
  puts "hold census: $cells hold cells of $database in $out_file"
  exit 0
}

# Scene
foreach name {CENSUS_SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
set spef $::env(CENSUS_SPEF)
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }
if {![file exists $spef]} { fail "$spef not found" }
set scene ${mode}_$corner
set started [clock seconds]

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }

# Parasitics
# The layout is flat and its names hold dots, not slashes, but an extraction may still write
# another divider. The reader has to use the file's own.
if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider_line]} { fail "$spef has no *DIVIDER line" }
sta::set_path_divider [lindex $divider_line 1]
read_spef $spef
sta::set_path_divider /

# Clock-tree loads and the SRAMs' unused read data have no wire and stay unannotated. Any other
# unannotated driver means the SPEF did not match the layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read report_parasitic_annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read report_parasitic_annotation"
}
if {$partial > 0} { fail "$partial drivers partially annotated from $spef" }
set loaded_bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { fail "unannotated driver $name not found" }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr loaded_bare }
  }
}
if {$loaded_bare > 0} { fail "$loaded_bare of $unannotated unannotated drivers have loads: $spef does not annotate the layout" }
puts "hold census $scene: parasitics from $spef, $unannotated unannotated drivers, none with loads"

# Constraints
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
# Sign-off times removal and gated-clock checks too, and its hold figure is the worst of them all.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set worst [sta::worst_slack_cmd min]
puts "hold census $scene: worst hold slack [ps $worst] ps"

# Hold cells
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold [$inst getName]]} { lappend holds $inst }
}
if {![llength $holds]} { fail "no hold cells in $database" }

# Launch clock arrival: the earliest arrival of the start's clock and edge at the clock pin
# ahead of the data path, a register's clock pin or an input delay's reference pin
proc launch_arrival {clock_pin clock mark} {
  set vertex [lindex [$clock_pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} continue
      if {$name ne $clock || $edge ne $mark} continue
      set time [$path arrival]
      if {$found eq "" || $time < $found} { set found $time }
    }
    $paths finish
  }
  return $found
}

proc reference_pin {clock} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} { fail "$::scene: [llength $names] reference pins of $clock in the SDC" }
  return $::clock_arrival::chosen([lindex $names 0])
}

open_table
puts $out "# scene $scene worst_hold_ps [ps $worst] corner $corner mode $mode db $database spef $spef"
row cell slack_ps endpoint startpoint check hold_cells_on_path hold_delay_ps launch_ps capture_ps \
  data_arrival_ps required_ps margin_ps skew_ps data_delay_ps slack_without_ps
set missing 0
foreach inst $holds {
  set name [$inst getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [get_pins $name/[[$iterm getMTerm] getName]] }
  }
  if {$output eq ""} { fail "$name has no output pin" }

  set worst_end ""
  foreach end [find_timing_paths -through $output -path_delay min -group_path_count 1] {
    if {$worst_end eq "" || [$end slack] < [$worst_end slack]} { set worst_end $end }
  }
  if {$worst_end eq ""} {
    row $name none - - - - - - - - - - - - -
    incr missing
    continue
  }
  set end $worst_end

  # Hold cells on the path: each one's arc from its input to its output
  set points [get_property $end points]
  set hold_delay 0.0
  set hold_names {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set pin_name [get_full_name $pin]
    if {[regexp {^(hold[0-9]+)/} $pin_name -> cell] && [sta::pin_direction $pin] eq "output"} {
      if {$previous eq "" || ![string match $cell/* [get_full_name [$previous pin]]]} {
        fail "$scene: no input of $cell ahead of its output on the path through $name"
      }
      set hold_delay [expr {$hold_delay + [$point arrival] - [$previous arrival]}]
      lappend hold_names $cell
    }
    set previous $point
  }
  if {$name ni $hold_names} { fail "$scene: the path through $name does not list it" }

  # Launch and capture clocks
  # The path's pins run from the endpoint back to the start and on through the launch clock's
  # tree. A port's input delay counts from the reference pin that the SDC chose for its clock.
  set start [lindex $points 0]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} {
    fail "$scene: no launch clock in the tag of the path through $name"
  }
  if {[[$start pin] is_top_level_port]} {
    set clock_pin [reference_pin $clock]
  } else {
    set clock_pin [lindex [[$end path] pins] [llength $points]]
    if {$clock_pin eq "" || [get_full_name [$clock_pin instance]] ne [get_full_name [[$start pin] instance]]} {
      fail "$scene: no launch clock pin at the start of the path through $name"
    }
  }
  set launch [launch_arrival $clock_pin $clock $mark]
  if {$launch eq ""} { fail "$scene: no $clock arrival at [get_full_name $clock_pin]" }
  set target [$end target_clk_path]
  if {$target eq "NULL" || $target eq ""} { fail "$scene: the path through $name has no capture clock" }
  set capture [$target arrival]

  set slack [$end slack]
  set arrival [$end data_arrival_time]
  row $name [ps $slack] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
    [$end check_role] [join $hold_names ,] [ps $hold_delay] [ps $launch] [ps $capture] [ps $arrival] \
    [ps [$end data_required_time]] [ps [$end margin]] [ps [expr {$capture - $launch}]] \
    [ps [expr {$arrival - $launch - $hold_delay}]] [ps [expr {$slack - $hold_delay}]]
}
close_table
puts "hold census $scene: [llength $holds] hold cells, $missing without a hold path, in $out_file\
  ([expr {[clock seconds] - $started}] s)"
