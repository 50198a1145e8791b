# Clock trunk, built ahead of the tree builder

source [file join [file dirname [info script]] .. .. tools layout_commands.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set clock_net [$clock_port getNet]
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set trunk_cell [get_lib_cells -quiet $::env(CLOCK_TRUNK_CELL)]
if {$clock_net eq "NULL" || $trunk_cell eq {}} {
    utl::error FLW 40 "no net on $::env(CLOCK_TRUNK_PORT), or no cell $::env(CLOCK_TRUNK_CELL)"
}
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]

# Memories off the tree
# The tree builder would give the memories a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off here and hung on
# the nearest register leaf once the tree stands (clock_tree_post.tcl).
# A hardened block (CLOCK_BLOCK_MASTER) stays off the taps too. Its registers
# lie behind a tree of its own, so its pin gets a branch of the trunk, which
# clock_tree_post.tcl balances against that tree.
set ::clock_trunk_memory_pins {}
set sinks {}
set block_pins {}
set block_master [expr {[info exists ::env(CLOCK_BLOCK_MASTER)] ? $::env(CLOCK_BLOCK_MASTER) : ""}]
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    set is_memory 0
    foreach pattern $::env(CLOCK_TRUNK_MEMORIES) {
        if {[string match $pattern [$master getName]]} {
            set is_memory 1
        }
    }
    if {$is_memory} {
        lappend ::clock_trunk_memory_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    } elseif {[$master getName] eq $block_master} {
        lappend block_pins $iterm
    } else {
        lappend sinks $iterm
    }
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A place for a trunk buffer: out of every macro, pushed below it, since the
# logic lies south of the memories and slices at both levels.
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set halo [expr {3 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set y [expr {[$box yMin] - $halo}]
        }
    }
    return [list $x $y]
}

proc place_trunk_buffer {name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {int($x) - [$::trunk_master getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Sink groups
# The sinks are cut into CLOCK_TRUNK_TAPS columns of equal count, and each
# column into rows of equal count, so that the taps' trees come out alike.
# Each group gets a tap at its centre of gravity.
lassign $::env(CLOCK_TRUNK_TAPS) columns rows
proc equal_parts {items count index} {
    set sorted [lsort -real -index $index $items]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $sorted] / $count}]
        set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
        lappend parts [lrange $sorted $first $last]
    }
    return $parts
}
set placed_sinks [lmap iterm $sinks {list {*}[pin_centre $iterm] $iterm}]
set groups {}
foreach column [equal_parts $placed_sinks $columns 0] {
    foreach group [equal_parts $column $rows 1] {
        lappend groups [lmap item $group {lindex $item 2}]
    }
}
set taps {}
foreach members $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $members {
        lassign [pin_centre $iterm] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $members]
    lappend taps [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $members]
}

# Trunk by halves
# Each buffer sits at the centre of the taps below it and drives the two
# halves of them, split across their wider spread, down to one tap a buffer.
set ::trunk_nets {}
set ::tap_nets {}
set ::block_nets {}
set ::trunk_count 0

# A buffer further than CLOCK_TRUNK_REACH from its driver gets a repeater
# halfway, since a BUFx16f can't keep the clock slew limit over longer trunk
# wires at the slow corner.
proc repeat_if_far {inst input_net} {
    if {![info exists ::env(CLOCK_TRUNK_REACH)]} {
        return $input_net
    }
    set driver {}
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $::env(CLOCK_TRUNK_REACH) * $unit} {
        return $input_net
    }
    set index [incr ::trunk_count]
    set half_width [expr {[$::trunk_master getWidth] / 2}]
    set repeater [place_trunk_buffer clock_trunk_$index [expr {($x + $driver_x) / 2 + $half_width}] [expr {($y + $driver_y) / 2}]]
    [$repeater findITerm A] connect $input_net
    set net [new_net clock_trunk_net_$index]
    [$repeater findITerm Y] connect $net
    lappend ::trunk_nets $net
    return $net
}

proc build_trunk {taps input_net {kind tap}} {
    set x_sum 0.0
    set y_sum 0.0
    foreach tap $taps {
        set x_sum [expr {$x_sum + [lindex $tap 0]}]
        set y_sum [expr {$y_sum + [lindex $tap 1]}]
    }
    set count [llength $taps]
    set index [incr ::trunk_count]
    set inst [place_trunk_buffer clock_trunk_$index [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    [$inst findITerm A] connect [repeat_if_far $inst $input_net]
    if {$count == 1} {
        set net [new_net clock_${kind}_$index]
        [$inst findITerm Y] connect $net
        foreach iterm [lindex $taps 0 2] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend ::${kind}_nets $net
        return
    }
    set net [new_net clock_trunk_net_$index]
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets $net

    set x_values [lmap tap $taps {lindex $tap 0}]
    set y_values [lmap tap $taps {lindex $tap 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    set sorted [lsort -real -index [expr {$x_spread >= $y_spread ? 0 : 1}] $taps]
    set half [expr {$count / 2}]
    build_trunk [lrange $sorted 0 [expr {$half - 1}]] $net $kind
    build_trunk [lrange $sorted $half end] $net $kind
}

# Root buffer at the clock pin, so that the port drives one short stub
set root_net [new_net clock_trunk_net_0]
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y
set root [place_trunk_buffer clock_trunk_0 $port_x [expr {$port_y + 2 * $unit}]]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
lappend ::trunk_nets $clock_net $root_net
set ::clock_register_head clock_trunk_[expr {$::trunk_count + 1}]
build_trunk $taps $root_net

# Block branch from the root, one block a tap
if {[llength $block_pins]} {
    build_trunk [lmap iterm $block_pins {list {*}[pin_centre $iterm] [list $iterm]}] $root_net block
}
detailed_placement

# Trunk wires
# The trunk keeps to its own layers at double spacing, and its buffers stay
# as placed through every repair. Double width was asked for once, but the
# router lays wide wires on M2-M7 at the least width, as taper, and the
# estimate then priced the trunk at half its resistance: the slices' clock
# pins read 12 ps early at SS and 15 ps at FF against extraction.
create_ndr -name clock_trunk -spacing *2
foreach net $::trunk_nets {
    route_on_layers $trunk_layers [get_nets [$net getName]]
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set_wire_rc -clock -layers [split $trunk_layers -]

# Gated trees first
# The nets behind the clock gates get their trees in a call of their own, so
# that they stand when the taps' trees are built. The tap trees then count
# the time behind each gate and balance the gate against its tap's
# registers. Built in one call with the taps, the gated registers came about
# 90 ps after the others, and hold repair took 6,900 more buffers.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
if {[llength $gated_nets]} {
    clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS) -clk_nets $gated_nets
}

# Leaves
# The tree builder takes each tap net and the nets of CLOCK_TREE_NETS' ports.
set leaf_nets [lmap net $::tap_nets {$net getName}]
if {[info exists ::env(CLOCK_TREE_NETS)]} {
    foreach port_name $::env(CLOCK_TREE_NETS) {
        lappend leaf_nets [[[$block findBTerm $port_name] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat $::env(CLOCK_TREE_ARGS) [list -clk_nets $leaf_nets]]
utl::info FLW 41 "clock trunk: [expr {$::trunk_count + 1}] buffers, [llength $::tap_nets] taps,\
    [llength $::block_nets] block taps, [llength $::clock_trunk_memory_pins] memory clock pins held back"
