# Each timing corner in a mode of its own
#
# The layout opens with the slow corner's libraries alone, in one unnamed scene
# (CORNERS unset). Once the clock tree stands, this makes that scene the slow
# corner's, adds the fast corner as the scene of a second mode, and reads the
# flow constraints into each mode with that corner's role. Each scene names
# its libraries, since a library read later gives its delays to the scenes
# that don't. Each mode
# then gives vclk_core its own corner's mean register arrival as latency and
# takes its own corner's derates, as sign-off does in one session a corner, so
# that repair and reports see the port timing that sign-off sees at each
# corner. With both corners in one mode, vclk_core could only take the least
# mean as early latency and the greatest as late, which put the slow corner's
# hold and the fast corner's output hold up to 170 ps off.
#
# Sourced by the hooks after the tree; the constraints' scripts read
# ::FLOW_CORNER for the corner of the mode that they are read into. The
# parasitics command (an estimate, or extraction on a routed level) runs once
# both scenes stand and before the constraints, which take the mean arrivals
# from it.

proc time_corners_apart {parasitics} {
    if {![info exists ::corner_modes_built]} {
        set_mode slow
        define_scene slow -mode slow -liberty $::env(SLOW_LIB_FILES)
        foreach lib $::env(FAST_LIB_FILES) {
            read_liberty $lib
        }
        set_mode fast
        define_scene fast -mode fast -liberty $::env(FAST_LIB_FILES)
        set ::corner_modes_built 1
    }
    set ::clock_tree_built 1
    uplevel #0 $parasitics
    foreach corner {fast slow} {
        set ::FLOW_CORNER $corner
        read_sdc -mode $corner $::env(CRE_SDC)
        foreach clock [all_clocks] {
            if {[llength [get_property $clock sources]]} {
                set_propagated_clock $clock
            }
        }
    }
    unset ::FLOW_CORNER
    # The slow mode is left the mode of commands, so that the stage's SDC
    # holds the slow corner's constraints.
    set_mode slow
}

