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

# Liberty of the slow and the fast corner. The SRAM's one view serves both.
proc read_slow_and_fast {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib $::slow_libs { read_liberty $lib }
  foreach lib $::fast_libs { if {$lib ne $::sram_lib} { read_liberty $lib } }
}

# Scenes: sign-off's two modes, func and shift, each at the given corners (slow, fast), named
# MODE_CORNER, slow first since the tree is characterised at the first scene. With a SPEF, every
# scene reads its parasitics. flow/timing.tcl defines each mode's scenes just before it reads the
# mode's SDC: OpenSTA left a mode unconstrained when every scene was defined ahead of the SDCs.
proc define_flow_scenes {corners {spef ""}} {
  set ::flow_corners $corners
  set ::flow_spef ""
  if {$spef ne ""} {
    read_spef -name extracted $spef
    set ::flow_spef extracted
  }
}
