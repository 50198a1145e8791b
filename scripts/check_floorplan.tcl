# Floorplan and scan check of a placed level (make check-floorplan)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

if {[catch {
    set level $::env(CHECK_LEVEL)
    read_db $::env(CHECK_DATABASE)
    set config_file [open $::env(CHECK_CONFIG)]
    set config_text [read $config_file]
    close $config_file
} message]} {
    puts "FAIL cannot read the inputs: $message"
    exit 1
}
if {$level ni {cre_slice cre_top}} {
    puts "FAIL unknown level $level"
    exit 1
}

# Flow settings, from the lines "export NAME = VALUE"
set settings {}
foreach line [split $config_text \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        fail "the flow sets no $name"
        return {}
    }
    return [dict get $settings $name]
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
    global unit
    return [expr {$value / double($unit)}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Every cell placed
set unplaced 0
foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
} else {
    pass "all [llength [concat $macros $cells]] instances placed"
}

# Utilization
# Standard cells and taps over the core less the macros. The slice is sized
# for 62% as placed, and the band of two points either side holds what a
# change of RTL or a placement run moves (about 250 um2 of cells).
set macro_area 0.0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    set left [expr {max($left, $core_left)}]
    set right [expr {min($right, $core_right)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set top [expr {min($top, $core_top)}]
    if {$right > $left && $top > $bottom} {
        set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
    }
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set summary [format "utilization %.1f%% (%.0f um2 of cells and taps over %.0f um2)" $utilization $cell_area $free_area]
if {$level eq "cre_slice"} {
    if {abs($utilization - 62.0) > 2.0} {
        fail "$summary, not 62 +- 2"
    } else {
        pass $summary
    }
} else {
    puts "info $summary"
}

# Keep-outs
# No cell may come nearer a macro than the row halo of the flow.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach macro $macros {
    lassign [box_um [$macro getBBox]] left bottom right top
    set keep_left [expr {$left - $halo_x + 1e-3}]
    set keep_right [expr {$right + $halo_x - 1e-3}]
    set keep_bottom [expr {$bottom - $halo_y + 1e-3}]
    set keep_top [expr {$top + $halo_y - 1e-3}]
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] cell_left cell_bottom cell_right cell_top
        if {$cell_right > $keep_left && $cell_left < $keep_right && $cell_top > $keep_bottom && $cell_bottom < $keep_top} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $halo_x x $halo_y um of a macro"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells within keep-outs"
}

# Macros by master, in name order
proc macros_named {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
proc expect_orientations {master_name orientations} {
    set found [macros_named $master_name]
    if {[llength $found] != [llength $orientations]} {
        fail "[llength $found] instances of $master_name, expected [llength $orientations]"
        return
    }
    set actual [lmap inst $found {$inst getOrient}]
    if {$actual ne $orientations} {
        fail "$master_name orientations $actual, planned $orientations"
    } else {
        pass "$master_name orientations $actual"
    }
}
proc expect_north {master_name} {
    global core_top
    foreach inst [macros_named $master_name] {
        lassign [box_um [$inst getBBox]] left bottom right top
        if {$core_top - $top > 1.0} {
            fail "[$inst getName] stands [format %.2f [expr {$core_top - $top}]] um below the north edge"
            return
        }
    }
    pass "$master_name along the north edge"
}

if {$level eq "cre_slice"} {
    expect_orientations fakeram_256x128 {MY R0 MY R0}
    expect_orientations fakeram_256x64 {R0}
    expect_orientations fakeram7_256x32 {R0}
    expect_orientations fakeregfile_64x64 {MY}
    expect_north fakeram_256x128
    expect_north fakeram_256x64

    # Pin pairs face each other across open channels
    set bitmaps [macros_named fakeram_256x128]
    foreach {west east} {0 1 2 3} {
        lassign [box_um [[lindex $bitmaps $west] getBBox]] - - west_right -
        lassign [box_um [[lindex $bitmaps $east] getBBox]] east_left - - -
        if {$east_left - $west_right < 5.0} {
            fail "bitmap memories $west and $east leave [format %.1f [expr {$east_left - $west_right}]] um between their pins"
        }
    }
} else {
    expect_orientations cre_slice {R0 R0 R0 R0}
    expect_orientations fakeregfile_128x64 {MY R0 R0}
    expect_north cre_slice

    # Slices in one row with plain channels of 10 um at most
    set slices [lsort -real -index 1 [lmap inst [macros_named cre_slice] {
        list $inst [um [lindex [$inst getLocation] 0]]
    }]]
    set slice_bottoms {}
    set previous_right {}
    foreach item $slices {
        lassign [box_um [[lindex $item 0] getBBox]] left bottom right top
        lappend slice_bottoms $bottom
        if {$previous_right ne {}} {
            set channel [expr {$left - $previous_right}]
            if {$channel > 10.0 || $channel < 0} {
                fail "channel of [format %.2f $channel] um west of [[lindex $item 0] getName]"
            } else {
                pass "channel of [format %.2f $channel] um west of [[lindex $item 0] getName]"
            }
        }
        set previous_right $right
    }
    if {[llength [lsort -unique -real $slice_bottoms]] != 1} {
        fail "slices do not stand in one row: bottoms $slice_bottoms"
    }

    # All logic in the south strip
    set strip_top [tcl::mathfunc::min {*}$slice_bottoms]
    set above 0
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] left bottom right top
        if {$top > $strip_top + 1e-3} {
            incr above
        }
    }
    if {$above} {
        fail "$above cells lie above the south strip"
    } else {
        pass "all cells in the south strip"
    }
}

# Pins
# Every signal pin on the south edge, the groups in their order west to
# east, each bus ascending.
set pin_x {}
set off_edge {}
set max_layer [setting MAX_ROUTING_LAYER]
set max_layer_number [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend off_edge [$bterm getName]
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box yMin] != [[$block getDieArea] yMin]} {
        lappend off_edge [$bterm getName]
    }
    if {[[$box getTechLayer] getRoutingLevel] > $max_layer_number} {
        lappend high_pins [$bterm getName]
    }
    dict set pin_x [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$off_edge ne {}} {
    fail "[llength $off_edge] pins off the south edge: [lrange $off_edge 0 7]"
} else {
    pass "all [dict size $pin_x] signal pins on the south edge"
}
if {$high_pins ne {}} {
    fail "pins above $max_layer: [lrange $high_pins 0 7]"
}

proc bits_of {port} {
    global pin_x
    set bits {}
    dict for {name x} $pin_x {
        if {$name eq $port} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $port} {
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc span_of {ports} {
    global pin_x
    set xs {}
    foreach port $ports {
        foreach bit [bits_of $port] {
            lappend xs [dict get $pin_x $bit]
        }
    }
    if {$xs eq {}} {
        fail "no pins for $ports"
        return {0 0}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
proc expect_ascending {port} {
    global pin_x
    set previous {}
    foreach bit [bits_of $port] {
        set x [dict get $pin_x $bit]
        if {$previous ne {} && $x <= $previous} {
            fail "$port does not ascend west to east at $bit"
            return
        }
        set previous $x
    }
}
proc expect_order {groups} {
    set previous_east {}
    set previous_name {}
    foreach group $groups {
        lassign [span_of $group] west east
        if {$previous_east ne {} && $west <= $previous_east} {
            fail "pins of {$group} start west of the end of {$previous_name}"
        }
        set previous_east $east
        set previous_name $group
    }
}
proc expect_within {ports low high} {
    lassign [span_of $ports] west east
    if {$west < $low || $east > $high} {
        fail "pins of {$ports} span [format %.1f-%.1f $west $east], outside [format %.1f-%.1f $low $high]"
    } else {
        pass "pins of {$ports} within [format %.1f-%.1f $low $high] um"
    }
}

set middle [expr {($die_left + $die_right) / 2}]
if {$level eq "cre_slice"} {
    set groups {
        {op_valid op_data op_credit} {req_valid req_data req_credit} {upd_valid upd_data upd_credit}
        now_time {cfg_slice_id cfg_init_window cfg_min_window cfg_md_shift cfg_sweep_bit}
        {scan_en scan_in scan_out}
    }
    foreach port {op_data req_data upd_data now_time cfg_init_window cfg_min_window scan_in scan_out} {
        expect_ascending $port
    }
    # The clock and reset sit at the middle, inside one group's span.
    expect_order $groups
    expect_within {clk_core rst_core} [expr {$middle - 5}] [expr {$middle + 5}]
} else {
    set third [expr {($die_right - $die_left) / 3}]
    expect_within {ntf_valid ntf_data ntf_ready} $die_left [expr {$die_left + $third}]
    expect_within {rtx_valid rtx_data rtx_credit} [expr {$die_left + $third}] [expr {$die_right - $third}]
    expect_within {wnd_valid wnd_data wnd_credit} [expr {$die_right - $third}] $die_right
    expect_within {clk_core clk_ts} [expr {$middle - 5}] [expr {$middle + 5}]
    foreach port {ntf_data rtx_data wnd_data strap_rtx_credits strap_wnd_credits} {
        expect_ascending $port
    }

    # Each slice's chains enter and leave near the slice's own scan pins,
    # because the slice's views time those pins in every mode.
    set scan_reach 20.0
    for {set slice 0} {$slice < 4} {incr slice} {
        set inst [$block findInst u_slice$slice]
        if {$inst eq "NULL"} {
            fail "no instance u_slice$slice"
            continue
        }
        set far {}
        foreach port {scan_in scan_out} {
            for {set chain 0} {$chain < 4} {incr chain} {
                set top_bit [format "%s\[%d\]" $port [expr {4 * $slice + $chain}]]
                set iterm [$inst findITerm [format "%s\[%d\]" $port $chain]]
                if {$iterm eq "NULL" || ![dict exists $pin_x $top_bit]} {
                    lappend far $top_bit
                    continue
                }
                lassign [box_um [$iterm getBBox]] pin_west - pin_east -
                set distance [expr {abs([dict get $pin_x $top_bit] - ($pin_west + $pin_east) / 2)}]
                if {$distance > $scan_reach} {
                    lappend far $top_bit
                }
            }
        }
        if {[llength $far] > 0} {
            fail "scan pins [join $far {, }] lie more than $scan_reach um from u_slice$slice's own"
        } else {
            pass "scan pins of u_slice$slice within $scan_reach um of the slice's own"
        }
    }
    expect_order {{ntf_valid ntf_data ntf_ready} {rtx_valid rtx_data rtx_credit} {wnd_valid wnd_data wnd_credit}}
}

# Routing layers and supply pins
set expected_max [dict get {cre_slice M6 cre_top M7} $level]
if {$max_layer ne $expected_max || [setting MIN_ROUTING_LAYER] ne "M2"} {
    fail "routing layers [setting MIN_ROUTING_LAYER]-$max_layer, planned M2-$expected_max"
} else {
    pass "signals on M2-$max_layer"
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
if {$level eq "cre_slice"} {
    set pin_layers {}
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "no $name pin"
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $pin_layers] ne {M7}} {
        fail "supply pins on [dict keys $pin_layers], planned M7"
    } else {
        pass "supply pins on M7"
    }
    if {[lsearch -regexp $supply_layers {^M[89]$}] >= 0} {
        fail "the slice grid reaches M8-M9: $supply_layers"
    }
} else {
    if {"M8" ni $supply_layers || "M9" ni $supply_layers} {
        fail "the top grid has no M8-M9 straps: $supply_layers"
    } else {
        pass "top grid on $supply_layers"
    }
}

# Vt mix
set slvt 0
set counted 0
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $master_name]} {
        incr slvt
    }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
if {$share > 28.0} {
    fail [format "SLVT share %.1f%% of %d instances, over 28%%" $share $counted]
} else {
    pass [format "SLVT share %.1f%% of %d instances" $share $counted]
}

# Scan
# Every flop is a scan flop, and each chain runs from its scan_in port to
# its scan_out port through flops of one clock.
# Loads of a net past buffers and inverters, as {pin INSTANCE PIN} and
# {port NAME}
proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[through_buffers [$output getNet]]
            }
        } else {
            lappend loads [list pin $inst [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

set plain_flops {}
set scan_flops {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match SDF* $master_name]} {
        lappend scan_flops $inst
    }
}
if {$plain_flops ne {}} {
    fail "[llength $plain_flops] flops or latches are no scan flops: [lrange $plain_flops 0 4]"
} else {
    pass "all [llength $scan_flops] flops are scan flops"
}

set chains [setting SCAN_CHAINS]
set on_chain 0
dict for {clock numbers} $chains {
    foreach chain $numbers {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail "chain $chain has no scan_in net"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set last {}
        set broken 0
        while 1 {
            set loads [through_buffers $net]
            set next {}
            set reached_out 0
            foreach load $loads {
                lassign $load kind name pin
                if {$kind eq "pin" && $pin eq "SI"} {
                    lappend next $name
                } elseif {$kind eq "port" && $name eq "scan_out\[$chain\]"} {
                    set reached_out 1
                }
            }
            if {$reached_out && $next eq {}} {
                break
            }
            if {[llength $next] != 1} {
                fail "chain $chain forks or breaks after $length flops"
                set broken 1
                break
            }
            set last [lindex $next 0]
            if {[clock_port $last] ne $clock} {
                fail "chain $chain reaches [$last getName], clocked from [clock_port $last], not $clock"
                set broken 1
                break
            }
            incr length
            if {$length > [llength $scan_flops]} {
                fail "chain $chain loops"
                set broken 1
                break
            }
            set net [[$last findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [$last getName]"
                set broken 1
                break
            }
        }
        if {$broken} {
            continue
        }
        # The last flop must not be a synchronizer's first stage.
        set data_net [[$last findITerm D] getNet]
        set first_stage 0
        if {$data_net ne "NULL"} {
            foreach bterm [$data_net getBTerms] {
                set first_stage 1
            }
            foreach iterm [$data_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    if {[string match SDF* [[$driver getMaster] getName]] && [clock_port $driver] ne $clock} {
                        set first_stage 1
                    }
                }
            }
        }
        if {$first_stage} {
            fail "chain $chain ends on [$last getName], a synchronizer's first stage"
        }
        pass "chain $chain: $length flops on $clock"
        incr on_chain $length
    }
}
if {$on_chain != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $on_chain}] scan flops are on no chain"
}

if {$failures} {
    puts "check_floorplan $level: $failures failures"
    exit 1
}
puts "check_floorplan $level: pass"
