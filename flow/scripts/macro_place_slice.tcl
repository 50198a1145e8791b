# Slice memories

source [file join $::env(CRE_ROOT) flow scripts util.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top

set bitmaps [macros_of fakeram_256x128]
set state [macros_of fakeram_256x64]
set base [macros_of fakeram7_256x32]
set queue [macros_of fakeregfile_64x64]
if {[llength $bitmaps] != 4 || [llength $state] != 1 || [llength $base] != 1 || [llength $queue] != 1} {
    utl::error FLW 3 "expected four bitmap memories and one each of state, base and queue"
}
lassign [size_of [lindex $bitmaps 0]] bitmap_width bitmap_height
lassign [size_of $state] state_width state_height
lassign [size_of $base] base_width base_height

# Bitmap row along the north edge
# The pins of each pair face each other across a channel (MY then R0), and
# the second pair's R0 memory faces the state stack across the third channel.
# The backs of the two pairs abut. The three channels share what is left of
# the core width.
# Memory origins go down onto the M4 track pitch, on which the memories' pins
# then sit, so that nothing sticks out of the core.
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($unit)}]
set channel [expr {($core_right - $core_left - 4 * $bitmap_width - $state_width) / 3.0}]
set row_bottom [down_to [expr {$core_top - $bitmap_height}] $pitch]
set x $core_left
foreach inst $bitmaps orient {MY R0 MY R0} gap_after [list $channel 0 $channel $channel] {
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient
    set x [expr {$x + $bitmap_width + $gap_after}]
}

# State stack at the east end
# Both face west. The narrow base memory sits flush with the east edge, so the
# notch that it leaves opens onto the channel and no short rows are made.
# Abutted, the base memory's top M4 supply bar and the state memory's bottom
# one (VDD and VSS) stand 0.048 um apart, under the spacing of such wide
# bars, so the base memory sits four M4 pitches lower.
set stack_gap [expr {4 * $pitch}]
place_macro -macro_name [$state getName] \
    -location [list [expr {$core_right - $state_width}] [down_to [expr {$core_top - $state_height}] $pitch]] \
    -orientation R0
place_macro -macro_name [$base getName] \
    -location [list [expr {$core_right - $base_width}] \
        [down_to [expr {$core_top - $state_height - $stack_gap - $base_height}] $pitch]] \
    -orientation R0

# Notification queue
# It takes the operations from the pins at the west end of the south edge, so
# it sits at the west edge just above them, facing east into the datapath.
set queue_lift 8.0
place_macro -macro_name [$queue getName] \
    -location [list $core_left [down_to [expr {$core_bottom + $queue_lift}] $pitch]] -orientation MY

foreach inst [concat $bitmaps $state $base $queue] {
    $inst setPlacementStatus FIRM
}

# Pin channels
# Each channel carries the pins of the two memories that face into it. Left
# to the placer it fills with logic, and global routing overflows there, so
# the channels get soft blockages: legalization and repair may still use them.
set channel_bottom [expr {round($row_bottom * $unit)}]
set channel_top [expr {round($core_top * $unit)}]
foreach {west east} [list [lindex $bitmaps 0] [lindex $bitmaps 1] [lindex $bitmaps 2] [lindex $bitmaps 3] \
        [lindex $bitmaps 3] $state] {
    set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] $channel_bottom \
        [[$east getBBox] xMin] $channel_top]
    $blockage setSoft
}
