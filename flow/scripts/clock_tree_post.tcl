# After the tree: memory clocks, constraints again, repair

source [file join [file dirname [info script]] .. .. tools layout_commands.tcl]
source [file join [file dirname [info script]] .. .. tools corner_modes.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is gated when a clock gate stands between it and the trunk
proc behind_gate {net} {
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || [string match clock_trunk_* [$driver getName]]} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
}

# Register leaves: buffers of the tree that drive a register's clock pin.
# Leaves behind a clock gate are left out, since a memory hung there would
# lose the clock edges that the gate holds back.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
            incr registers
        }
    }
    if {$driver ne {} && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![behind_gate $net]} {
        lappend leaves [list [$driver getInst] {*}[pin_centre $driver]]
    }
}
if {$leaves eq {}} {
    utl::error FLW 45 "the tree has no register leaf"
}

# Memory clocks
# Each memory gets a buffer of its own at its clock pin, driven from the input
# net of the nearest register leaf, so that it is clocked with the registers.
# A memory's clock pin (25 fF) on a register leaf would slow its edge past
# the clock slew limit. Where the leaf lies farther than memory_reach from the
# pin, a feed buffer beside the leaf drives the long wire, which would
# otherwise load the leaf's input net and slow the edges of every leaf on it
# (85 ps at a bitmap memory's buffer, 90 um up its channel). A BUFx12f keeps
# the edge within the limit over about memory_segment of wire (47.8 ps seen
# after 90 um), so longer ways get repeaters along the pin's column.
set memory_master [[ord::get_db] findMaster $::env(CLOCK_MEMORY_CELL)]
set unit [$block getDbUnitsPerMicron]
set memory_reach [expr {40 * $unit}]
set memory_segment [expr {60 * $unit}]
foreach held $::clock_trunk_memory_pins {
    lassign $held inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [pin_centre $iterm] x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            lassign $leaf best best_x best_y
            set best_distance $distance
        }
    }
    set name [string map {/ _ . _ [ _ ] _ \\ {}} $inst_name]_$pin_name
    set source_net [[$best findITerm A] getNet]
    set side [expr {$best_x < $x ? -1 : 1}]
    set segments 0
    if {$best_distance > $memory_reach} {
        set segments [expr {int(ceil($best_distance / double($memory_segment)))}]
        for {set index 0} {$index < $segments} {incr index} {
            if {$index == 0} {
                set feed_x [expr {$best_x + $unit}]
                set feed_y $best_y
            } else {
                set feed_x [expr {$x + $side * $unit}]
                set feed_y [expr {$best_y + ($y - $best_y) * $index / double($segments)}]
            }
            set feed [odb::dbInst_create $block $memory_master clock_memory_feed_${index}_$name]
            [$feed findITerm A] connect $source_net
            set source_net [odb::dbNet_create $block clock_memory_feed_net_${index}_$name]
            $source_net setSigType CLOCK
            [$feed findITerm Y] connect $source_net
            $feed setLocation [expr {int($feed_x)}] [expr {int($feed_y)}]
            $feed setPlacementStatus PLACED
        }
    }
    set buffer [odb::dbInst_create $block $memory_master clock_memory_$name]
    [$buffer findITerm A] connect $source_net
    set net [odb::dbNet_create $block clock_memory_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x + $side * $unit)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 46 "$inst_name/$pin_name from the input of [$best getName],\
        [format %.1f [expr {$best_distance / double($unit)}]] um away, $segments feed buffers"
}
detailed_placement

# Port budgets now follow the tree, so the constraints are read again, into
# one timing mode for each corner.
time_corners_apart {estimate_parasitics -placement}

# Tap balance
# The tree builder builds the taps' trees one by one, and their latencies
# differ by their spread. Buffers go in at the head of the earlier taps until
# each is within CLOCK_TRUNK_SKEW of the latest, judged by the mean arrival
# of a sample of its registers at the slow corner.
proc clock_arrival {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 49 "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
proc tap_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] && [llength $found] < 24} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm QN] ne "NULL"} {
                lappend found [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                # The tree builder may put a pair of inverters at a tap's head.
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc tap_latency {net} {
    set pins [tap_registers $net]
    if {$pins eq {}} {
        set masters [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
        utl::error FLW 55 "no register found behind [$net getName] (its cells: $masters)"
    }
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / [llength $pins]}]
}
set taps {}
foreach net [$block getNets] {
    if {[regexp {^clock_tap_[0-9]+$} [$net getName]]} {
        lappend taps $net
    }
}
set balance_cell [expr {[info exists ::env(CLOCK_BALANCE_CELL)] ? $::env(CLOCK_BALANCE_CELL) : $::env(CLOCK_MEMORY_CELL)}]
for {set round 0} {$round < 8} {incr round} {
    set latencies [lmap net $taps {tap_latency $net}]
    set latest [tcl::mathfunc::max {*}$latencies]
    set changed 0
    foreach net $taps latency $latencies {
        if {$latest - $latency > $::env(CLOCK_TRUNK_SKEW)} {
            # The tap's driver is a trunk buffer under dont_touch, so the new
            # buffer goes in front of the loads.
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            insert_buffer -buffer_cell $balance_cell -load_pins $loads \
                -buffer_name clock_balance -net_name [$net getName]_balance
            incr changed
        }
    }
    utl::info FLW 44 "tap latencies (ps): [lmap value $latencies {format %.1f $value}]"
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# Balance against the blocks' trees
# A hardened block publishes the mean insertion delay of its registers. Its
# pin's arrival plus that delay is held to the mean arrival at our registers
# that talk to the block. A branch that arrives early gets a buffer in front of
# the block's pin. A late one can't be sped up, so the register trunk is
# delayed behind its head instead, which moves every register and memory alike.
proc block_neighbours {inst_name} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin lib_pin_name] eq $::env(CLOCK_TRUNK_PORT)} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set found {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [$inst findITerm QN] ne "NULL"} {
            dict set found [$inst getName] [get_pins [$inst getName]/CLK]
        }
    }
    set pins [dict values $found]
    set step [expr {max(1, [llength $pins] / 32)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}
proc mean_arrival {pins scene} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin $scene}]] / [llength $pins]}]
}
proc trunk_buffer_added {inst_name net_name} {
    set_dont_touch [get_cells $inst_name]
    if {[string match clock_trunk_net_* $net_name]} {
        route_on_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $net_name]
        assign_ndr -ndr clock_trunk -net $net_name
    }
}
proc read_insertion {file} {
    if {![file readable $file]} {
        utl::error FLW 47 "no block insertion delay in $file"
    }
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    return $value
}
if {[info exists ::env(CLOCK_BLOCK_INSERTION)] && $::env(CLOCK_BLOCK_INSERTION) ne ""} {
    # Both corners are judged, each against the block's figure for that
    # corner. The block's path carries more wire delay than our registers'
    # (the trunk's long wires against a chain of head buffers), so it speeds
    # up less at the fast corner, and a balance judged at the slow corner
    # alone left the fast corner 2 to 5 ps later.
    set insertion [dict create \
        slow [read_insertion $::env(CLOCK_BLOCK_INSERTION)] \
        fast [read_insertion [string map {_slow.insertion _fast.insertion} $::env(CLOCK_BLOCK_INSERTION)]]]

    # The block's figures are written without derates, so our arrivals are
    # judged without them too. Mixed, the block came out 20 ps late in flat
    # timing. The constraints are read again after the balance.
    set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
    foreach mode {fast slow} {
        set_mode $mode
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        if {[llength $typical_only]} {
            set_timing_derate -early -cell_delay 1.0 $typical_only
            set_timing_derate -late -cell_delay 1.0 $typical_only
        }
    }
    set clock_pin $::env(CLOCK_TRUNK_PORT)
    set neighbours {}
    foreach net $::block_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set name [[$iterm getInst] getName]
                set pins [block_neighbours $name]
                if {$pins eq {}} {
                    utl::error FLW 50 "no register of ours talks to $name"
                }
                dict set neighbours $name $pins
            }
        }
    }

    # The estimate prices our registers later than extraction does, by
    # CLOCK_BLOCK_OFFSET at each corner. It takes the clock wires at the
    # trunk layers' capacitance for the default spacing, while the upper
    # trunk is routed at double spacing and extracts about 35% lower, and the
    # tree's wires about 15% lower. The block's branch carries little of
    # either. The offset is what the routed levels measured, and each
    # distance below is judged with it added.
    set offset [dict create slow 0.0 fast 0.0]
    if {[info exists ::env(CLOCK_BLOCK_OFFSET)]} {
        set offset [dict merge $offset $::env(CLOCK_BLOCK_OFFSET)]
    }
    proc block_spread {neighbours insertion offset {print 1}} {
        set report {}
        set spread {}
        foreach scene {slow fast} {
            set aparts {}
            dict for {name pins} $neighbours {
                set pin_arrival [clock_arrival [get_pins $name/$::env(CLOCK_TRUNK_PORT)] $scene]
                set own [mean_arrival $pins $scene]
                set apart [expr {$pin_arrival + [dict get $insertion $scene] - $own + [dict get $offset $scene]}]
                lappend aparts $apart
                lappend report [format "%s %s %.1f + %.1f against %.1f (%+.1f)" \
                    $scene $name $pin_arrival [dict get $insertion $scene] $own $apart]
            }
            dict set spread $scene [list [tcl::mathfunc::min {*}$aparts] [tcl::mathfunc::max {*}$aparts]]
        }
        if {$print} {
            utl::info FLW 48 "block clocks (ps): [join $report {, }]"
        }
        return $spread
    }
    proc worst_distance {spread} {
        set worst 0.0
        foreach scene {slow fast} {
            lassign [dict get $spread $scene] earliest latest
            set worst [expr {max($worst, abs($earliest), abs($latest))}]
        }
        return $worst
    }

    # A head buffer moves our registers by a fixed step (about 18 ps at the
    # slow corner and 12 ps at the fast one), more than half the limit, so a
    # balance held to the limit alone leaves every block up to 15 ps late.
    # Once the steps are known, one more goes in while it lowers the worst
    # distance from balance over both corners.
    set steps {}
    set last {}
    for {set round 0} {$round < 16} {incr round} {
        set spread [block_spread $neighbours $insertion $offset]
        if {$last ne ""} {
            foreach scene {slow fast} {
                dict set steps $scene [expr {[lindex [dict get $last $scene] 1] - [lindex [dict get $spread $scene] 1]}]
            }
        }
        set now [worst_distance $spread]
        set after 0.0
        set late 0
        set early 0
        foreach scene {slow fast} {
            lassign [dict get $spread $scene] earliest latest
            if {$latest > $::env(CLOCK_TRUNK_SKEW)} {
                set late 1
            }
            if {$earliest < -$::env(CLOCK_TRUNK_SKEW)} {
                set early 1
            }
            if {[dict exists $steps $scene] && [dict get $steps $scene] > 0.0} {
                set step [dict get $steps $scene]
                set after [expr {max($after, abs($earliest - $step), abs($latest - $step))}]
            } else {
                set after 1e9
            }
        }
        set last {}
        set changed 0
        if {$late || $after < $now} {
            set last $spread
            # The head is a trunk buffer under dont_touch, which insert_buffer
            # refuses as a load, so it is let go for the insertion.
            set head [get_pins $::clock_register_head/A]
            unset_dont_touch [get_cells $::clock_register_head]
            insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -load_pins $head \
                -buffer_name clock_trunk_delay -net_name clock_trunk_net_delay
            set_dont_touch [get_cells $::clock_register_head]
            trunk_buffer_added [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]]] \
                [get_full_name [get_nets -of_objects $head]]
            incr changed
        } elseif {$early} {
            dict for {name pins} $neighbours {
                set pin [get_pins $name/$clock_pin]
                set apart [expr {[clock_arrival $pin slow] + [dict get $insertion slow] - [mean_arrival $pins slow] + [dict get $offset slow]}]
                if {$apart < -$::env(CLOCK_TRUNK_SKEW)} {
                    insert_buffer -buffer_cell $::env(CLOCK_MEMORY_CELL) -load_pins $pin \
                        -buffer_name clock_block_delay -net_name clock_block_net_$name
                    trunk_buffer_added [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]] \
                        [get_full_name [get_nets -of_objects $pin]]
                    incr changed
                }
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }

    # Trim
    # The head buffer next to the register head takes whichever size of
    # CLOCK_TRIM_CELLS leaves the least worst distance over both corners,
    # which sets the balance within a few ps of its centre.
    set head_net [get_nets -of_objects [get_pins $::clock_register_head/A]]
    set trimmed [get_cells -of_objects [get_pins -of_objects $head_net -filter "direction == output"]]
    if {[info exists ::env(CLOCK_TRIM_CELLS)] && [string match clock_trunk_delay* [get_full_name $trimmed]]} {
        unset_dont_touch $trimmed
        set best_cell [get_property $trimmed ref_name]
        set best [worst_distance [block_spread $neighbours $insertion $offset 0]]
        set tried {}
        foreach cell $::env(CLOCK_TRIM_CELLS) {
            replace_cell $trimmed [lindex [get_lib_cells */$cell] 0]
            estimate_parasitics -placement
            set distance [worst_distance [block_spread $neighbours $insertion $offset 0]]
            lappend tried [format "%s %.1f" $cell $distance]
            if {$distance < $best} {
                set best $distance
                set best_cell $cell
            }
        }
        replace_cell $trimmed [lindex [get_lib_cells */$best_cell] 0]
        set_dont_touch $trimmed
        detailed_placement
        estimate_parasitics -placement
        block_spread $neighbours $insertion $offset
        utl::info FLW 57 "head trim [get_full_name $trimmed]: $best_cell, worst [format %.1f $best] ps (tried [join $tried {, }])"
    }
}

# Clock buffers too small for their nets
# The specification's 45 ps clock limit holds on every pin of every clock
# net at every corner. Repair leaves clock nets alone, and the tree builder
# may drive memory clock buffers (BUFx12f, 2.3 fF inputs) and leaf buffers
# from one small buffer. Each clock net whose worst pin, driver or load,
# slews past 35 ps at the slow corner here has its driving buffer take the
# next larger size. Routed wires read up to 7 ps slower than this step's
# estimate, so 10 ps are kept for routing and extraction.
#
# A net whose driver is already the largest buffer, or with a load more
# than split_reach from its driver, spans too much wire, which a larger
# driver does not mend. Such a net is split across its longer side, and a
# copy of its driver, on the same input net, drives the far half from the
# middle of its loads. Up to six steps. This comes before the clock cells
# are moved apart, so that the larger and the new buffers are spaced from
# their neighbours too.
set slew_limit 35.0
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set split_reach [expr {35 * [$block getDbUnitsPerMicron]}]
proc farthest_load {net output} {
    lassign [pin_centre $output] x y
    set farthest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [pin_centre $iterm] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance > $farthest} {
                set farthest $distance
            }
        }
    }
    return $farthest
}
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
proc split_clock_net {net driver} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [pin_centre $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    lassign [pin_centre [$driver findITerm Y]] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The driver keeps the half on its own side
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
    set far [expr {abs($low_mean - $driver_at) > abs($high_mean - $driver_at) ? $low : $high}]
    # A driver split before gets a further copy under a new name
    set name [$driver getName]_split
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
        set name [$driver getName]_split$index
    }
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
    $copy setLocation [expr {int($mean_x)}] [expr {int($mean_y)}]
    $copy setPlacementStatus PLACED
    utl::info FLW 70 "clock net [$net getName] split: [$copy getName] drives [llength $far] of its [llength $loads] loads"
    return $copy_net
}
estimate_parasitics -placement
lassign [clock_trunk_nets] slew_trunk slew_leaf_count slew_leaves
set slew_nets [concat $slew_trunk $slew_leaves]
for {set step 1} {$step <= 6} {incr step} {
    set resized 0
    foreach net $slew_nets {
        set worst [net_worst_slew $net]
        if {$worst <= $slew_limit} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7.*)$} [[$inst getMaster] getName] -> size suffix]} {
                utl::warn FLW 68 "clock net [$net getName] slews [format %.1f $worst] ps, and its driver [$inst getName] is no buffer"
                continue
            }
            if {[$inst isDoNotTouch]} {
                # The trunk's own buffers, placed and sized for the trunk
                # layers, stay as they are; the check after routing judges them.
                continue
            }
            set index [lsearch -exact $buffer_sizes $size]
            if {$index < 0} {
                utl::warn FLW 69 "clock net [$net getName] slews [format %.1f $worst] ps, and [$inst getName] is no size of the list"
                continue
            }
            if {$index == [llength $buffer_sizes] - 1 || [farthest_load $net $iterm] > $split_reach} {
                set copy_net [split_clock_net $net $inst]
                if {$copy_net ne 0} {
                    lappend slew_nets $copy_net
                    incr resized
                }
                continue
            }
            set bigger [lindex $buffer_sizes [expr {$index + 1}]]$suffix
            utl::info FLW 67 "clock buffer [$inst getName] $size to $bigger, net [$net getName] [format %.1f $worst] ps"
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
            incr resized
        }
    }
    if {!$resized} {
        break
    }
    estimate_parasitics -placement
    set resized_any 1
}
foreach net $slew_nets {
    set worst [net_worst_slew $net]
    if {$worst > $slew_limit} {
        utl::warn FLW 71 "clock net [$net getName] still slews [format %.1f $worst] ps"
    }
}
if {[info exists resized_any]} {
    detailed_placement
}

# Clock cells apart
# Two pins of one trunk net within about two routing cells of each other get
# pin guides that touch, and the router then joins them on the layers below
# the trunk. Each clock cell that stands that near another clock cell of its
# trunk nets is moved to the nearest free sites within 5 um, in its row or up
# to six rows away, at CLOCK_CELL_SPACING from all of them, and held there
# while the rows are legalized around it. Searched along the whole row, a
# gate went 96 um from its subtree. Moved onto occupied sites, the legalizer
# pushed the neighbours, and chains of balance buffers stayed abutted.
set spacing [expr {round($::env(CLOCK_CELL_SPACING) * $unit)}]
set reach [expr {round(5.0 * $unit)}]
set core [$block getCoreArea]
set row_orient {}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Clock cells of each trunk net, and the trunk nets of each clock cell
set ::net_cells {}
set ::cell_nets {}
foreach net [lindex [clock_trunk_nets] 0] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [clock_cell_input $iterm]} {
            set name [[$iterm getInst] getName]
            dict lappend ::net_cells [$net getName] $name
            dict lappend ::cell_nets $name [$net getName]
        }
    }
}
proc neighbours_of {name} {
    set found {}
    foreach net [dict get $::cell_nets $name] {
        foreach other [dict get $::net_cells $net] {
            if {$other ne $name} {
                lappend found [[ord::get_db_block] findInst $other]
            }
        }
    }
    return [lsort -unique $found]
}
proc far_from {xl yl xh yh others spacing} {
    foreach other $others {
        set box [$other getBBox]
        if {max($xl - [$box xMax], [$box xMin] - $xh) < $spacing && max($yl - [$box yMax], [$box yMin] - $yh) < $spacing} {
            return 0
        }
    }
    return 1
}

# Free sites of a row nearest to x, as candidate left edges
proc free_spots {y width x} {
    set core [[ord::get_db_block] getCoreArea]
    set spots {}
    set left [$core xMin]
    foreach span [concat [dict get $::occupied $y] [list [list [$core xMax] [$core xMax]]]] {
        lassign $span low high
        if {$low - $left >= $width} {
            lappend spots [expr {max($left, min($x, $low - $width))}]
        }
        set left [expr {max($left, $high)}]
    }
    return $spots
}

# A cell that found no free site, or that the legalizer pushed back beside
# a neighbour, gets another pass once the rows are legal again. In the
# slice's full rows the count of such cells fell by about half a pass.
for {set pass 1} {$pass <= 6} {incr pass} {
    set ::occupied {}
    set ::held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            dict lappend ::held [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    dict for {y spans} $::occupied {
        if {![dict exists $::held $y]} {
            dict set ::held $y {}
        }
    }
    # Where a macro cuts a row, the cut counts as occupied.
    dict for {y segments} $row_spans {
        set left [$core xMin]
        foreach segment [lsort -integer -index 0 $segments] {
            lassign $segment low high
            if {$low > $left} {
                dict lappend ::occupied $y [list $left $low]
            }
            set left $high
        }
        if {$left < [$core xMax]} {
            dict lappend ::occupied $y [list $left [$core xMax]]
        }
    }
    dict for {y spans} $::occupied {
        dict set ::occupied $y [lsort -integer -index 0 $spans]
    }

    # Cells with the fewest neighbours go first, so that a buffer with many
    # loads around it finds them gone by its turn and can mostly stay.
    set order [lsort -integer -index 1 [lmap name [dict keys $::cell_nets] {list $name [llength [neighbours_of $name]]}]]
    set moved 0
    set stuck 0
    set moved_cells {}
    foreach entry $order {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set others [neighbours_of $name]
        set box [$inst getBBox]
        if {[far_from [$box xMin] [$box yMin] [$box xMax] [$box yMax] $others $spacing]} {
            continue
        }
        set width [$box getDX]
        set best {}
        set best_cost {}
        foreach rows {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set y [expr {[$box yMin] + $rows * $row_height}]
            if {![dict exists $::occupied $y] || ![dict exists $row_orient $y]} {
                continue
            }
            foreach spot [free_spots $y $width [$box xMin]] {
                if {abs($spot - [$box xMin]) > $reach} {
                    continue
                }
                if {![far_from $spot $y [expr {$spot + $width}] [expr {$y + [$box getDY]}] $others $spacing]} {
                    continue
                }
                set cost [expr {abs($spot - [$box xMin]) + abs($y - [$box yMin])}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $spot $y]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            # Where the rows around it are full, the cell takes the nearest sites
            # in its own row that keep the distance and hold no other held cell,
            # and the legalizer pushes the cells it lands on aside.
            set y [$box yMin]
            for {set step 1} {$step * $site_width <= $reach && $best eq ""} {incr step} {
                foreach side {1 -1} {
                    set spot [expr {[$box xMin] + $side * $step * $site_width}]
                    if {$spot < [$core xMin] || $spot + $width > [$core xMax]} {
                        continue
                    }
                    if {![far_from $spot $y [expr {$spot + $width}] [expr {$y + [$box getDY]}] $others $spacing]} {
                        continue
                    }
                    set free 1
                    foreach span [dict get $::held $y] {
                        lassign $span low high
                        if {$spot < $high && $spot + $width > $low} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $spot $y]
                        break
                    }
                }
            }
        }
        if {$best eq ""} {
            incr stuck
            continue
        }
        lassign $best x y
        set spans [dict get $::occupied [$box yMin]]
        set index [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
        dict set ::occupied [$box yMin] [lreplace $spans $index $index]
        dict set ::occupied $y [lsort -integer -index 0 [concat [dict get $::occupied $y] [list [list $x [expr {$x + $width}]]]]]
        dict lappend ::held $y [list $x [expr {$x + $width}]]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend moved_cells $inst
        incr moved
    }
    detailed_placement
    foreach inst $moved_cells {
        $inst setPlacementStatus PLACED
    }
    set near 0
    dict for {name nets} $::cell_nets {
        set box [[$block findInst $name] getBBox]
        if {![far_from [$box xMin] [$box yMin] [$box xMax] [$box yMax] [neighbours_of $name] $spacing]} {
            incr near
        }
    }
    utl::info FLW 58 "clock cells moved apart, pass $pass: $moved, no room for $stuck, $near still near another of their trunk nets"
    if {$near == 0 || $moved == 0} {
        break
    }
}
estimate_parasitics -placement

# Trunk nets under dont_touch
# Repair would otherwise buffer a trunk wire that it finds slow, as global
# routing's repair did with small buffers, which skews everything below.
foreach net [$block getNets] {
    if {[string match clock_trunk_net_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# The balance buffers moved the registers' mean arrival, which the port
# budgets count from, so the constraints are read once more.
time_corners_apart {estimate_parasitics -placement}

repair_timing_helper
detailed_placement
check_placement

# The trunk, balance and memory clock buffers were made by odb, so their
# supply pins join the grid's nets only here.
global_connect
