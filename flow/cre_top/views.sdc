# cre_top constraints for its hand-off timing views (ps)

source [file join [file dirname [info script]] .. .. constraints cre_top_func.sdc]

# A driving cell on a clock port would be counted into every arc of the view,
# and the level above derates the arcs as its own cells.
set_drive 0 [get_ports {clk_core clk_ts}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 1.0 $typical_only
    set_timing_derate -late -cell_delay 1.0 $typical_only
}
