# Trunk wires routed again on the routed level

source [file join [file dirname [info script]] clock_nets.tcl]

# The detailed router may still hop a trunk wire through the layer below the
# trunk to change tracks (0.12 um of M4 between two M5 vias), or join two
# pins there. Such a net loses its wire and is routed again on its own,
# which cleared every case seen, and the search repeats while it finds any.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set low [[$tech findLayer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
set stub [expr {round(1.0 * $unit)}]

proc boxes_touch {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}

# Pins of a net as {layer box owner}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend pins [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$iterm getId]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b[$bterm getId]]
            }
        }
    }
    return $pins
}

# A net is off its layers when a wire below the trunk lies farther than the
# stub allowance from every pin, or a connected piece below the trunk
# touches two pins. The answer names the pins that the fault is nearest to,
# and is empty for a net on its layers.
proc off_layers {net low stub} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set pins [net_pins $net]
    set items {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getRoutingLevel] < $low} {
                lappend items [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box]
            }
            continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= $low} {
            continue
        }
        lappend items [list [list [$layer getName]] $box]
        set nearest {}
        set nearest_distance {}
        foreach pin $pins {
            lassign [lindex $pin 1] pxl pyl pxh pyh
            lassign $box xl yl xh yh
            set distance [expr {max($pxl - $xl, $xh - $pxh, $pyl - $yl, $yh - $pyh)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest [lindex $pin 2]
                set nearest_distance $distance
            }
        }
        if {$nearest_distance > $stub} {
            set ::trunk_jogs([$net getName]) [list $layer $box]
            return [list $nearest]
        }
    }
    set count [llength $items]
    set group {}
    for {set index 0} {$index < $count} {incr index} {
        lappend group $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set a [lindex $items $first]
            set b [lindex $items $second]
            set shared 0
            foreach layer [lindex $a 0] {
                if {$layer in [lindex $b 0]} {
                    set shared 1
                }
            }
            if {$shared && [boxes_touch [lindex $a 1] [lindex $b 1]]} {
                set from [lindex $group $second]
                set to [lindex $group $first]
                set group [lmap value $group {expr {$value == $from ? $to : $value}}]
            }
        }
    }
    set owners {}
    foreach item $items root $group {
        foreach pin $pins {
            if {[lindex $pin 0] in [lindex $item 0] && [boxes_touch [lindex $item 1] [lindex $pin 1]]} {
                dict lappend owners $root [lindex $pin 2]
            }
        }
    }
    dict for {root names} $owners {
        if {[llength [lsort -unique $names]] > 1} {
            return [lsort -unique $names]
        }
    }
    return {}
}

# Nearest free sites for a cell within 10 um and four rows, at least the given
# rows and half a micron from where it stands, and clear of the given boxes by
# 1 um
proc free_place {inst keep_clear min_rows} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set best {}
    set best_cost {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set rows [expr {abs([$row_box yMin] - [$box yMin]) / $height}]
        if {$rows > 4 || $rows < $min_rows} {
            continue
        }
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]} {
                lappend taken [list [$other_box xMin] [$other_box xMax]]
            }
        }
        for {set step -185} {$step <= 185} {incr step} {
            set x [expr {[$box xMin] + $step * $site}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
            set y [$row_box yMin]
            set cost [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$cost < round(0.5 * $unit) || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                continue
            }
            if {$best_cost ne "" && $cost >= $best_cost} {
                continue
            }
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            foreach other $keep_clear {
                lassign $other oxl oyl oxh oyh
                set margin [expr {round(1.0 * $unit)}]
                if {$x < $oxh + $margin && $x + $width > $oxl - $margin && $y < $oyh + $margin && $y + $height > $oyl - $margin} {
                    set free 0
                }
            }
            if {$free} {
                set best [list $x $y [$row getOrient]]
                set best_cost $cost
            }
        }
    }
    return $best
}

# A net that stays off its layers once routed again on its own has a clock
# cell too near another of its pins or under the supply straps, where the
# way up is held. On the 1.3 layouts two abutting buffers were joined on M2
# and a buffer under the top's M5 and M6 straps ran 1.8 um along M4, however
# often the net alone was routed again. From the second round the cell at
# the fault, a load where there is one, moves to the nearest free sites at
# least 0.5 um away and 1 um clear of the other cells at the fault, from the
# third round at least two rows away, since a strap along the row holds the
# way up in the whole row, and its nets are routed again with the trunk net.
set trunk_nets [lindex [clock_trunk_nets] 0]
for {set round 1} {$round <= 5} {incr round} {
    set again {}
    array unset ::trunk_jogs
    foreach net $trunk_nets {
        set owners [off_layers $net $low $stub]
        if {[llength $owners]} {
            dict set again $net $owners
        }
    }
    set names [lmap net [dict keys $again] {$net getName}]
    utl::info FLW 63 "trunk ECO round $round: [llength $names] trunk nets off $::env(CLOCK_TRUNK_LAYERS)[expr {[llength $names] ? ": [join [lrange $names 0 9] {, }]" : ""}]"
    if {![llength $names] || $round == 5} {
        break
    }
    set taken [dict keys $again]
    set blocked {}
    if {$round > 1} {
        dict for {net owners} $again {
            # A piece below the trunk far from every pin is a jog of the
            # route itself between two trunk tracks, which no cell move
            # mends. The jog's place on that layer is blocked while the net
            # is routed again, and free once more after.
            if {[info exists ::trunk_jogs([$net getName])]} {
                lassign $::trunk_jogs([$net getName]) layer box
                lappend blocked [odb::dbObstruction_create $block $layer {*}$box]
                utl::info FLW 77 "trunk ECO round $round: [$layer getName] blocked at ([join [lmap value $box {expr {$value / double($unit)}}] { }]) while [$net getName] is routed again"
                continue
            }
            set cells {}
            foreach owner $owners {
                if {[string match b* $owner]} {
                    continue
                }
                set iterm [odb::dbITerm_getITerm $block $owner]
                lappend cells [list [$iterm getInst] [$iterm isInputSignal]]
            }
            # Loads first, then the driver, until one finds free sites
            set loads {}
            set drivers {}
            foreach cell $cells {
                if {[lindex $cell 1]} {
                    lappend loads [lindex $cell 0]
                } else {
                    lappend drivers [lindex $cell 0]
                }
            }
            set picks [concat $loads $drivers]

            # Two cells of the fault in one row: mirroring one of them in
            # place takes its pin to its far side, with no cell moved
            set flipped ""
            if {[llength $cells] == 2} {
                set first [lindex [lindex $cells 0] 0]
                set second [lindex [lindex $cells 1] 0]
                set first_box [$first getBBox]
                set second_box [$second getBBox]
                if {[$first_box yMin] == [$second_box yMin]} {
                    foreach candidate $picks {
                        set other [expr {$candidate eq $first ? $second : $first}]
                        set box [$candidate getBBox]
                        set other_box [$other getBBox]
                        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                        set other_centre [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
                        set pin_x {}
                        foreach owner $owners {
                            set iterm [odb::dbITerm_getITerm $block $owner]
                            if {[$iterm getInst] eq $candidate} {
                                set pin_x [lindex [$iterm getAvgXY] 1]
                            }
                        }
                        if {$pin_x eq "" || [$candidate getPlacementStatus] ne "PLACED"} {
                            continue
                        }
                        set toward [expr {($pin_x - $centre) * ($other_centre - $centre) > 0}]
                        if {$toward} {
                            set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} [$candidate getOrient]]
                            utl::info FLW 66 "trunk ECO round $round: [$candidate getName] mirrored to $mirror for [$net getName]"
                            set left [$box xMin]
                            set bottom [$box yMin]
                            $candidate setOrient $mirror
                            set box [$candidate getBBox]
                            lassign [$candidate getLocation] origin_x origin_y
                            $candidate setLocation [expr {$origin_x + $left - [$box xMin]}] [expr {$origin_y + $bottom - [$box yMin]}]
                            set flipped $candidate
                            break
                        }
                    }
                }
            }
            if {$flipped ne ""} {
                foreach iterm [$flipped getITerms] {
                    set other [$iterm getNet]
                    if {$other ne "NULL" && ![$other isSpecial] && $other ni $taken} {
                        lappend taken $other
                    }
                }
                continue
            }

            set pick ""
            set x ""
            foreach candidate $picks {
                if {[$candidate getPlacementStatus] ne "PLACED"} {
                    continue
                }
                set keep_clear {}
                foreach cell $cells {
                    set other [lindex $cell 0]
                    if {$other ne $candidate} {
                        set other_box [$other getBBox]
                        lappend keep_clear [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
                    }
                }
                lassign [free_place $candidate $keep_clear [expr {$round > 2 ? 2 : 0}]] x y orient
                if {$x ne ""} {
                    set pick $candidate
                    break
                }
            }
            if {$pick eq ""} {
                utl::info FLW 65 "trunk ECO round $round: no free sites for the cells at the fault of [$net getName]"
                continue
            }
            utl::info FLW 64 "trunk ECO round $round: [$pick getName] moved from ([expr {[[$pick getBBox] xMin] / double($unit)}] [expr {[[$pick getBBox] yMin] / double($unit)}]) to ([expr {$x / double($unit)}] [expr {$y / double($unit)}]) for [$net getName]"
            $pick setOrient $orient
            $pick setLocation $x $y
            foreach iterm [$pick getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && ![$other isSpecial] && $other ni $taken} {
                    lappend taken $other
                }
            }
        }
    }
    foreach net $taken {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -droute_end_iter 64 -verbose 0
    foreach obstruction $blocked {
        odb::dbObstruction_destroy $obstruction
    }
}
