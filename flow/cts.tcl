# Clock trees, timing repair in both modes at both corners, detailed placement
# Usage: openroad -exit flow/cts.tcl

source flow/settings.tcl
source flow/util.tcl
set_thread_count $threads

read_slow_and_fast
read_db $flow_dir/place.odb
define_flow_scenes {slow fast}
source flow/timing.tcl
source $kit_dir/padding.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Region of the core grid (columns by rows) that holds a point
proc core_region {x y columns rows} {
  set column [expr {max(0, min($columns - 1, int(double($x - [$::core xMin]) / [$::core dx] * $columns)))}]
  set row [expr {max(0, min($rows - 1, int(double($y - [$::core yMin]) / [$::core dy] * $rows)))}]
  return ${column}_$row
}

# Mean of the locations of a group's members {pin x y}
proc centre {members} {
  set n [llength $members]
  list [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / $n}] \
       [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / $n}]
}

# Mean clock arrival at the registers at the fast corner, in ps
proc fast_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {scene time} $means {
    if {[string match *_fast $scene]} { return [sta::time_sta_ui $time] }
  }
  error "cts: no fast-corner arrival of $clock"
}

# Clock gates by their sinks
# The placer puts each clock gate beside its enable logic, up to 40 um from the registers that it
# clocks, and an ICGx1 then drove a long wire to its tree (96 ps of slew at SS). Each gate of
# registers now goes to the middle of its registers. Where they spread over several regions of
# the grid that the free branches use, the gate is cloned, one copy a region, each in the middle
# of the registers that it clocks there, so that every gated branch spans one region like a free
# branch and the branches come out alike in delay. Regions with fewer than gate_min_sinks
# registers join the nearest larger group. A gate of an SRAM stays by its enable logic, between
# the SRAM rows: moved to the pin, it took the trunk to the die's corners (150 ps of slew at its
# clock input at SS).
set gate_columns [lindex $free_branch_regions 1]
set gate_rows [lindex $free_branch_regions 2]
set clones 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] getName] eq $sram_master} continue
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [core_region $x $y $gate_columns $gate_rows] [list $iterm $x $y]
  }
  set large [dict filter $groups script {region members} { expr {[llength $members] >= $gate_min_sinks} }]
  if {[dict size $large] == 0} { set large [dict create all [concat {*}[dict values $groups]]] }
  dict for {region members} $groups {
    if {[dict exists $large $region] || [dict exists $large all]} continue
    lassign [centre $members] x y
    set nearest ""
    dict for {other others} $large {
      lassign [centre $others] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $best} { set nearest $other; set best $distance }
    }
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }
  set first 1
  dict for {region members} $large {
    lassign [centre $members] x y
    if {$first} {
      $gate setLocation [expr {round($x)}] [expr {round($y)}]
      set first 0
      puts "clock gate [$gate getName]: [llength $members] registers in region $region"
      continue
    }
    set name [$gate getName]_$region
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block [$gclk getName]_$region]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    incr clones
    puts "clock gate $name: [llength $members] registers in region $region"
  }
}
puts "clock gates: [llength $gates] gates, $clones clones"
global_connect

# SRAM clock buffers
# The SRAM's clock pin is 25 fF, which its ICGx1 drives with a slew of over 200 ps, and an ICGx4
# still gave 84 ps at the slow corner. A clock buffer between each gate and its SRAM drives the
# pin instead, placed beside the gate.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set ram_clock [[$inst findITerm clk] getNet]
  foreach iterm [$ram_clock getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
  }
  set stage [llength $sram_clock_buffers]
  foreach cell [lreverse $sram_clock_buffers] {
    insert_buffer -buffer_cell $cell -net [$ram_clock getName] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name [$inst getName]_clock_buffer_[incr stage -1]
  }
}

# Free branches
# Registers that no gate drives are split by region, each region behind a buffer of its own.
# The trunk from the port to the gates and these buffers then drives no register, so the global
# router keeps it on the clock layers, while every net that reaches a register routes freely.
foreach {clock_port columns rows} $free_branch_regions {
  set groups {}
  foreach pin [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set column [expr {min($columns - 1, int(double($x - [$core xMin]) / [$core dx] * $columns))}]
    set row [expr {min($rows - 1, int(double($y - [$core yMin]) / [$core dy] * $rows))}]
    dict lappend groups ${column}_$row [list $pin $x $y]
  }
  dict for {region members} $groups {
    set pins [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] / $dbu}]
    set name ${clock_port}_free_$region
    insert_buffer -buffer_cell $free_branch_buffer -net $clock_port -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name $name
    puts "clock $clock_port: [llength $pins] ungated registers behind $name"
  }
}

# Core clock port buffer
# The driving cell that the SDC puts on each input slews at 94 ps into the wire to a tree root
# placed inside the core, so clk first drives one buffer at its pin. The ring clock gets its
# delay chain there instead.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$pin_box yMax] / $dbu + $clock_inset}]
insert_buffer -buffer_cell $clock_port_buffer -net clk -location [list $x $y] -buffer_name clk_port_buffer

detailed_placement

# Clock trees
# Clock wires are estimated on M5, where the trunk runs. The kit's default is a mean over
# layers with almost three times M5's resistance, which inflates the tree.
set_wire_rc -clock -layer M5
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets {*}$cts_options
detailed_placement

# Latency balance below the gates
# The tree builder balances the shallow branches (SRAM gates, small gates) against the deepest
# ones with chains of delay buffers a few microns apart on the trunk above the gates. Such short
# nets route on M2 to M4 (30 trunk wires below M5 on route-5). Each chain is taken out, and every
# gate or branch buffer that it fed gets the same number of buffers on its own output instead,
# where the wires are free to route low and the delay only runs while the gate is open.
set depth_of {}
proc delay_depth {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[string match delaybuf* [$next getName]]} {
        delay_depth $next [expr {$depth + 1}]
      } else {
        dict set ::depth_of $next $depth
      }
    }
  }
}
set chain_heads {}
set delay_names {}
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  lappend delay_names [$inst getName]
  set input [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  if {![string match delaybuf* [[[$input getFirstOutput] getInst] getName]]} { lappend chain_heads $inst }
}
foreach head $chain_heads { delay_depth $head 1 }
if {[llength $delay_names]} { remove_buffers {*}$delay_names }
set moved 0
dict for {inst depth} $depth_of {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
  }
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $depth} {incr stage} {
    insert_buffer -buffer_cell $gate_delay_buffer -net [$output getName] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name [$inst getName]_delay_$stage
    incr moved
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
  }
  puts "latency balance: [$inst getName] gets $depth buffers on its output"
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *_delay_* [[$driver getInst] getName]]} { $net setSigType CLOCK }
}
puts "latency balance: [llength $delay_names] delay buffers on the trunk replaced by $moved below the gates"
detailed_placement

# Far sinks
# The tree builder can hang a register far from its driver: on run release-5 four of the luma
# store's write-enable registers, at the north and south edges beside the west SRAMs' pins, stood
# 45 to 61 um from their drivers, where no clock buffer stands, and one of them, a port register,
# was clocked 57.8 ps after the port registers' mean at SS. A register more than clock_far_sink
# from the buffer that drives it gets a buffer of its own beside it, fed from that buffer's input
# net, so that it keeps the tree's depth without the long wire.
set far [expr {round($clock_far_sink * $dbu)}]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set driver [$driver getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far} { lappend far_sinks [list $iterm $driver $distance] }
  }
}
foreach entry $far_sinks {
  lassign $entry iterm driver distance
  set inputs [lmap input [$driver getITerms] { if {[$input isInputSignal]} { $input getNet } else continue }]
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL"} {
    puts "far sink $name: its driver [$driver getName] has no single input net"
    continue
  }
  set parent [lindex $inputs 0]
  $iterm disconnect
  $iterm connect $parent
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $clock_sink_buffer -net [$parent getName] -load_pins [list $name/CLK] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${name}_clock_leaf
  [$iterm getNet] setSigType CLOCK
  puts [format "far sink %s: %.1f um from %s, now behind its own buffer on %s" $name \
    [expr {$distance / double($dbu)}] [$driver getName] [$parent getName]]
}
detailed_placement

# Distant clock sinks
# The scan lockup latch is clocked from the tree of the flop ahead of it in its chain, but sits
# where the chain turns to the ring domain, up to 86 um from that tree's nearest buffer, and its
# clock pin slewed at 67 ps at the typical corner. A sink that far from its driver gets a clock
# buffer halfway.
set reach [expr {round($clock_sink_reach * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set name [[$iterm getInst] getName]
    set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $clock_sink_buffer -net [$net getName] \
      -load_pins [list $name/CLK] -location $location -buffer_name ${name}_clock_buffer
    [$iterm getNet] setSigType CLOCK
    puts "clock buffer halfway to $name on [$net getName]"
  }
}
detailed_placement

# Long clock wires
# Without the delay chains, a leaf buffer of the top tree drives gates up to 80 um away, and the
# SRAM gates' clock inputs slewed at 168 ps at SS. Clock wires longer than clock_max_wire get
# buffers, which keep the trunk's nets long.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement

# Trunk nets over the slew target
# The wire-length repair leaves a net short in every branch but heavy in all: on the layout of
# run release-4 the trunk nets to the east half's clock gates slewed at up to 69.2 ps at SS. The
# loads of such a net are split in two by location, each half behind a buffer of its own at its
# centre, so that both halves keep the same depth.
proc clock_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
for {set round 1} {$round <= 3} {incr round} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    if {![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set trunk 1
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DLL)} [$master getName]]} { set trunk 0 }
    }
    if {!$trunk || [llength $loads] < 2 || [clock_net_slew $net] <= $clock_split_slew} continue
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set part 0
    foreach members [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set pins [lmap member $members { set iterm [lindex $member 0]; string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
      lassign [centre [lmap member $members { concat [list [lindex $member 0]] [[[lindex $member 0] getInst] getLocation] }]] x y
      set name [$net getName]_split_$part
      insert_buffer -buffer_cell $clock_split_buffer -net [$net getName] -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
      [[lindex $members 0 0] getNet] setSigType CLOCK
      incr part
    }
    puts "clock net [$net getName]: [llength $loads] loads split in two"
    incr split
  }
  detailed_placement
  if {!$split} break
}

# Clock gate sizes
# Once the tree is built, a gate drives the first buffers of its tree. Each gets the smallest
# size whose output slews at most gate_max_slew at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach size $gate_sizes {
    $gate swapMaster [[ord::get_db] findMaster $size]
    set slew [get_property [get_pins [$gate getName]/GCLK] slew_max]
    if {$slew <= $gate_max_slew} break
  }
  puts [format "clock gate %s: %s, %.1f ps at GCLK" [$gate getName] $size $slew]
}
detailed_placement

# Ring clock insertion delay
# Shift mode clocks both trees from one tester source, and the crossings between them are timed
# for hold. The ring tree is far smaller than the core tree, so buffers at its root bring its
# mean arrival at the fast corner to the core tree's, within half a buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
set ring_pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2.0 / $dbu}]
set ring_y [expr {[$ring_pin yMin] / $dbu - $clock_inset}]
set delay_buffers 0
while {[set gap [expr {[fast_arrival clk] - [fast_arrival ring_clk]}]] > 0} {
  if {$delay_buffers > 0 && $gap < $last_step / 2} break
  set before_step [fast_arrival ring_clk]
  insert_buffer -buffer_cell $ring_delay_buffer -net ring_clk -location [list $ring_x $ring_y] \
    -buffer_name ring_clk_delay_$delay_buffers
  estimate_parasitics -placement
  set last_step [expr {[fast_arrival ring_clk] - $before_step}]
  incr delay_buffers
  if {$delay_buffers > 20} { error "cts: ring_clk is still [format %.1f $gap] ps early after 20 buffers" }
}
puts [format "ring_clk: %d delay buffers, mean arrival %.1f ps against clk %.1f ps at the fast corner" \
  $delay_buffers [fast_arrival ring_clk] [fast_arrival clk]]
# The chain stands at the pin, away from the ring tree's root buffer
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement

# Port budgets and timing repair on the built tree
# The SDC is read again so that its port budgets count from the registers' mean arrival.
source flow/timing.tcl
set_max_transition $clock_max_slew -clock_path [all_clocks]
estimate_parasitics -placement
foreach scene {func_slow func_fast} {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
check_vt_share $slvt_max_share
foreach scene {func_slow func_fast} {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach scene {func_slow shift_slow} {
  report_checks -path_delay max -group_path_count 3 -scenes $scene -fields {fanout cap slew}
}
foreach scene {func_fast shift_fast} {
  report_checks -path_delay min -group_path_count 3 -scenes $scene -fields {fanout cap slew}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/cts.odb
