# Procedures shared by the OpenROAD stages

# Share of standard cells in each Vt flavour, and an error where SLVT passes its limit
proc check_vt_share {limit} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
    dict incr counts $vt
    incr total
  }
  set share [expr {double([dict get $counts SL]) / $total}]
  puts [format "Vt share of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * $share}]]
  if {$share > $limit} { error [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]] }
}

# Slow and fast corners, slow first since the tree is characterised at the first corner
proc read_slow_and_fast {} {
  define_corners slow fast
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
}
