# cre_slice, scan shift mode (ps)

# Clocks
# Shift runs at 100 MHz. Setup and hold uncertainty stay as in functional
# mode, set apart (Clock modeling: period, skew and uncertainty, section 1.3).
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name vclk_core -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 30 [get_clocks {clk_core vclk_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core vclk_core}]

# Limits and derates
source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] derate.sdc]

# Scan enable
# scan_en is left free here, so both the scan and the functional inputs of
# every flop are timed at the shift period. Held at 1 by case analysis, it
# held the clock gates' test enables too, and the timer then found no path
# launched or captured behind a gate: 8,884 endpoints of the slice went
# untimed in shift mode.

# Port budgets
# Every port gets a fifth of the period on the outside, counted from the
# registers' mean clk_core edge.
source [file join [file dirname [info script]] port_clock.sdc]
set_input_delay -clock vclk_core -max 2000 [all_inputs -no_clocks]
set_input_delay -clock vclk_core -min 0 [all_inputs -no_clocks]
set_output_delay -clock vclk_core -max 2000 [all_outputs]
set_output_delay -clock vclk_core -min 0 [all_outputs]
