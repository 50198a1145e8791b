# Queries and placement helpers shared by the floorplan scripts

# Bits of one port, ascending: a scalar gives itself, a bus its bits by index.
proc port_bits {name} {
    set block [ord::get_db_block]
    set bits {}
    foreach bterm [$block getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $bterm_name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {$bits eq {}} {
        utl::error FLW 1 "port $name is not in the netlist"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the pins of a list along the south edge from x_low to x_high, evenly
# spaced, each on the nearest free track of the layer. An empty entry leaves a
# slot free.
proc place_south_pins {slots layer_name x_low x_high} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set unit [$block getDbUnitsPerMicron]
    set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]

    set count [llength $slots]
    set step [expr {($x_high - $x_low) / double(max(1, $count - 1))}]
    set taken {}
    set index 0
    foreach name $slots {
        set x [expr {$x_low + $index * $step}]
        incr index
        if {$name eq ""} {
            continue
        }
        set wanted [expr {round($x * $unit)}]
        set track_index [expr {max(0, [lsearch -sorted -integer -bisect $tracks $wanted])}]
        while {[dict exists $taken $track_index]} {
            incr track_index
        }
        dict set taken $track_index 1
        set best [lindex $tracks $track_index]
        place_pin -pin_name $name -layer $layer_name \
            -location [list [expr {$best / double($unit)}] 0] -force_to_die_boundary
    }
}

# Instances of one master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    if {$found eq {}} {
        utl::error FLW 2 "no instance of $master_name"
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Width and height of an instance's master in microns
proc size_of {inst} {
    set master [$inst getMaster]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Core or die corners in microns: left bottom right top
proc box_of {box} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($unit)}}]
}

# A coordinate taken down to a multiple of the pitch
proc down_to {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
