# Slew at every pin of the clock trees, at one corner and mode, against the specification's 60 ps
# Usage: CORNER=SS|TT|FF MODE=func|shift openroad -exit scripts/check_clock_slew.tcl
#        (CHECK_DB and CHECK_SPEF name other files; default the final database and its SPEF view)

source flow/settings.tcl
set limit 60.0
set report_limit 10

proc fail {message} {
  puts "clock slew: FAIL $message"
  exit 1
}

foreach name {CORNER MODE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }
if {$mode ni {func shift}} { fail "unknown mode $mode" }
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_dir/views/${top}_$corner.spef"}]
foreach file [list $database $spef] {
  if {![file exists $file]} { fail "$file not found" }
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
read_spef $spef

# Pins of the clock trees
# Every pin on a net of type CLOCK counts: the ports' first buffers, tree buffers, delay and
# free-branch buffers, clock gates on both sides, and the register and SRAM clock pins.
set nets 0
set pins 0
set over {}
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} { fail "clock net [$net getName] not found by the timer" }
  incr nets
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { fail "no slew at [get_full_name $pin]" }
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
  }
}
if {$pins == 0} { fail "no clock-tree pins in $database" }

foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$report_limit - 1}]] {
  puts [format "  %s %.1f ps" {*}$entry]
}
puts [format "clock slew %s %s: %d pins on %d clock nets, worst %.1f ps, %d over %.0f ps" \
  $mode $corner $pins $nets $worst [llength $over] $limit]
if {[llength $over]} { fail "[llength $over] clock-tree pins over $limit ps in $mode at $corner" }
puts "clock slew: PASS"
