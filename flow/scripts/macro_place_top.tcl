# Slices and spill queues

source [file join $::env(CRE_ROOT) flow scripts util.tcl]
source [file join $::env(CRE_ROOT) flow scripts slices_top.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top

# Slices in one row along the north edge, all R0
set slices [macros_of cre_slice]
if {[llength $slices] != 4} {
    utl::error FLW 30 "expected four slices, found [llength $slices]"
}
foreach slice $slices origin [slice_origins] {
    place_macro -macro_name [$slice getName] -location $origin -orientation R0 -exact
}
set slice_bottom [lindex [slice_origins] 0 1]
set m3_pitch [expr {[[[ord::get_db_tech] findLayer M3] getPitch] / double($unit)}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($unit)}]

# Spill queues, taken in name order: requests of slices 0-1, requests of
# slices 2-3, window updates
# The request queues sit under the channels of their slice pairs and face the
# final arbiter over the middle of the edge. The window-update queue sits over
# its pins in the east third and faces the merge to its west.
set queues [macros_of fakeregfile_128x64]
if {[llength $queues] != 3} {
    utl::error FLW 31 "expected three spill queues, found [llength $queues]"
}
lassign [size_of [lindex $queues 0]] queue_width queue_height
set strip_height [expr {$slice_bottom - $core_bottom}]
set queue_bottom [down_to [expr {$core_bottom + ($strip_height - $queue_height) / 2}] $m4_pitch]
set pair_centres {}
foreach {west east} {0 1 2 3} {
    lassign [box_of [[lindex $slices $west] getBBox]] - - west_right -
    lassign [box_of [[lindex $slices $east] getBBox]] east_left - - -
    lappend pair_centres [expr {($west_right + $east_left) / 2}]
}
set window_centre [expr {$die_right - ($die_right - $die_left) / 6.0}]
foreach queue $queues centre [list {*}$pair_centres $window_centre] orient {MY R0 R0} {
    place_macro -macro_name [$queue getName] \
        -location [list [down_to [expr {$centre - $queue_width / 2}] $m3_pitch] $queue_bottom] -orientation $orient
}

foreach inst [concat $slices $queues] {
    $inst setPlacementStatus FIRM
}
