# Sign-off configuration of ccalf_stats, flat on ASAP7: the flow's final layout before ECO 1
include = ["signoff/ccalf_stats.limits.toml", "signoff/ccalf_stats.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

# The committed hand-off views are those of the ECO's level, signoff/ccalf_stats_eco1.toml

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
# The trunk rule fails on the final layout itself (signoff/pending), so its report has no fault.
[[fault]]
name = "rule_breaks_tracks"
build = "timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env CHECK_RULES=tracks sh flow/signoff.sh check_rules"
says = "violations in build/flow/final.odb"
needs = ["build/flow/final.odb"]

[[fault]]
name = "rule_breaks_padding"
build = "timeout 900 openroad -no_init -exit tests/faults/rule_breaks.tcl"
command = "env CHECK_RULES=padding sh flow/signoff.sh check_rules"
says = "violations in build/flow/final.odb"
needs = ["build/flow/final.odb"]

[[fault]]
name = "scan_enable_cut"
build = "timeout 900 openroad -no_init -exit tests/faults/scan_enable_cut.tcl"
command = "sh flow/signoff.sh scan_flush"
says = "a chain did not flush"
needs = ["build/flow/final.odb"]

[[fault]]
patch = "tests/faults/reset_never.patch"
command = "sh flow/signoff.sh four_state"
says = "control outputs unknown after reset"

[[fault]]
name = "slvt_swap"
build = "timeout 900 openroad -no_init -exit tests/faults/slvt_swap.tcl"
command = "sh flow/signoff.sh slvt"
says = "is over 32%"
needs = ["build/flow/final.odb"]

[[fault]]
name = "netlist_growth"
build = "timeout 900 openroad -no_init -exit tests/faults/netlist_growth.tcl"
command = "sh flow/signoff.sh utilization"
says = "of the frozen core"
needs = ["build/flow/final.odb"]

[[fault]]
name = "clock_buffer_shrink_SS"
build = "timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env CORNER=SS MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/flow/final.odb", "build/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "clock_buffer_shrink_TT"
build = "timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env CORNER=TT MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/flow/final.odb", "build/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "clock_buffer_shrink_FF"
build = "timeout 900 openroad -no_init -exit tests/faults/clock_buffer_shrink.tcl"
command = "env CORNER=FF MODE=func timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl"
says = "clock-tree pins over"
needs = ["build/flow/final.odb", "build/flow/views/ccalf_stats_*.spef"]

[[fault]]
name = "power_pins_missing"
build = "timeout 900 openroad -no_init -exit tests/faults/power_pins_missing.tcl"
command = "timeout 900 openroad -no_init -exit scripts/power_sources.tcl"
says = "has no M7 pin of VSS"
needs = ["build/flow/final.odb"]
