# Spare-cell clusters of a database: complete, placed, tied, unloaded, the flop clocked
# Usage: openroad -exit scripts/check_spares.tcl   (CHECK_DB=file.odb; default the final database)

source flow/settings.tcl
set report_limit 10

# Targets
set prefix spare
set kinds {
  buf   BUFx2_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  delay HB1xp67_ASAP7_75t_R
  flop  DFFHQNx1_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_L
}
set clock_port clk
set spare_share 0.01

proc fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
if {![file exists $database]} { fail "$database not found" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clusters by name
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}_(\\d+)_(\\w+)\$" [$inst getName] -> cluster kind]} continue
  dict lappend clusters $cluster [list $kind $inst]
}
if {[dict size $clusters] == 0} { fail "no cells named ${prefix}_<cluster>_<kind> in $database" }

# Signal pins
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Clock source of a pin, back through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Each cluster
set faults {}
set cells 0
set area 0.0
set numbers [lsort -integer [dict keys $clusters]]
for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
  if {![dict exists $clusters $number]} { lappend faults "${prefix}_$number: no cells"; continue }
  set members [dict get $clusters $number]
  set counts {}
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    set master [$inst getMaster]
    dict incr counts $kind
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $kinds $kind]} { lappend faults "$name: no spare kind $kind"; continue }
    if {[$master getName] ne [dict get $kinds $kind]} { lappend faults "$name is [$master getName], not [dict get $kinds $kind]" }
    if {![$inst isPlaced]} { lappend faults "$name is not placed" }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin $name/[$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getSigType] eq "CLOCK"} {
        set source [clock_source $iterm]
        if {$source ne $clock_port} { lappend faults "$pin is clocked from [expr {$source eq {} ? {no port} : $source}], not $clock_port" }
      } elseif {[$mterm getSigType] ne "SIGNAL"} {
        continue
      } elseif {[$mterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
          lappend faults "$pin is not on a tie cell's net"
        }
      } elseif {$kind ne "tie" && $net ne "NULL" && [loads_of $net] > 0} {
        lappend faults "$pin drives [loads_of $net] loads"
      }
    }
  }
  set missing {}
  dict for {kind master} $kinds {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$count != 1} { lappend missing "$count $kind" }
  }
  if {[llength $missing]} { lappend faults "${prefix}_$number: [join $missing {, }]" }
  set boxes [lmap member $members { [lindex $member 1] getBBox }]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  puts [format "cluster %d: %d cells within %.2f x %.2f um at (%.2f, %.2f)" $number [llength $members] \
    [expr {($x_max - $x_min) / $dbu}] [expr {($y_max - $y_min) / $dbu}] [expr {$x_min / $dbu}] [expr {$y_min / $dbu}]]
}

# Share of the logic cells
# Buffers, delay cells, ties and the spares themselves are left out, as the placement stage
# counted when it sized the grid; repair adds a few logic cells since, hence the 10% allowance.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(BUF|HB)} [$master getName]]} continue
  if {[string match ${prefix}_* [$inst getName]]} continue
  incr logic_cells
}
set expected [expr {round($spare_share * $logic_cells / ([dict size $kinds] - 1))}]
if {[llength $numbers] < 0.9 * $expected} {
  lappend faults "[llength $numbers] clusters, where $spare_share of $logic_cells logic cells makes $expected"
}

foreach fault [lrange $faults 0 [expr {$report_limit - 1}]] { puts "  $fault" }
set summary [format "%d clusters, %d cells, %.1f um2 in %s" [llength $numbers] $cells $area $database]
if {[llength $faults]} { fail "[llength $faults] faults; $summary" }
puts "spares: PASS $summary"
