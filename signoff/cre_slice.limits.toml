# Forsterite-CRE slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 124000

[limits]
# IR share of the 3% budget, slice 0.6 and top 2.4
ir_drop_pct = 0.6
clock_slew_ps = 45

[timing]
max_slew_ns = 0.075
max_fanout = 24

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

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.8
macro_mw.fakeregfile_64x64 = 1.5

# outline at RTL freeze, sized for 62% utilization (139.59 x 150.66 um)
[[goal]]
figure = "die_area_um2"
max = 21100

# release 1.1: workload power at most 57.5 mW (62.7 mW at release 1.0,
# of which 17.3 mW is standard cells and clock tree)
[[goal]]
figure = "power_mw"
max = 57.5
