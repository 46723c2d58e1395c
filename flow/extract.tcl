# Parasitics of a routed database, extracted with the kit's rules
# Usage: EXTRACT_DB=file.odb EXTRACT_SPEF=file.spef openroad -exit flow/extract.tcl

source flow/settings.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
