# Sign-off configuration of ccalf_stats, flat on ASAP7
include = "signoff/ccalf_stats.limits.toml"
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
