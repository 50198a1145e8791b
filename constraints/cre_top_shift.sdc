# cre_top, scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 100 MHz. Setup and hold uncertainty stay
# as in functional mode, set apart (Clock modeling: period, skew and
# uncertainty, section 1.3).
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_ts -period 10000 -waveform {0 5000} [get_ports clk_ts]
create_clock -name vclk_core -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_ts vclk_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ts vclk_core}]

# clk_ts to clk_core
# The two clocks stay unrelated in shift, and each chain holds one domain. A
# netlist without scan flops still has the functional Gray count crossing,
# which keeps its functional bound (see the functional constraints).
set_max_delay -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core] 476
# Hold between the two clocks has no meaning, since their edges are unrelated.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]

# Limits and derates
source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] derate.sdc]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable
# scan_en is left free here, so both the scan and the functional inputs of
# every flop are timed at the shift period. Held at 1 by case analysis, it
# held the clock gates' test enables too, and the timer then found no path
# launched or captured behind a gate: 8,884 endpoints of the slice went
# untimed in shift mode.

# Resets
# The reset pins stay asynchronous in shift. Their bound and the dropped hold
# are those of functional mode.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 952
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_ts_n] 952
set_false_path -hold -from [get_ports rst_ts_n]

# Port budgets
# Each budget counts from the registers' mean clk_core edge, and every port
# gets a fifth of the period on the outside.
source [file join [file dirname [info script]] port_clock.sdc]

# Functional ports
set functional_inputs [get_ports {ntf_valid ntf_data[*] rtx_credit wnd_credit strap_rtx_credits[*] strap_wnd_credits[*]}]
set functional_outputs [get_ports {ntf_ready rtx_valid rtx_data[*] wnd_valid wnd_data[*]}]
set_input_delay -clock vclk_core -max 2000 $functional_inputs
set_input_delay -clock vclk_core -min 0 $functional_inputs

# Scan enable, which the tester changes only between shift and capture
set_input_delay -clock vclk_core -max 2000 [get_ports scan_en]
set_input_delay -clock vclk_core -min 0 [get_ports scan_en]
set_output_delay -clock vclk_core -max 2000 $functional_outputs
set_output_delay -clock vclk_core -min 0 $functional_outputs

# Scan chains
# Chains 0 to 18 shift clk_core flops and chain 19 the clk_ts flops, which
# count from their own clock's mean arrival.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock vclk_core -max 2000 $core_scan_in
set_input_delay -clock vclk_core -min 0 $core_scan_in
set_output_delay -clock vclk_core -max 2000 $core_scan_out
set_output_delay -clock vclk_core -min 0 $core_scan_out
set ts_edge [at_mean_arrival clk_ts]
set_input_delay {*}$ts_edge -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$ts_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ts_edge -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$ts_edge -min 0 [get_ports {scan_out[19]}]
