# Abstract and one corner's timing view of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
# VIEW_NAME names a variant of the corner's view, such as slow_aged, written
# from other libraries; by default the view takes the corner's name.
set view $corner
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
    set view $::env(VIEW_NAME)
}

# Extraction reaches the timer only through a SPEF. Without the read the
# views had no wire delay, and the slice's insertion read 166 ps for 223.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_DIR)/${design}_$view.spef
write_spef $spef
read_spef $spef
write_timing_model -library_name ${design}_$view $::env(VIEW_DIR)/${design}_$view.lib

# Mean clock insertion delay of the registers, in ps, for the level above
set ::clock_tree_built 1
set channel [open $::env(VIEW_DIR)/${design}_$view.insertion w]
puts $channel [format %.1f [mean_clock_arrival $::env(CLOCK_TRUNK_PORT)]]
close $channel

if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
