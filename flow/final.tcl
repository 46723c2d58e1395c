# Final database, DEF and netlist, from the second ECO round's database
# Usage: openroad -exit flow/final.tcl

source flow/settings.tcl
set_thread_count $threads

# The GDS of an earlier run must not stand in for this one
file delete -force $flow_dir/final.gds

set source $flow_dir/eco2.odb
puts "final: from $source"
read_db $source
if {![design_is_routed]} { error "final: $source has unrouted nets" }

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $physical_cells $flow_dir/final.v
