# vclk_core latency from the registers' mean clk_core arrival

# Once the tree is built, vclk_core takes the mean clk_core arrival at the
# registers as its source latency, so every port budget counts from the mean
# clock edge inside. Before the tree it stays at 0. The mean is one corner's:
# sign-off times one corner a session, and the layout reads these constraints
# into one mode a corner and names the mode's corner in FLOW_CORNER. A single
# latency can't serve two corners, whose means lie about 170 ps apart, so a
# session with several corners and no corner named stops here.
source /opt/signoff/sdc.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info exists ::FLOW_CORNER]} {
        set core_arrival [mean_clock_arrival clk_core $::FLOW_CORNER]
    } else {
        set core_arrival [mean_clock_arrival clk_core]
    }
    set_clock_latency -source $core_arrival [get_clocks vclk_core]
}
