# Clock transition of one level at one corner, against the clock limit
#
# The hand-off sheet's grade limits the transition on clock nets to 45 ps,
# and the design review (R13) holds that limit at every corner that sign-off
# times. This session reads the level's routed netlist and parasitics with
# the corner's cell and memory libraries (and, at the top, the slice's view
# of the corner) and the level's constraints of the mode given, with the
# clocks propagated, and walks every clock from its source port: each net
# that the clock reaches through clock buffers, inverters and clock gates is
# a clock net, and every pin on it, the driver's output and each load, is a
# clock pin. The worst transition, rising or falling, at each such pin is
# held to the limit that constraints/electrical.sdc sets on the clock path.
# A clock net that reaches any other cell than a buffer, inverter, clock
# gate, register, memory or slice, or a pin that has no transition, fails,
# since it could not be judged.
#
# Environment: CHECK_LEVEL, CHECK_MODE, CHECK_CORNER (SS, TT or FF),
# CHECK_LIBS (the Liberty files), CHECK_NETLIST, CHECK_SPEF, CHECK_SDC and
# CHECK_LIMIT_SDC (the file that sets the limit).

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "$level $mode $corner"
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
set ::SCAN_EN [dict get {func 0 shift 1} $mode]

set failures 0
proc fail {message} {
    global failures label
    puts "FAIL clock slew $label: $message"
    incr failures
}
proc verdict {} {
    global failures
    puts "clock_slew_failed $failures"
    exit [expr {$failures > 0}]
}

# The limit, read from the constraints rather than typed in here, so that the
# check follows the specification's figure as the constraints state it
set limit ""
set channel [open $::env(CHECK_LIMIT_SDC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value]} {
        set limit $value
    }
}
close $channel
if {$limit eq ""} {
    fail "no set_max_transition -clock_path in $::env(CHECK_LIMIT_SDC)"
    verdict
}

if {[catch {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_SDC)
    foreach clock [get_clocks *] {
        if {[llength [get_property $clock sources]]} {
            set_propagated_clock $clock
        }
    }
} message]} {
    fail "cannot read the level: $message"
    verdict
}

# Clock cells pass the clock on; registers, memories and the slice end it
proc cell_kind {inst pin_name} {
    set master [get_property $inst ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return pass
    }
    if {[string match ICG* $master]} {
        return [expr {$pin_name eq "CLK" ? "pass" : "other"}]
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] || [regexp {^fake(ram|regfile)} $master] || $master eq "cre_slice"} {
        return sink
    }
    return other
}

# Worst of rise and fall, in the constraints' time unit (ps)
proc pin_slew {pin} {
    set worst ""
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value eq "" || ![string is double -strict $value]} {
            return ""
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

set pins 0
set nets 0
set over 0
set worst_slew -1
set worst_pin ""
set worst_net_slew {}
foreach clock [get_clocks *] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
        continue
    }
    set pending {}
    foreach source $sources {
        # A port's net carries the port's name
        set name [get_full_name $source]
        set net [get_nets -quiet $name]
        if {[llength [get_ports -quiet $name]] == 0 || $net eq ""} {
            fail "clock [get_name $clock] starts at $name, which is not a port with a net of its name"
            continue
        }
        lappend pending $net
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        incr nets
        set net_worst 0
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [pin_slew $pin]
            set pin_name [get_full_name $pin]
            if {$slew eq ""} {
                fail "no transition at $pin_name on clock net $name"
                continue
            }
            incr pins
            if {$slew > $net_worst} {
                set net_worst $slew
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $pin_name
            }
            if {$slew > $limit} {
                incr over
                if {$over <= 40} {
                    puts [format "over: %s %.1f ps (%s, net %s)" $pin_name $slew \
                        [get_property [get_cells -of_objects $pin] ref_name] $name]
                }
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set kind [cell_kind $inst [get_property $pin lib_pin_name]]
            if {$kind eq "pass"} {
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend pending $next
                    }
                }
            } elseif {$kind eq "other"} {
                fail "clock net $name reaches $pin_name, a [get_property $inst ref_name] that this check cannot judge"
            }
        }
        lappend worst_net_slew [list $net_worst $name]
    }
}
if {$pins == 0} {
    fail "no clock pin found"
    verdict
}

puts "worst clock nets:"
foreach item [lrange [lsort -real -decreasing -index 0 $worst_net_slew] 0 9] {
    puts [format "  %.1f ps %s" {*}$item]
}
puts [format "%s: %d clock nets, %d clock pins, worst %.1f ps at %s (at most %s ps), %d pins over" \
    $label $nets $pins $worst_slew $worst_pin $limit $over]
puts [format "clock_slew_ps %.2f" $worst_slew]
if {$over} {
    fail "$over clock pins over $limit ps, worst [format %.1f $worst_slew] ps at $worst_pin"
}
verdict
