# Staffa-CCALF statistics engine, metal-only ECO 1 on the flow's final layout: the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 98000                 # twice the planned 49,000 cells

[limits]
ir_drop_pct = 2.0             # static drop per rail

[power]
macro_mw.fakeram_256x64 = 3.0 # each SRAM taken as active

[routing]
top_layer = "M7"              # M8 and M9 carry the top's power
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.952          # crossings and asynchronous inputs: one core period

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks, scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

# ports, functional mode
[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "chroma_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "stats_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput: one CTU's Cb and Cr blocks
[[goal]]
figure = "bench_ctu_cycles"
max = 4096

# frozen outline at RTL freeze: 199.476 x 154.440 um, 1.3:1 core at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 30806
max = 30808
