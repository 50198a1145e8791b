# cre_top, functional mode (ps, fF)

# clk_core
# Setup and hold uncertainty are set apart because their sources differ: setup
# carries jitter and the pre-tree skew budget, hold mostly skew (Clock
# modeling: period, skew and uncertainty, section 1.3).
create_clock -name clk_core -period 952 -waveform {0 476} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ts
create_clock -name clk_ts -period 3200 -waveform {0 1600} [get_ports clk_ts]
set_clock_uncertainty -setup 30 [get_clocks clk_ts]
set_clock_uncertainty -hold 8 [get_clocks clk_ts]

# Port clock
# Port delays need a clock outside the block to count from, so they go on a
# virtual clock with clk_core's period and no source pin (Clock modeling:
# period, skew and uncertainty, section 1.3).
create_clock -name vclk_core -period 952 -waveform {0 476}
set_clock_uncertainty -setup 30 [get_clocks vclk_core]
set_clock_uncertainty -hold 8 [get_clocks vclk_core]

# clk_ts to clk_core
# clk_ts comes from the MAC time base and has no phase relation to clk_core.
# Such a pair is usually declared as asynchronous clock groups (SDC
# constraints: clock definition notes, sections 2 and 3), but a group would
# leave the crossing with no limit at all. The only clk_ts signal that clk_core
# reads is the Gray-coded time count, through two-flop synchronizers and a
# filter that waits for two equal samples, so we bound it instead: every bit
# lands within half a core cycle, and a mixed count can't pass the filter.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core] 476
# Hold between the two clocks has no meaning, since their edges drift freely.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]

# Limits and derates
source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] derate.sdc]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable
# Sign-off holds scan_en at the value its mode passes in SCAN_EN. The flow
# leaves it free, so that the shift paths get hold repair.
if {[info exists ::SCAN_EN]} {
    # Scan shift is a mode of its own, timed from the shift constraints.
    set_case_analysis $::SCAN_EN [get_ports scan_en]
} else {
    # scan_en only moves while the clocks are stopped for test. Left free it
    # also reaches the clk_ts flops, so bound it there as a crossing.
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ts] 952
    # Hold into clk_ts from a static enable has no meaning.
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_ts]
}

# Resets
# Each reset pin is asynchronous and is sampled by a two-flop synchronizer in
# its own domain. Bound the wire from the pin to that first stage and drop
# hold, which an asynchronous pin can't be held to.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 952
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_ts_n] 952
set_false_path -hold -from [get_ports rst_ts_n]

# Port budgets
# Each budget counts from the registers' mean clk_core edge.
source [file join [file dirname [info script]] port_clock.sdc]

# Notifications in
set_input_delay -clock vclk_core -max 400 [get_ports {ntf_valid ntf_data[*]}]
set_input_delay -clock vclk_core -min 0 [get_ports {ntf_valid ntf_data[*]}]
set_output_delay -clock vclk_core -max 400 [get_ports ntf_ready]
set_output_delay -clock vclk_core -min 0 [get_ports ntf_ready]

# Retransmit requests out
set_output_delay -clock vclk_core -max 380 [get_ports {rtx_valid rtx_data[*]}]
set_output_delay -clock vclk_core -min 0 [get_ports {rtx_valid rtx_data[*]}]
set_input_delay -clock vclk_core -max 380 [get_ports rtx_credit]
set_input_delay -clock vclk_core -min 0 [get_ports rtx_credit]

# Window updates out
set_output_delay -clock vclk_core -max 450 [get_ports {wnd_valid wnd_data[*]}]
set_output_delay -clock vclk_core -min 0 [get_ports {wnd_valid wnd_data[*]}]
set_input_delay -clock vclk_core -max 450 [get_ports wnd_credit]
set_input_delay -clock vclk_core -min 0 [get_ports wnd_credit]

# Straps
set_input_delay -clock vclk_core -max 475 [get_ports {strap_rtx_credits[*] strap_wnd_credits[*]}]
set_input_delay -clock vclk_core -min 0 [get_ports {strap_rtx_credits[*] strap_wnd_credits[*]}]

# Scan ports
# Chains 0 to 18 shift clk_core flops and chain 19 the clk_ts flops, which
# count from their own clock's mean arrival. Each side gets a fifth of the
# period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock vclk_core -max 190 [concat [get_ports scan_en] $core_scan_in]
set_input_delay -clock vclk_core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay -clock vclk_core -max 190 $core_scan_out
set_output_delay -clock vclk_core -min 0 $core_scan_out
set ts_edge [at_mean_arrival clk_ts]
set_input_delay {*}$ts_edge -max 640 [get_ports {scan_in[19]}]
set_input_delay {*}$ts_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ts_edge -max 640 [get_ports {scan_out[19]}]
set_output_delay {*}$ts_edge -min 0 [get_ports {scan_out[19]}]
