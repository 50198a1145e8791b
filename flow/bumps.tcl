# Supply feed points of the top for the sign-off [power] table (make bumps)

# Bumps
# Each rail is fed at bumps 50 um apart in both directions, with the ground
# bumps half a pitch east of the supply bumps. A bump is a 16 um square pad,
# and it feeds the M9 straps of its net under it at three points each.

set pitch 50.0
set pad 16.0
set offsets {-6.0 0.0 6.0}

read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($unit)}]
set die_bottom [expr {[$die yMin] / double($unit)}]
set die_right [expr {[$die xMax] / double($unit)}]
set die_top [expr {[$die yMax] / double($unit)}]

# M9 straps of each net: {x_low x_high y_low y_high}
proc straps_of {net_name} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] \
                [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
        }
    }
    if {$straps eq {}} {
        error "$net_name has no M9 straps"
    }
    return $straps
}

set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
    set straps [straps_of $net]
    set points {}
    set bumps 0
    for {set y [expr {$die_bottom + $pitch / 2}]} {$y < $die_top} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$die_left + $pitch * (0.5 + $shift)}]} {$x < $die_right} {set x [expr {$x + $pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap x_low x_high y_low y_high
                set centre [expr {($x_low + $x_high) / 2}]
                if {abs($centre - $x) > $pad / 2} {
                    continue
                }
                foreach offset $offsets {
                    set point_y [expr {$y + $offset}]
                    if {$point_y >= $y_low && $point_y <= $y_high} {
                        lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
                        set fed 1
                    }
                }
            }
            if {!$fed} {
                error "the $net bump at $x $y has no M9 strap of its net under it"
            }
            incr bumps
        }
    }
    lappend lines "# $net: $bumps bumps, [llength $points] points"
    lappend lines "sources.$net = \[[join $points {, }]\]"
}

# The file is included by signoff/cre_top.toml as its [power] sources.
set channel [open $::env(BUMP_OUTPUT) w]
puts $channel "# Written by make bumps from [file tail $::env(BUMP_DATABASE)] of a die of [format %.3f [expr {$die_right - $die_left}]] x [format %.3f [expr {$die_top - $die_bottom}]] um"
puts $channel "\[power\]"
puts $channel [join $lines \n]
close $channel
puts [join [lmap line $lines {string range $line 0 100}] \n]
