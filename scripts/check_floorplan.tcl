# CI check of the placed database and the flow's settings against the floorplan and scan targets
# Usage: openroad -exit scripts/check_floorplan.tcl   (CHECK_DB=file.odb checks another database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Targets
set target_utilization 0.46
set target_aspect      1.3
set target_chains      16
set port_sides {
  luma_* west chroma_* west stats_* east
  ring_clk north ring_rst_n north ring_in* north ring_out* north
  clk south rst_n south scan_en south scan_in* south scan_out* south
}
set centred_ports {clk rst_n}
set tolerance 0.1

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $database
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]

# Outline
check settings [expr {$core_utilization == $target_utilization && $core_aspect == $target_aspect}] \
  "core_utilization $core_utilization, core_aspect $core_aspect"
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) < 0.01}] \
  [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]

set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} { dict set srams [$inst getName] $inst }
}
set start_area [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$start_area eq "NULL"} {
  check start_utilization 0 "the database does not record the netlist's cell area"
} else {
  set start [expr {([$start_area getValue] + $macro_area) / $core_area}]
  check start_utilization [expr {abs($start - $target_utilization) < 0.01}] \
    [format "%.1f%% of %.0f um2 (netlist cells %.0f um2, SRAMs %.0f um2)" \
      [expr {100 * $start}] $core_area [$start_area getValue] $macro_area]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note: placed utilization %.1f%% (taps, buffers and scan added)" \
  [expr {100 * ($placed_area + $macro_area) / $core_area}]]

# SRAMs
check sram_count [expr {[dict size $srams] == 10}] "[dict size $srams] instances of $sram_master"
set core_x_centre [expr {([$core xMin] + [$core xMax]) / 2}]
proc flush {a b} { expr {abs([um [expr {$a - $b}]]) <= $::tolerance} }
set luma_boxes {}
dict for {name inst} $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp {^u_luma_store\.u_bank_h([01])_p([0-3])\.u_ram$} $name -> half phase]} {
    set side [expr {$phase < 2 ? "north" : "south"}]
    set want [dict get {north,0 MY north,1 R0 south,0 R180 south,1 MX} $side,$half]
    set edge [expr {$side eq "north" ? [flush [$box yMax] [$core yMax]] : [flush [$box yMin] [$core yMin]]}]
    set west [expr {[$box xMin] < $core_x_centre}]
    check sram:$name [expr {$orient eq $want && $edge && $west}] \
      "$orient (target $want), flush with the $side edge: $edge, west: $west"
    dict set luma_boxes $phase $half $box
  } elseif {[regexp {^u_stats_queue\.u_queue_(cb|cr)\.u_ram$} $name -> component]} {
    set side [expr {$component eq "cb" ? "north" : "south"}]
    set edge [expr {$side eq "north" ? [flush [$box yMax] [$core yMax]] : [flush [$box yMin] [$core yMin]]}]
    set east [flush [$box xMax] [$core xMax]]
    check sram:$name [expr {$orient eq "R0" && $edge && $east}] \
      "$orient (target R0), $side-east corner: [expr {$edge && $east}]"
  } else {
    check sram:$name 0 "not an SRAM of the floorplan"
  }
}
dict for {phase halves} $luma_boxes {
  set west [dict get $halves 0]
  set east [dict get $halves 1]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  check luma_pair_p$phase [expr {$channel >= 2 * $macro_halo}] \
    [format "half 0 west of half 1, pins facing across a %.2f um channel" $channel]
}

# Halos and rows
set halo_ok 1
dict for {name inst} $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo || [um [$halo yMin]] < $macro_halo ||
      [um [$halo xMax]] < $macro_halo || [um [$halo yMax]] < $macro_halo} { set halo_ok 0 }
}
check halos $halo_ok "every SRAM keeps a halo of at least $macro_halo um"
set keepout_hits 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $row_min_width} { incr short_rows }
  dict for {name inst} $srams {
    set macro [$inst getBBox]
    set reach [expr {round($macro_halo * $dbu)}]
    if {[$box xMin] < [$macro xMax] + $reach && [$macro xMin] - $reach < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $reach && [$macro yMin] - $reach < [$box yMax]} { incr keepout_hits }
  }
}
check keepouts [expr {$keepout_hits == 0}] "$keepout_hits rows reach into an SRAM's halo"
check short_rows [expr {$short_rows == 0}] "$short_rows rows narrower than $row_min_width um"

# Pins
proc side_of {bterm} {
  set die [$::block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $port_sides {
    if {[string match $pattern [regsub {\[.*} $name ""]] || [string match $pattern $name]} { set want $side; break }
  }
  set have [side_of $bterm]
  if {$have ne $want} { lappend wrong "$name $have (target $want)" }
  incr counted
}
check pin_sides [expr {[llength $wrong] == 0}] "$counted ports; [llength $wrong] on a wrong side [lrange $wrong 0 4]"
foreach name $centred_ports {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  check centre:$name [expr {abs($offset) <= 0.05 * [um [$die dx]]}] [format "%.1f um from the south edge's centre" $offset]
}

# Scan chains, traced through buffers from scan_in to scan_out
set ring_flops {}
foreach cell [all_registers -clock [get_clocks $ring_clock] -cells] { dict set ring_flops [sta::sta_to_db_inst $cell] 1 }
proc successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set lengths {}
set covered 0
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] open"; continue }
  set net [$bterm getNet]
  set length 0
  set last ""
  set after_lockup 0
  while 1 {
    set next [successors $net]
    if {[llength $next] != 1} { lappend chain_faults "chain $chain forks or stops after $length flops"; break }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on [$object getName]" }
      break
    }
    if {$kind eq "latch"} {
      set after_lockup 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $ring_flops $object] != $after_lockup} {
      lappend chain_faults "chain $chain: [$object getName] is on the wrong side of the lockup latch"
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} { lappend chain_faults "chain $chain breaks at [$object getName]"; break }
  }
  if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {$after_lockup && $chain != $scan_ring_chain} { lappend chain_faults "chain $chain has the lockup latch" }
  lappend lengths $length
  incr covered $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_chains [expr {$scan_chains == $target_chains && [llength $lengths] == $target_chains && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains traced [lrange $chain_faults 0 3]"
check scan_balance [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest flops"
check scan_coverage [expr {$covered == $scan_flops}] "$covered of $scan_flops scan flops on the chains"

# Routing layers and the reserved M7 tracks
set tech [ord::get_db_tech]
proc layer_number {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
lassign $signal_layers low high
check signal_layers [expr {[layer_number $low] >= 1 && [layer_number $high] <= [layer_number M7]}] "signals on $low to $high"
check clock_layers [expr {$clock_layers eq {M5 M6}}] "clock trunk on [join $clock_layers { and }]"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M7]} { incr high_wires }
    }
  }
}
check top_layer [expr {$high_wires == 0}] "$high_wires supply shapes above M7"
set offset [expr {round($m7_track_offset * $dbu)}]
set pitch [expr {round($m7_track_pitch * $dbu)}]
set reserved 0
set tracks 0
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ne "M7"} continue
  foreach x [$grid getGridX] {
    incr tracks
    if {($x - $offset) % $pitch != 0 || (($x - $offset) / $pitch) % 3 == 0} { incr reserved }
  }
}
check m7_tracks [expr {$tracks > 0 && $reserved == 0}] "$tracks M7 tracks in the grid, $reserved on reserved or off-kit positions"
set strap_faults 0
set straps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
      incr straps
      set x [expr {([$box xMin] + [$box xMax]) / 2 - $offset}]
      if {$x % $pitch != 0 || ($x / $pitch) % 3 == 0} { incr strap_faults }
    }
  }
}
check m7_straps [expr {$straps > 0 && $strap_faults == 0}] "$straps M7 supply straps, $strap_faults on reserved tracks"

puts "floorplan check: $passed passed, $failed failed"
if {$failed} { exit 1 }
