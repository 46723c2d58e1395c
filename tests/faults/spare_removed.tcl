# Deliberate test fault: one spare NAND2 removed, written back into the database, for the spare check to catch
# Usage: openroad -exit tests/faults/spare_removed.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]

set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_nand2$} [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} { error "spare_removed: no spare NAND2 in $database" }

# The spares are dont_touch, which would refuse the removal
set name [$spare getName]
$spare setDoNotTouch 0
odb::dbInst_destroy $spare
puts "spare_removed: $name removed"

write_db $database
