# Utilization of the frozen outline against the specification's starting 46%
# Usage: openroad -exit scripts/check_utilization.tcl   (CHECK_DB=file.odb; default the floorplan database)

source flow/settings.tcl
set target 0.46
# The core is rounded to whole rows and sites, which moves the figure by far less than a point.
# Anything beyond one point means the netlist has grown or shrunk against the frozen outline.
set tolerance 0.01

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/floorplan.odb"}]
if {![file exists $database]} { fail "$database not found" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Areas
# Standard cells and SRAMs count. Taps, fillers and decaps are left out, as they were when the
# outline was sized from the netlist.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} { fail "$database has no core area" }
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $srams == 0} { fail "$database has $cells standard cells and $srams SRAMs" }

set utilization [expr {($cell_area + $sram_area) / $core_area}]
puts [format "utilization: %.2f%% of a %.1f um2 core (%d cells %.1f um2, %d SRAMs %.1f um2), target %.0f%% +- %.0f" \
  [expr {100 * $utilization}] $core_area $cells $cell_area $srams $sram_area [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) > $tolerance} {
  fail [format "%.2f%% is more than %.0f point from %.0f%%" [expr {100 * $utilization}] [expr {100 * $tolerance}] [expr {100 * $target}]]
}
puts "utilization: PASS"
