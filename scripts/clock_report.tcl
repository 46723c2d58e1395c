# Figures of the clock trees at one corner, in func mode: insertion delay at the registers, the
# spread of the port registers' arrivals around the mean, clock-tree pin slew, clock power, and
# the cells that the tree and the hold repair added
# Usage: CORNER=SS|TT|FF openroad -exit scripts/clock_report.tcl
#        (CHECK_DB and CHECK_SPEF name other files; default the final database and its SPEF view)
# A report, not a check: it fails only where it cannot measure.

source flow/settings.tcl

proc fail {message} {
  puts "clock report: FAIL $message"
  exit 1
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} { fail "CORNER must be SS, TT or FF" }
set corner $::env(CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_dir/views/${top}_$corner.spef"}]
# CHECK_SPEF=none estimates the wires from the placement, for a database before routing
foreach file [list $database $spef] {
  if {$file ne "none" && ![file exists $file]} { fail "$file not found" }
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
if {$spef eq "none"} {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# Insertion delay: the mean of each register's early and late arrival at its active edge, as the
# port budgets count it
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { fail "no register arrivals of clk" }
set arrivals {}
dict for {pin scenes} $pins { dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $scenes] 0] * 1e12}] }
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "clock report %s: clk insertion delay at %d register pins: mean %.1f ps, min %.1f ps, max %.1f ps" \
  $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Port registers: the registers that an input port reaches and those that reach an output port
set port_registers {}
proc add_register {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  foreach full [list $inst/CLK $inst/clk] {
    if {[dict exists $::arrivals $full]} { dict set ::port_registers $full [dict get $::arrivals $full] }
  }
}
set inputs [get_ports -quiet {luma_* chroma_* stats_ready}]
set outputs [get_ports -quiet {luma_ready chroma_ready stats_data* stats_last stats_valid}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  add_register [get_property $path startpoint]
}
if {![dict size $port_registers]} { fail "no registers found on the port paths" }
set offsets [lmap value [dict values $port_registers] { expr {$value - $mean} }]
puts [format "clock report %s: %d port registers, arrival from %+.1f to %+.1f ps around the mean" \
  $corner [dict size $port_registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Slew at every pin of the clock nets
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
}
puts [format "clock report %s: worst clock-tree pin slew %.1f ps at %s" $corner $worst $worst_pin]

# Cells of the tree and of the hold repair
set counts {gates 0 tree 0 hold 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { dict incr counts gates }
  if {[regexp {^hold} [$inst getName]]} { dict incr counts hold }
  if {![regexp {^(BUF|INV|CKINV)} $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr counts tree
    }
  }
}
puts "clock report $corner: [dict get $counts gates] clock gates, [dict get $counts tree] buffers and inverters driving clock nets, [dict get $counts hold] hold buffers"

# Clock power, with the SDC's default activity
report_power
