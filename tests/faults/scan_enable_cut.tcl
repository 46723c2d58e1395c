# Deliberate test fault: one scan flop's SE moved from scan_en to a tie-low net, written back into the database, for the scan flush to catch
# Usage: openroad -exit tests/faults/scan_enable_cut.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]

set low ""
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master] && $low eq ""} { set low [[$inst findITerm L] getNet] }
  if {[string match SDFH* $master]} { lappend flops $inst }
}
if {$low eq "" || $low eq "NULL" || [llength $flops] == 0} { error "scan_enable_cut: no tie-low net or no scan flop" }

# A flop from the middle of the instance list, so that it sits inside a chain
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan_enable_cut: [$flop getName] SE on [$low getName]"

write_db $database
