# Forsterite-CRE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
# IR share of the 3% budget, slice 0.6 and top 2.4
ir_drop_pct = 2.4
clock_slew_ps = 45

[timing]
max_slew_ns = 0.075
max_fanout = 24

[[timing.clock]]
name = "clk_ts"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ntf_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "wnd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "strap_*"
modes = ["func"]
input_ns = [0.0, 0.475]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# throughput and latency, printed by the bench
[[goal]]
figure = "bench_min_spread_rate_permille"
min = 1000

[[goal]]
figure = "bench_min_single_flow_rate_permille"
min = 333

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 18

# outline at RTL freeze, four slices in one row over the south strip (596.5 x 197.9 um)
[[goal]]
figure = "die_area_um2"
max = 118100

# release 1.1: workload power, slices included, at most 266.0 mW (291.6 mW
# at release 1.0: four slices of 62.7 mW and 40.8 mW of the top's own)
[[goal]]
figure = "power_mw"
max = 266.0
