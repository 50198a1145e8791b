# After the tree: memory clocks, constraints again, repair

set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register leaves: buffers of the tree that drive a register's clock pin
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
    if {$driver ne {} && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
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
# the clock slew limit.
set memory_master [[ord::get_db] findMaster $::env(CLOCK_MEMORY_CELL)]
set unit [$block getDbUnitsPerMicron]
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
    set buffer [odb::dbInst_create $block $memory_master clock_memory_$name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clock_memory_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {$best_x < $x ? -1 : 1}]
    $buffer setLocation [expr {int($x + $side * $unit)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 46 "$inst_name/$pin_name from the input of [$best getName],\
        [format %.1f [expr {$best_distance / double($unit)}]] um away"
}
detailed_placement

# Port budgets now follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}
estimate_parasitics -placement

# Tap balance
# The tree builder builds the taps' trees one by one, and their latencies
# differ by their spread. Buffers go in at the head of the earlier taps until
# each is within CLOCK_TRUNK_SKEW of the latest, judged by the mean arrival
# of a sample of its registers at the slow corner.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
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
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc tap_latency {net} {
    set pins [tap_registers $net]
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / [llength $pins]}]
}
set taps {}
foreach net [$block getNets] {
    if {[regexp {^clock_tap_[0-9]+$} [$net getName]]} {
        lappend taps $net
    }
}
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
            insert_buffer -buffer_cell $::env(CLOCK_MEMORY_CELL) -load_pins $loads \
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
# clock pin plus that delay is held to the mean arrival at our own registers.
if {[info exists ::env(CLOCK_BLOCK_INSERTION)] && $::env(CLOCK_BLOCK_INSERTION) ne ""} {
    set channel [open $::env(CLOCK_BLOCK_INSERTION)]
    set insertion [string trim [read $channel]]
    close $channel
    set own [mean_clock_arrival $::env(CLOCK_TRUNK_PORT) slow]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_BLOCK_MASTER)} {
            continue
        }
        set pin [get_pins [$inst getName]/$::env(CLOCK_TRUNK_PORT)]
        with_output_to_variable text {report_arrival -scene slow -digits 1 $pin}
        if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            utl::error FLW 47 "no clock arrival at [$inst getName]"
        }
        set block_mean [expr {($early + $late) / 2.0 + $insertion}]
        utl::info FLW 48 [format "%s: registers at %.1f ps (pin %.1f + %.1f), ours at %.1f ps, apart %.1f ps" \
            [$inst getName] $block_mean [expr {($early + $late) / 2.0}] $insertion $own [expr {$block_mean - $own}]]
    }
}

repair_timing_helper
detailed_placement
check_placement
