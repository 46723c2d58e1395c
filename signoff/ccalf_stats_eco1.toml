# Sign-off configuration of ccalf_stats_eco1: the flow's final layout with its clock trunk rerouted
# by a metal-only ECO
include = ["signoff/ccalf_stats_eco1.limits.toml", "signoff/ccalf_stats.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

# Wires and vias only: every cell, place, pin and connection of the flow's final layout stays, and
# so do the wires and vias from V7 up. The ECO may touch M1 to M7 and V1 to V6, where the trunk
# nets run.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO reroutes the clock trunk nets on M5 and M6 with via stacks down to their pins on M1, routes again the few held nets that the router's check names beside them, and gives the two handshake nets into the ring node's synchronizers an open branch on M2 to M4 for hold; it routes nothing new above M6, but a trunk net of the flow's final layout can have a short M7 wire, which goes with it (in run release-6, net4138 had one of 1.15 um)"

[[mode]]
name = "func"
sdc = ["constraints/ccalf_stats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccalf_stats_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_ring"]
reason = "lockup latch between the core-clock part of scan chain 8 and its ring-clock tail"

# Committed hand-off views, renewed by make publish-views from a signed-off build of the ECO
[[rebuilt]]
built = "build/eco1/flow/views/ccalf_stats.lef"
committed = "views/ccalf_stats.lef"

[[rebuilt]]
built = "build/eco1/flow/views/ccalf_stats_SS.lib"
committed = "views/ccalf_stats_SS.lib"

[[rebuilt]]
built = "build/eco1/flow/views/ccalf_stats_TT.lib"
committed = "views/ccalf_stats_TT.lib"

[[rebuilt]]
built = "build/eco1/flow/views/ccalf_stats_FF.lib"
committed = "views/ccalf_stats_FF.lib"

[[rebuilt]]
built = "build/eco1/flow/views/ccalf_stats_func.sdc"
committed = "views/ccalf_stats_func.sdc"

[[rebuilt]]
built = "build/eco1/flow/views/ccalf_stats_shift.sdc"
committed = "views/ccalf_stats_shift.sdc"

# Clock-domain crossings between clk and ring_clk, and the two reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_core_settings.commit_acknowledge_reg", "u_core_settings.status_request_reg", "u_ring_node.commit_request_reg", "u_ring_node.status_acknowledge_reg"]
reason = "four-phase commit and status handshakes, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_width*", "u_ring_node.staging_height*", "u_ring_node.staging_coeff*"]
reason = "staging registers are held from the commit request until its acknowledge falls, and the core copies them under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_settings.status_word*"]
reason = "status word held while the status request is high; the ring captures it under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "reset pins, asynchronous, each into its own domain's reset synchronizer"

# Faults of the own checks, each damaging the ECO's final layout in the file that its check reads.
# One damaged layout breaks all three manufacturability rules, and each rule's report is judged on
# it alone.
[[fault]]
name = "rule_breaks_trunk"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env BUILD_DIR=build/eco1 CHECK_RULES=trunk sh flow/signoff.sh check_rules"
says = "violations in build/eco1/flow/final.odb"
needs = ["build/eco1/flow/final.odb"]

[[fault]]
name = "rule_breaks_tracks"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env BUILD_DIR=build/eco1 CHECK_RULES=tracks sh flow/signoff.sh check_rules"
says = "violations in build/eco1/flow/final.odb"
needs = ["build/eco1/flow/final.odb"]

[[fault]]
name = "rule_breaks_padding"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env BUILD_DIR=build/eco1 CHECK_RULES=padding sh flow/signoff.sh check_rules"
says = "violations in build/eco1/flow/final.odb"
needs = ["build/eco1/flow/final.odb"]

[[fault]]
name = "scan_enable_cut"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/scan_enable_cut.tcl"
command = "env BUILD_DIR=build/eco1 sh flow/signoff.sh scan_flush"
says = "a chain did not flush"
needs = ["build/eco1/flow/final.odb"]

[[fault]]
patch = "tests/faults/reset_never.patch"
command = "env BUILD_DIR=build/eco1 sh flow/signoff.sh four_state"
says = "control outputs unknown after reset"

[[fault]]
name = "slvt_swap"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/slvt_swap.tcl"
command = "env BUILD_DIR=build/eco1 sh flow/signoff.sh slvt"
says = "is over 32%"
needs = ["build/eco1/flow/final.odb"]

[[fault]]
name = "netlist_growth"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/netlist_growth.tcl"
command = "env BUILD_DIR=build/eco1 sh flow/signoff.sh utilization"
says = "of the frozen core"
needs = ["build/eco1/flow/final.odb"]

[[fault]]
name = "clock_buffer_shrink_SS"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env BUILD_DIR=build/eco1 CORNER=SS MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/eco1/flow/final.odb", "build/eco1/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "clock_buffer_shrink_TT"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env BUILD_DIR=build/eco1 CORNER=TT MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/eco1/flow/final.odb", "build/eco1/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "clock_buffer_shrink_FF"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env BUILD_DIR=build/eco1 CORNER=FF MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/eco1/flow/final.odb", "build/eco1/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "power_pins_missing"
build = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit tests/faults/power_pins_missing.tcl"
command = "env BUILD_DIR=build/eco1 timeout 900 openroad -no_init -exit scripts/power_sources.tcl"
says = "has no M7 pin of VSS"
needs = ["build/eco1/flow/final.odb"]
