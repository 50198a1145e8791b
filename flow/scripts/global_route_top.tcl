# Before global routing of the top

source [file join $::env(CRE_ROOT) flow scripts trunk_routing.tcl]

# Each corner in a timing mode of its own, for the repair after the route
source [file join $::env(CRE_ROOT) tools corner_modes.tcl]
time_corners_apart {estimate_parasitics -placement}

# M6 capacity
# The spill queues block M1-M4, so every horizontal wire between the logic on
# either side of one crosses it on M6, and the edge of the queue for slices 0
# and 1 was left one track short. M6 reaches no cell pin, so it keeps 15% of
# its tracks in reserve in place of the platform's 25%.
set_global_routing_layer_adjustment M6 0.15

# Spill queue pin edges
# A queue's M4 pins stand 24 nm below its own supply strips. A via dropped
# into such a pin from M5 reaches the strip with its M4 end (spacing and end
# of line at wdata_in[13] of the request queue for slices 2-3), so M5 is kept
# off a 0.3 um band along the pin edge and the pins are entered along M4.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set band [expr {round(0.3 * $unit)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            lappend pin_x [[$iterm getBBox] xMin]
        }
    }
    if {[tcl::mathfunc::min {*}$pin_x] <= [$box xMin]} {
        set left [$box xMin]
    } else {
        set left [expr {[$box xMax] - $band}]
    }
    odb::dbObstruction_create [ord::get_db_block] $m5 $left [$box yMin] [expr {$left + $band}] [$box yMax]
}
