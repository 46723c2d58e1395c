# Sign-off configuration of ccalf_stats_r2: the release 2.0 base, built by make signoff-r2
include = ["signoff/ccalf_stats_r2.limits.toml", "signoff/ccalf_stats.power.toml"]
design = "design.json"

[files]
synth = "build/r2/flow/synth.v"
odb = "build/r2/flow/final.odb"
gds = "build/r2/flow/final.gds"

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

# Figures that release 2.0 is compared on with the hand-off layout, recorded without a bound
[[goal]]
figure = "power_mw"

[[goal]]
figure = "cell_area_um2"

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

# Faults of the own checks, each damaging the final layout's file that its check reads. One damaged
# layout breaks all three manufacturability rules, and each rule's report is judged on it alone.
[[fault]]
name = "rule_breaks_trunk"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env BUILD_DIR=build/r2 CHECK_RULES=trunk sh flow/signoff.sh check_rules"
says = "violations in build/r2/flow/final.odb"
needs = ["build/r2/flow/final.odb"]

[[fault]]
name = "rule_breaks_tracks"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env BUILD_DIR=build/r2 CHECK_RULES=tracks sh flow/signoff.sh check_rules"
says = "violations in build/r2/flow/final.odb"
needs = ["build/r2/flow/final.odb"]

[[fault]]
name = "rule_breaks_padding"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env BUILD_DIR=build/r2 CHECK_RULES=padding sh flow/signoff.sh check_rules"
says = "violations in build/r2/flow/final.odb"
needs = ["build/r2/flow/final.odb"]

[[fault]]
name = "scan_enable_cut"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/scan_enable_cut.tcl"
command = "env BUILD_DIR=build/r2 sh flow/signoff.sh scan_flush"
says = "a chain did not flush"
needs = ["build/r2/flow/final.odb"]

[[fault]]
patch = "tests/faults/reset_never.patch"
command = "env BUILD_DIR=build/r2 sh flow/signoff.sh four_state"
says = "control outputs unknown after reset"

[[fault]]
name = "slvt_swap"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/slvt_swap.tcl"
command = "env BUILD_DIR=build/r2 sh flow/signoff.sh slvt"
says = "is over 32%"
needs = ["build/r2/flow/final.odb"]

[[fault]]
name = "netlist_growth"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/netlist_growth.tcl"
command = "env BUILD_DIR=build/r2 sh flow/signoff.sh utilization"
says = "of the frozen core"
needs = ["build/r2/flow/final.odb"]

[[fault]]
name = "clock_buffer_shrink_SS"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env BUILD_DIR=build/r2 CORNER=SS MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/r2/flow/final.odb", "build/r2/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "clock_buffer_shrink_TT"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env BUILD_DIR=build/r2 CORNER=TT MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/r2/flow/final.odb", "build/r2/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "clock_buffer_shrink_FF"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env BUILD_DIR=build/r2 CORNER=FF MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/r2/flow/final.odb", "build/r2/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "power_pins_missing"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/power_pins_missing.tcl"
command = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit scripts/power_sources.tcl"
says = "has no M7 pin of VSS"
needs = ["build/r2/flow/final.odb"]

[[fault]]
name = "spare_removed"
build = "env BUILD_DIR=build/r2 timeout 900 openroad -no_init -exit tests/faults/spare_removed.tcl"
command = "env BUILD_DIR=build/r2 sh flow/signoff.sh spares"
says = "spares: FAIL"
needs = ["build/r2/flow/final.odb"]
