# One mode of a routed level at one corner, written as a plain SDC for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)

# Hand-off parasitics
# The mean register arrival that vclk_core takes as latency is measured on the
# SPEF that the chip team gets, so that their session sees the same edge.
read_spef $::env(HANDOFF_DIR)/$design.spef

# Sign-off settings of the mode
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
if {$mode eq "func"} {
    set ::SCAN_EN 0
}
foreach sdc $::env(HANDOFF_MODE_SDC) {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}

set output $::env(HANDOFF_DIR)/${design}_${mode}_$::env(CORNERS).sdc
file delete $output
write_sdc -digits 6 $output

# Units
# The written numbers are in the kit's units (ps, fF) but the file does not
# say so. A set_units line makes a reader whose libraries use other units
# warn instead of timing with values off by a factor of 1000.
set channel [open $output]
set text [read $channel]
close $channel
set marker "current_design $design\n"
set at [string first $marker $text]
if {$at < 0} {
    error "no current_design line in $output"
}
set at [expr {$at + [string length $marker]}]
set channel [open $output w]
puts -nonewline $channel "[string range $text 0 $at-1]set_units -time ps -capacitance fF\n[string range $text $at end]"
close $channel
