# Abstract and one corner's timing view of the placed slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name cre_slice_$corner $::env(VIEW_DIR)/cre_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cre_slice.lef
}
