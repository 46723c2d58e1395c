# Deliberate test fault: the VSS pin shapes removed, written back into the database, for the power-source generator to refuse
# Usage: openroad -no_init -exit tests/faults/power_pins_missing.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set bterm [[ord::get_db_block] findBTerm VSS]
if {$bterm eq "NULL"} { error "power_pins_missing: $database has no VSS port" }

# The port stays, its pins go
set removed 0
foreach bpin [$bterm getBPins] {
  incr removed [llength [$bpin getBoxes]]
  odb::dbBPin_destroy $bpin
}
if {$removed == 0} { error "power_pins_missing: VSS has no pin shape to remove" }
puts "power_pins_missing: $removed VSS pin shapes removed"
write_db $database
