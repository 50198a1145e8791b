# After global routing: clock transition on the routed paths
#
# The tree step sizes and splits clock nets on wires estimated from
# placement, which cannot see a detour: a route that goes round crowded
# trunk layers can be two or three times the pins' distance, and slows the
# far load's edge more than any driver mends. Here the global route's own
# paths are timed at the slow corner. A clock net whose driver slews past
# the limit below takes the next larger buffer. A load that slews past it
# gets a repeater 1.5 um from it toward the driver, which then drives that
# load and any other late load within repeater_reach of it, so that the
# long wire ends on the repeater's small input rather than on the load. The
# changed nets are routed again, and the trunk nets among the new ones keep
# the trunk layers. The limit keeps 2 ps against the specification's 45 ps
# clock limit, and the clock transition check judges the routed result.

source [file join [file dirname [info script]] .. .. tools layout_commands.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set grt_slew_limit 43.0
set grt_block [ord::get_db_block]
set grt_unit [$grt_block getDbUnitsPerMicron]
set repeater_reach [expr {10 * $grt_unit}]
set repeater_offset [expr {1.5 * $grt_unit}]
set grt_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc grt_pin_slew {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
        return 0.0
    }
    return [get_property $pin slew_max]
}
proc grt_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

estimate_parasitics -global_routing
lassign [clock_trunk_nets] grt_trunk grt_leaf_count grt_leaves
set grt_changes {}
foreach net [concat $grt_trunk $grt_leaves] {
    set driver ""
    set late {}
    foreach iterm [$net getITerms] {
        set slew [grt_pin_slew $iterm]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_slew $slew
        } elseif {$slew > $grt_slew_limit} {
            lappend late [list $iterm $slew]
        }
    }
    if {$driver eq "" || ($late eq {} && $driver_slew <= $grt_slew_limit)} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [$net isDoNotTouch]} {
        utl::warn FLW 72 "clock net [$net getName] slews past $grt_slew_limit ps on its global route, and it is under dont_touch"
        continue
    }
    if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7.*)$} [[$inst getMaster] getName] -> size suffix]} {
        utl::warn FLW 73 "clock net [$net getName] slews past $grt_slew_limit ps on its global route, and its driver [$inst getName] is no buffer"
        continue
    }
    lappend grt_changes [list $net $driver $driver_slew $late $size $suffix]
}

if {[llength $grt_changes]} {
    global_route -start_incremental
    set new_nets {}
    foreach change $grt_changes {
        lassign $change net driver driver_slew late size suffix
        set inst [$driver getInst]
        set index [lsearch -exact $grt_buffer_sizes $size]
        if {$driver_slew > $grt_slew_limit && $index >= 0 && $index < [llength $grt_buffer_sizes] - 1} {
            set bigger [lindex $grt_buffer_sizes [expr {$index + 1}]]$suffix
            utl::info FLW 74 "clock buffer [$inst getName] $size to $bigger, [format %.1f $driver_slew] ps on the global route"
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
        }
        # Repeaters for the late loads, the latest first
        set repeater_size [expr {$index >= 0 && $index <= [lsearch -exact $grt_buffer_sizes BUFx12f] ? $size : "BUFx12f"}]
        set master [[ord::get_db] findMaster $repeater_size$suffix]
        set late [lsort -real -decreasing -index 1 $late]
        set count 0
        while {[llength $late]} {
            set late [lassign $late first]
            lassign [grt_pin_centre [lindex $first 0]] x y
            set group [list [lindex $first 0]]
            set rest {}
            foreach load $late {
                lassign [grt_pin_centre [lindex $load 0]] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) <= $repeater_reach} {
                    lappend group [lindex $load 0]
                } else {
                    lappend rest $load
                }
            }
            set late $rest
            set name [$inst getName]_repeater_$count
            while {[$grt_block findInst $name] ne "NULL"} {
                incr count
                set name [$inst getName]_repeater_$count
            }
            incr count
            set repeater [odb::dbInst_create $grt_block $master $name]
            [$repeater findITerm A] connect $net
            set repeater_net [odb::dbNet_create $grt_block ${name}_net]
            $repeater_net setSigType CLOCK
            [$repeater findITerm Y] connect $repeater_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $repeater_net
            }
            # Beside the load, but a little toward the driver, so that the
            # two pins of the new net stand apart (Clock cells apart, in the
            # tree step) and the router reaches each from the trunk layers
            lassign [grt_pin_centre $driver] driver_x driver_y
            if {abs($driver_x - $x) >= abs($driver_y - $y)} {
                set x [expr {$x + ($driver_x > $x ? 1 : -1) * $repeater_offset}]
            } else {
                set y [expr {$y + ($driver_y > $y ? 1 : -1) * $repeater_offset}]
            }
            $repeater setLocation [expr {int($x)}] [expr {int($y)}]
            $repeater setPlacementStatus PLACED
            lappend new_nets $repeater_net
            utl::info FLW 75 "clock net [$net getName]: $name beside [[[lindex $first 0] getInst] getName] drives [llength $group] loads, [format %.1f [lindex $first 1]] ps at the latest on the global route"
        }
    }
    detailed_placement
    # New nets that feed a clock buffer or gate are trunk nets
    lassign [clock_trunk_nets] grt_trunk grt_leaf_count grt_leaves
    set trunk_names [lmap trunk $grt_trunk {$trunk getName}]
    foreach repeater_net $new_nets {
        if {[lsearch -exact $trunk_names [$repeater_net getName]] >= 0} {
            route_on_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [string map {[ \\[ ] \\]} [$repeater_net getName]]]
        }
    }
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_guides $::env(RESULTS_DIR)/route.guide
}

# What stays over the limit on the global route
set grt_over 0
foreach net [lindex [clock_trunk_nets] 0] {
    foreach iterm [$net getITerms] {
        if {[grt_pin_slew $iterm] > $grt_slew_limit} {
            incr grt_over
        }
    }
}
foreach net [lindex [clock_trunk_nets] 2] {
    foreach iterm [$net getITerms] {
        if {[grt_pin_slew $iterm] > $grt_slew_limit} {
            incr grt_over
        }
    }
}
utl::info FLW 76 "clock nets on the global route: [llength $grt_changes] changed, $grt_over pins still past $grt_slew_limit ps"
