# vclk_core latency from the registers' mean clk_core arrival

# Once the tree is built, vclk_core takes the mean clk_core arrival at the
# registers as its source latency, so every port budget counts from the mean
# clock edge inside. With several corners in one session its early and late
# latency take the least and the greatest mean. Before the tree it stays at 0.
source /opt/signoff/sdc.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[catch {mean_clock_arrival clk_core} core_arrival]} {
        set core_arrival {}
        foreach scene [sta::scenes] {
            # Some timers list scenes as objects, others by name.
            if {[catch {$scene name} corner]} {
                set corner $scene
            }
            lappend core_arrival [mean_clock_arrival clk_core $corner]
        }
    }
    set_clock_latency -source -early [tcl::mathfunc::min {*}$core_arrival] [get_clocks vclk_core]
    set_clock_latency -source -late [tcl::mathfunc::max {*}$core_arrival] [get_clocks vclk_core]
}
