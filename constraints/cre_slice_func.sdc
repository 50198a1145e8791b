# cre_slice, functional mode (ps)

# clk_core
# Setup and hold uncertainty are set apart because their sources differ
# (Clock modeling: period, skew and uncertainty, section 1.3).
create_clock -name clk_core -period 952 -waveform {0 476} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Port clock
# The top's strip registers stand outside the slice, so the port delays count
# from a virtual clock (Clock modeling: period, skew and uncertainty, section
# 1.3).
create_clock -name vclk_core -period 952 -waveform {0 476}
set_clock_uncertainty -setup 30 [get_clocks vclk_core]
set_clock_uncertainty -hold 8 [get_clocks vclk_core]

# Limits and derates
source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] derate.sdc]

# Scan enable
# Sign-off holds scan_en at the value its mode passes in SCAN_EN. The flow
# leaves it free, so that the shift paths get hold repair.
if {[info exists ::SCAN_EN]} {
    # Scan shift is a mode of its own, timed from the shift constraints.
    set_case_analysis $::SCAN_EN [get_ports scan_en]
}

# Port budgets
# Every slice input is captured by a flop of the slice and every output leaves
# from one, and the top launches and captures them in its strip registers. We
# give the top 380 ps of each 952 ps cycle, for its flop's clock to output, the
# strip wire and the skew between the two trees, and keep 572 ps (60%), less
# the 30 ps of uncertainty, for the path between pin and flop inside the slice.
# Each budget counts from the registers' mean clk_core edge.
source [file join [file dirname [info script]] port_clock.sdc]
set_input_delay -clock vclk_core -max 380 [all_inputs -no_clocks]
set_input_delay -clock vclk_core -min 0 [all_inputs -no_clocks]
set_output_delay -clock vclk_core -max 380 [all_outputs]
set_output_delay -clock vclk_core -min 0 [all_outputs]
