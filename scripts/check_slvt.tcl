# SLVT share of the standard cells against the specification's limit of 32%
# Usage: openroad -exit scripts/check_slvt.tcl   (CHECK_DB=file.odb or CHECK_NETLIST=file.v; default the final database)

source flow/settings.tcl
set limit 0.32

proc fail {message} {
  puts "slvt: FAIL $message"
  exit 1
}

# Design
if {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
  if {![file exists $source]} { fail "$source not found" }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  read_verilog $source
  link_design $top
} else {
  set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
  if {![file exists $source]} { fail "$source not found" }
  read_db $source
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$source holds no design" }

# Count
# Every standard-cell instance counts, tie cells included. Fillers, decaps and taps are left out,
# because a netlist has none of them and the share must read the same before and after placement.
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { fail "[$inst getName] has master $name of no known Vt" }
  dict incr counts $vt
  incr total
}
if {$total == 0} { fail "no standard cells in $source" }

set share [expr {double([dict get $counts SL]) / $total}]
puts [format "slvt: %d cells in %s, LVT %d, RVT %d, SLVT %d (%.2f%%, limit %.0f%%)" $total $source \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} { fail [format "SLVT share %.2f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]] }
puts "slvt: PASS"
