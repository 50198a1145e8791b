# Where the four slices stand along the north edge

# Lower-left corners of the slices, west to east, in microns. The slices'
# pins sit on M3 tracks of their own, so each origin goes onto the M3 pitch to
# keep them on the top's tracks.
proc slice_origins {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set master [[ord::get_db] findMaster cre_slice]
    set slice_width [expr {[$master getWidth] / double($unit)}]
    set slice_height [expr {[$master getHeight] / double($unit)}]
    lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
    set channel $::env(SLICE_CHANNEL)
    set row_width [expr {4 * $slice_width + 3 * $channel}]
    set m3_pitch [expr {[[$tech findLayer M3] getPitch] / double($unit)}]
    set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($unit)}]
    set x [down_to [expr {$core_left + ($core_right - $core_left - $row_width) / 2}] $m3_pitch]
    set y [down_to [expr {$core_top - $slice_height}] $m4_pitch]
    set step [expr {round(($slice_width + $channel) / $m3_pitch) * $m3_pitch}]
    set origins {}
    for {set index 0} {$index < 4} {incr index} {
        lappend origins [list [expr {$x + $index * $step}] $y]
    }
    return $origins
}

# Centre x of a slice pin, in microns, for the slice at an origin
proc slice_pin_x {origin pin_name} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[[[ord::get_db] findMaster cre_slice] findMTerm $pin_name] getBBox]
    return [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
}
