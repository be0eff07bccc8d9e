kind = "block"
kit = "asap7"
cells = 174000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 0.74

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.74
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "rr_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "rp*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "ms*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "sn*"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_gbps"
min = 345.0

[[goal]]
figure = "bench_latency_cycles"
max = 6

# Outline fixed at RTL freeze: die 472.284 x 121.230 um from 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 57250.0
max = 57260.0
