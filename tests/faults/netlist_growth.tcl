# Deliberate test fault: buffers worth 3% of the core added to a copy of the floorplan, for the utilization check to catch
# Usage: openroad -exit tests/faults/netlist_growth.tcl   (CHECK_DB names the database to copy; the copy is build/checks/faults/netlist_growth.odb)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/floorplan.odb"}]
set copy build/checks/faults/netlist_growth.odb
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $buffer_cell]

set core [$block getCoreArea]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.03 * [$core dx] * [$core dy] / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master netlist_growth_$index
}
puts "netlist_growth: $count buffers added"
file mkdir [file dirname $copy]
write_db $copy
