# Utilization of the final database in the frozen outline, against the specification's starting 46%
# Usage: openroad -exit scripts/check_utilization.tcl   (CHECK_DB=file.odb; default the final database)

source flow/settings.tcl

# Frozen outline, from the plan's RTL freeze section
set frozen_die  {199.476 154.440}
set frozen_core {195.156 150.120}
set frozen_inset 2.16

# The outline was sized to 46% on the netlist after scan replacement. The clock tree and the
# setup, hold and slew repair then add their buffers and larger cells on top, which on a routed
# database of this outline came to 3.6 points. We allow 6 points above 46%, so that only a
# netlist grown well past its repairs fails. Half a point below allows for the core's rounding
# to rows and sites, and anything lower means cells were lost after the outline was fixed.
set target 0.46
set below 0.005
set above 0.06

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
if {![file exists $database]} { fail "$database not found" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [list [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set core_size [list [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
set insets [list [expr {([$core xMin] - [$die xMin]) / $dbu}] [expr {([$core yMin] - [$die yMin]) / $dbu}] \
  [expr {([$die xMax] - [$core xMax]) / $dbu}] [expr {([$die yMax] - [$core yMax]) / $dbu}]]
puts [format "utilization: die %.3f x %.3f um, core %.3f x %.3f um, insets %s um" {*}$die_size {*}$core_size \
  [join [lmap inset $insets { format %.3f $inset }] " "]]
foreach {name measured frozen} [list die $die_size $frozen_die core $core_size $frozen_core] {
  foreach value $measured expected $frozen {
    if {abs($value - $expected) > 0.5 / $dbu} {
      fail [format "%s of %.3f x %.3f um is not the frozen %.3f x %.3f um" $name {*}$measured {*}$frozen]
    }
  }
}
foreach inset $insets {
  if {abs($inset - $frozen_inset) > 0.5 / $dbu} { fail "core insets of $insets um, not $frozen_inset um" }
}

# Areas
# Standard cells and SRAMs count. Taps, fillers and decaps are left out, as they were when the
# outline was sized from the netlist.
set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]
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
set low [expr {$target - $below}]
set high [expr {$target + $above}]
puts [format "utilization: %.2f%% of a %.1f um2 core (%d cells %.1f um2, %d SRAMs %.1f um2), allowed %.1f%% to %.1f%%" \
  [expr {100 * $utilization}] $core_area $cells $cell_area $srams $sram_area [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "%.2f%% lies outside %.1f%% to %.1f%% of the frozen core" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts "utilization: PASS"
