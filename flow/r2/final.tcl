# Final database, DEF and netlist, from the routing stage's last step
# Usage: FINAL_SOURCE=file.odb openroad -exit flow/r2/final.tcl

source flow/r2/settings.tcl
set_thread_count $threads

file delete -force $flow_dir/final.gds

set source $::env(FINAL_SOURCE)
puts "final: from $source"
read_db $source
if {![design_is_routed]} { error "final: $source has unrouted nets" }

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $physical_cells $flow_dir/final.v
