# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps on free tracks as the block's pins
# Usage: openroad -exit flow/pdn.tcl

source flow/settings.tcl
set_thread_count $threads

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# VDD and VSS take the two free tracks of one group of three, so the reserved track (index 0
# mod 3 from the kit's offset) on either side stays clear. Stripe offsets count from the core's
# lower-left corner to the first strap's centre line.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set group_pitch [expr {3 * $m7_track_pitch}]
set first_group [expr {ceil(($core_x0 - $m7_track_offset) / $group_pitch)}]
set vdd_track [expr {$m7_track_offset + ($first_group * 3 + 1) * $m7_track_pitch}]
set m7_offset [format %.3f [expr {$vdd_track - $core_x0}]]
set m7_pitch [format %.3f [expr {$m7_strap_groups * $group_pitch}]]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_track_pitch - $m7_strap_width}] -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array stands 34 nm apart; the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid
# M5 straps cross each SRAM's M4 supply pins, which run the width of the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/pdn.odb
