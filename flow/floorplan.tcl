# Scan replacement, outline, SRAM placement, pins, taps
# Usage: openroad -exit flow/floorplan.tcl

source flow/settings.tcl
set_thread_count $threads

# Kit, netlist, constraints
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_verilog $flow_dir/synth.v
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan replacement
# Each DFFHQN becomes the SDFH of its drive, under its own name. The scan input stays open until
# the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan replacement: $replaced flops"

# ABC's buffer chains on high-fanout nets are removed; the resizer rebuilds them once placed
remove_buffers

read_sdc $sdc_func

# Outline and pins, frozen as release 1.2 had them
# The die and every signal pin's shape come from release 1.2's abstract, and the core lies
# die_margin inside the die. The netlist's area gives the starting utilization alone, since an
# outline derived from it moves with every change of the netlist.
proc frozen_die {width height} { set ::frozen_die [list $width $height] }
proc frozen_pin {name layer x0 y0 x1 y1} { lappend ::frozen_pins [list $name $layer $x0 $y0 $x1 $y1] }
set frozen_pins {}
source flow/frozen_pins.tcl
lassign $frozen_die die_width die_height

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_x1  [expr {$die_width / double($dbu)}]
set die_y1  [expr {$die_height / double($dbu)}]
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_x1 - $die_margin}]
set core_y1 [expr {$die_y1 - $die_margin}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, %.1f%% at the start" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area "0 0 $die_x1 $die_y1" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
# The netlist's cell area stays in the database, so later checks can hold the outline to it
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area
source $kit_dir/make_tracks.tcl

# SRAMs, found by master, then placed by name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { dict set srams [$inst getName] $inst }
}
set sram_width  [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]

# The SRAM's M4 pins lie 0.060 um above a multiple of 0.048 um, as the M4 tracks do: a row in
# R0 or MY sits on a multiple of 0.048, and a row flipped in y 0.024 above one.
set pin_grid 0.048
set north_y [expr {floor(($core_y1 - $sram_height) / $pin_grid) * $pin_grid}]
set south_y [expr {ceil(($core_y0 - 0.024) / $pin_grid) * $pin_grid + 0.024}]
set placed {}

# Luma rows: pairs whose pin edges face a channel, pairs back to back, from the west edge
dict for {side banks} $luma_banks {
  set y [expr {$side eq "north" ? $north_y : $south_y}]
  set x $core_x0
  set index 0
  foreach {name orient} $banks {
    if {![dict exists $srams $name]} { error "SRAM $name not found" }
    place_macro -macro_name $name -location "$x $y" -orientation $orient -exact
    lappend placed $name
    set x [expr {$x + $sram_width + ($index % 2 == 0 ? $luma_channel : 0.0)}]
    incr index
  }
}

# Queue SRAMs in the east corners, unmirrored, pins facing west
# Both are in R0, so the south one sits on a multiple of the pin grid, not on the flipped rows' y.
set queue_south_y [expr {ceil($core_y0 / $pin_grid - 1e-6) * $pin_grid}]
dict for {side name} $queue_banks {
  if {![dict exists $srams $name]} { error "SRAM $name not found" }
  set y [expr {$side eq "north" ? $north_y : $queue_south_y}]
  set x [expr {$core_x1 - $sram_width}]
  place_macro -macro_name $name -location "$x $y" -orientation R0 -exact
  lappend placed $name
}

foreach name [dict keys $srams] {
  if {$name ni $placed} { error "SRAM $name has no place in the floorplan" }
}

# Keep-out halo on every SRAM
set halo [expr {round($macro_halo * $dbu)}]
dict for {name inst} $srams {
  if {[$inst getHalo] eq "NULL"} { odb::dbBox_create $inst $halo $halo $halo $halo }
  $inst setPlacementStatus FIRM
}

# Pins, each on its frozen shape
set tech [$db getTech]
foreach pin $frozen_pins {
  lassign $pin name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: the netlist has no port $name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} { error "pins: port [$bterm getName] has no frozen pin" }
}
puts "pins: [llength $frozen_pins] frozen pins"

# Taps, with rows cut around the halos
# Rows left narrower than row_min_width beside an SRAM would get no taps, so they are removed.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

report_design_area
write_db $flow_dir/floorplan.odb
