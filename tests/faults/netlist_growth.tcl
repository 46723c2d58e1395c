# Deliberate test fault: unplaced buffers worth 8% of the core added to the database, for the utilization check to catch
# Usage: openroad -exit tests/faults/netlist_growth.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $buffer_cell]

# Eight points are more than the 6.5 points between the lowest and the highest utilization that pass.
set core [$block getCoreArea]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.08 * [$core dx] * [$core dy] / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master netlist_growth_$index
}
puts "netlist_growth: $count buffers added"
write_db $database
