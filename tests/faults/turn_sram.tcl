# Deliberate test fault: one luma SRAM of the placed database turned to R0, for the floorplan check to catch
# Usage: openroad -exit tests/faults/turn_sram.tcl   (CHECK_DB=file.odb names the database to damage)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
read_db $database
set sram [[ord::get_db_block] findInst u_luma_store.u_bank_h0_p0.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM
write_db $database
