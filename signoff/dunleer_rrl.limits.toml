kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

# clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, each way
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["tick_1ms"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbours
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained workload
[[goal]]
figure = "bench_cycles_per_verdict"
max = 2.0

[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_egress_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline at RTL freeze: 50% starting utilization of the synthesized cell and macro area, about 4:1
[[goal]]
figure = "die_area_um2"
max = 36700
