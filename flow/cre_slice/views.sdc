# cre_slice constraints for its timing views (ps)

source [file join [file dirname [info script]] .. .. constraints cre_slice_func.sdc]

# The top derates the slice's arcs as it derates its own cells, so the views
# carry no derate of their own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 1.0 $typical_only
    set_timing_derate -late -cell_delay 1.0 $typical_only
}
