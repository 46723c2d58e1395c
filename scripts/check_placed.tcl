# CI check of the placed database's constraints, macros and supplies in one mode
# Usage: MODE=func openroad -exit scripts/check_placed.tcl

source flow/settings.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints: a query that finds nothing is an error while the SDC is read
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { fail "$::mode SDC: QUERY $args matches nothing" }
    return $found
  }]
}
read_sdc [set sdc_$mode]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::check_$query $query
}

set setup_report $flow_dir/check_setup_$mode.txt
check_setup -verbose > $setup_report
set fd [open $setup_report]
set findings [string trim [read $fd]]
close $fd
if {$findings ne ""} { fail "$mode check_setup:\n$findings" }

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} { fail "no macro found" }

# Standard cells: legal and apart from the macros
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# Supplies: every power and ground pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_pins
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins unconnected in all" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
}

if {$failures} {
  puts "placed check ($mode): $failures failed"
  exit 1
}
puts "placed check ($mode): passed"
