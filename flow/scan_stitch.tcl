# Scan chains stitched by location, sourced by place.tcl after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops, found by master, and the ring domain's among them by clock
set ring_insts {}
foreach cell [all_registers -clock [get_clocks $ring_clock] -cells] {
  dict set ring_insts [sta::sta_to_db_inst $cell] 1
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict exists $ring_insts $inst]} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set flop_count [expr {[llength $core_flops] + [llength $ring_flops]}]
puts "scan: [llength $core_flops] core flops, [llength $ring_flops] ring flops, $scan_chains chains"

# Chain lengths balanced to one flop
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set core_counts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == $scan_ring_chain} { set length [expr {$length - [llength $ring_flops]}] }
  if {$length < 1} { error "scan: chain $chain is too short for the ring domain's flops" }
  lappend core_counts $length
}

# A chain must not end on a synchronizer's first stage: move such a flop one place up
proc safe_tail {entries} {
  set last [expr {[llength $entries] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp $::sync_first_stage [[lindex $entries $index 0] getName]]} break
  }
  if {$index != $last} {
    set entry [lindex $entries $index]
    set entries [lreplace $entries $index $index]
    set entries [linsert $entries end-[expr {$last - $index - 1}] $entry]
  }
  return $entries
}

# Strips by x, then up the strip's west half and down its east half, so every chain enters and
# leaves on the south edge. SDFH has only QN, so every hop inverts.
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
foreach length $core_counts {
  set strip [lrange $core_flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [concat $up $down]
  incr start $length
}

# Connection helpers
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan outputs are tied low in the RTL: free each port and sweep its tie driver
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# Stitch
set scan_enable [$block findNet scan_en]
set report [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set entries [lindex $chains $chain]
  set lockup ""
  # The ring domain's flops form the chain's tail behind a lockup latch on the core clock
  if {$chain == $scan_ring_chain} {
    set last_core [lindex $entries end 0]
    lassign [lindex [lsort -integer -index 1 $ring_flops] 0] first_ring ring_x ring_y
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_ring]
    [$lockup findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    $lockup setLocation $ring_x $ring_y
    $lockup setPlacementStatus PLACED
    lappend entries [list $lockup 0 0]
    set entries [concat $entries [lsort -integer -index 1 $ring_flops]]
  }
  set entries [safe_tail $entries]

  set previous [port_net "scan_in\[$chain\]"]
  set flops 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_ring_q]
      [$inst findITerm Q] connect $previous
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr flops
  }
  free_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts $report "chain $chain flops $flops first [[lindex $entries 0 0] getName] last [[lindex $entries end 0] getName]"
}
close $report
puts "scan: stitched $scan_chains chains, see $flow_dir/scan_chains.txt"
