# Clock trunk layers of a routed level
#
# The trunk is the clock port's net and every net that one trunk buffer
# drives to others (clock_trunk_net_*). Each of its wires must lie on the
# level's trunk layers. Below them only vias and pin stubs may stand: a stub is
# a wire that lies wholly within STUB_LIMIT of a pin of the net, which covers
# the router's step from an M1 cell pin or an M3 port pin to the via stack
# above it, and the landing patches of that stack.

set database $::env(TRUNK_DATABASE)
set config $::env(TRUNK_CONFIG)
set stub_limit 1.0

if {![file exists $database] || ![file exists $config]} {
    puts "FAIL: no database $database or no config $config"
    exit 1
}
set channel [open $config]
set settings [read $channel]
close $channel
if {![regexp -line {^export CLOCK_TRUNK_LAYERS = (\S+)-(\S+)} $settings -> low_name high_name]
    || ![regexp -line {^export CLOCK_TRUNK_PORT = (\S+)} $settings -> port_name]} {
    puts "FAIL: $config sets no CLOCK_TRUNK_LAYERS or CLOCK_TRUNK_PORT"
    exit 1
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set low [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]

set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: no net on port $port_name"
    exit 1
}
set nets [list [$port getNet]]
foreach net [$block getNets] {
    if {[string match clock_trunk_net_* [$net getName]]} {
        lappend nets $net
    }
}
if {[llength $nets] < 2} {
    puts "FAIL: no trunk nets (clock_trunk_net_*) in $database"
    exit 1
}

# Pin shapes of a net, as boxes {layer xl yl xh yh}
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        # Each geometry is a pair of a layer and a box.
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Distance from a wire's far end to the nearest pin of the net; -1 if the
# net has no pin
proc stub_reach {shape pins} {
    set best -1
    foreach pin $pins {
        lassign $pin - xl yl xh yh
        set dx [expr {max(0, max($xl - [$shape xMin], [$shape xMax] - $xh))}]
        set dy [expr {max(0, max($yl - [$shape yMin], [$shape yMax] - $yh))}]
        set reach [expr {max($dx, $dy)}]
        if {$best < 0 || $reach < $best} {
            set best $reach
        }
    }
    return $best
}

set failures 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
puts [format "%-24s %8s  %s" net "wire um" "length by layer (um), vias, stubs"]
foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL: [$net getName] has no routed wire"
        incr failures
        continue
    }
    set pins [pin_boxes $net]
    set lengths {}
    set vias 0
    set stubs 0
    set total 0.0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            incr vias
            continue
        }
        set layer [$shape getTechLayer]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($unit)}]
        if {![dict exists $lengths [$layer getName]]} {
            dict set lengths [$layer getName] 0.0
        }
        dict set lengths [$layer getName] [expr {[dict get $lengths [$layer getName]] + $length}]
        set total [expr {$total + $length}]
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high} {
            continue
        }
        set reach [stub_reach $shape $pins]
        if {$level < $low && $reach >= 0 && $reach <= $stub_limit * $unit} {
            incr stubs
            continue
        }
        incr failures
        puts [format "FAIL: %s has %.2f um on %s at (%.2f %.2f)-(%.2f %.2f)%s" [$net getName] $length \
            [$layer getName] [expr {[$shape xMin] / double($unit)}] [expr {[$shape yMin] / double($unit)}] \
            [expr {[$shape xMax] / double($unit)}] [expr {[$shape yMax] / double($unit)}] \
            [expr {$reach < 0 ? ", on no pin" : [format ", %.2f um from its pin" [expr {$reach / double($unit)}]]}]]
    }
    set by_layer [lmap {name length} $lengths {format "%s %.1f" $name $length}]
    puts [format "%-24s %8.1f  %s, %d vias, %d stubs" [$net getName] $total [join $by_layer ", "] $vias $stubs]
}

if {$failures} {
    puts "FAIL: $failures trunk wires off $low_name-$high_name"
    exit 1
}
puts "PASS: [llength $nets] trunk nets on $low_name-$high_name, stubs within $stub_limit um of their pins"
