# Deliberate test fault: two cells in five swapped to their SLVT twins, written back into the database, for the SLVT check to catch
# Usage: openroad -exit tests/faults/slvt_swap.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "slvt_swap: $swapped cells swapped to SLVT"
write_db $database
