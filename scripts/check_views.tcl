# Top's timing views against flat timing of the same ports

set corner $::env(VIEW_CORNER)
set view_lib $::env(VIEW_LIB)
set platform $::env(PLATFORM_DIR)
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
# A view variant such as slow_aged is timed at its corner, slow here.
set base_corner [lindex [split $corner _] 0]
set library_corner [dict get {slow SS fast FF} $base_corner]
set ::SIGNOFF_ROLE $base_corner

# Each figure of a view must lie within 5 ps of the flat one. That is below
# the 8 ps hold uncertainty, so an error in a view can't eat the margin that
# the level above keeps, and well above the 0.75 ps seen on a sound build.
set tolerance 5.0

# Reads the view's templates and pins. Any line that is not a group, an
# attribute or a closing brace stops the check.
proc read_view {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel

    set templates {}
    set pins {}
    set stack {}
    set line_number 0
    set pending ""
    foreach line [split $text \n] {
        incr line_number
        set line [string trimright $line]
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        set line [string trim [regsub -all {/\*.*?\*/} $pending$line {}]]
        set pending ""
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            switch $group {
                lu_table_template { set template [dict create name $name] }
                pin { set pin [dict create name $name timing {}] }
                timing { set timing [dict create sdf_cond 0] }
                default {
                    if {[lindex $stack end-1] eq "timing"} {
                        set table [dict create kind $group template $name]
                    }
                }
            }
        } elseif {$line eq "\}"} {
            if {![llength $stack]} {
                error "$path:$line_number: unbalanced brace"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch $group {
                lu_table_template { dict set templates [dict get $template name] $template }
                pin { dict set pins [dict get $pin name] $pin }
                timing {
                    if {[lindex $stack end] eq "pin"} {
                        dict lappend pin timing $timing
                    }
                }
                default {
                    if {[lindex $stack end] eq "timing"} {
                        dict set timing tables [dict get $table kind] $table
                    }
                }
            }
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
            set value [string trim $value \"]
            switch [lindex $stack end] {
                lu_table_template { dict set template $key $value }
                pin { dict set pin $key $value }
                timing {
                    if {$key eq "sdf_cond"} {
                        dict set timing sdf_cond 1
                    } else {
                        dict set timing $key $value
                    }
                }
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key arguments]} {
            set rows {}
            foreach {match row} [regexp -all -inline {"([^"]*)"} $arguments] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
            switch -glob [lindex $stack end],$key {
                lu_table_template,index_* { dict set template $key [lindex $rows 0] }
                *,values - *,index_* {
                    if {[lindex $stack end-1] eq "timing"} {
                        dict set table $key [expr {$key eq "values" ? $rows : [lindex $rows 0]}]
                    }
                }
            }
        } else {
            error "$path:$line_number: unparsed line: $line"
        }
    }
    if {[llength $stack] || $pending ne ""} {
        error "$path: ends inside a group or a continued line"
    }
    return [list $templates $pins]
}

# Linear interpolation along one axis, extrapolated past its ends
proc interpolate {axis values x} {
    if {[llength $axis] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} {
        incr i
    }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A table's value at the given axis variables, a dict such as
# {related_pin_transition 15.2 constrained_pin_transition 22.1}
proc table_value {templates table point} {
    set rows [dict get $table values]
    if {![dict exists $templates [dict get $table template]]} {
        if {[llength $rows] == 1 && [llength [lindex $rows 0]] == 1} {
            return [lindex $rows 0 0]
        }
        error "table with the unknown template [dict get $table template]"
    }
    set template [dict get $templates [dict get $table template]]
    set axes {}
    foreach number {1 2} {
        if {![dict exists $template variable_$number]} {
            break
        }
        set index [dict get $template index_$number]
        if {[dict exists $table index_$number]} {
            set index [dict get $table index_$number]
        }
        lappend axes [dict get $template variable_$number] $index
    }
    switch [llength $axes] {
        0 { return [lindex $rows 0 0] }
        2 {
            lassign $axes variable axis
            return [interpolate $axis [lindex $rows 0] [dict get $point $variable]]
        }
        4 {
            lassign $axes row_variable row_axis column_variable column_axis
            set column [dict get $point $column_variable]
            set row_values [lmap row $rows {interpolate $column_axis $row $column}]
            return [interpolate $row_axis $row_values [dict get $point $row_variable]]
        }
    }
}

lassign [read_view $view_lib] templates view_pins
if {![dict size $templates] || ![dict size $view_pins]} {
    error "$view_lib: no templates or pins read"
}
puts "read $view_lib: [dict size $view_pins] pins, [dict size $templates] templates"

# Libraries of the corner
foreach lib [lsort [glob $platform/lib/NLDM/*_{LVT,RVT,SLVT}_${library_corner}_nldm_*.lib*]] {
    read_liberty $lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# Netlists, linked flat
read_verilog $slice_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design cre_top

# Parasitics, then constraints
# The views are written from flow/cre_top/views.sdc, which sets every derate
# to 1.0, so the flat session reads the same file and is timed without
# derates too.
read_spef $top_dir/6_final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $slice_dir/6_final.spef
}
read_sdc $::env(VIEW_SDC)
# VIEW_AGING, for an aged view, derates every cell delay, early and late and
# the memories' too, as the aged libraries that the view was written from
# scale them.
if {[info exists ::env(VIEW_AGING)] && $::env(VIEW_AGING) ne ""} {
    set aging $::env(VIEW_AGING)
    set_timing_derate -cell_delay -early $aging
    set_timing_derate -cell_delay -late $aging
    set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
    if {[llength $typical_only]} {
        set_timing_derate -cell_delay -early $aging $typical_only
        set_timing_derate -cell_delay -late $aging $typical_only
    }
    puts "cell delays derated by $aging"
} elseif {$corner ne $base_corner} {
    error "view $corner: no VIEW_AGING given"
}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}

# Figures of the flat session (ps)
# A view's arcs start at its pins, so every figure here starts at a port pin,
# after the driving cell that the constraints put on each input, clocks
# included. Counted from the clock edge, the figures were 3 to 4 ps off the
# views, by the delays of those cells. Each figure is what the view's writer
# takes for the same port:
#   setup  the most, over the capture registers, of the data delay from the
#          input pin to the register, less the clock delay from the clk_core
#          pin to the register's clock pin, plus the register's setup time
#   hold   the most of that clock delay, less the shortest data delay, plus
#          the hold time
#   output the clock delay from the clk_core pin to the launching register
#          and on to the output pin, latest at slow and earliest at fast
# The view's table is then read at this session's slews on the two pins and,
# for an output, at the port net's capacitance with the constraints' load.
proc seconds_to_ps {value} {
    return [expr {$value * 1e12}]
}

proc clock_pin_delay {end} {
    set start [[$end target_clk_path] start_path]
    if {[get_full_name [$start pin]] ne "clk_core"} {
        error "capture clock of [get_full_name [get_property $end endpoint]] starts at [get_full_name [$start pin]]"
    }
    return [seconds_to_ps [$start arrival]]
}

proc input_figure {port check input_edge} {
    set path_delay [dict get {setup max hold min} $check]
    set figure {}
    set ends [find_timing_paths -${input_edge}_from $port -path_delay $path_delay \
        -group_path_count 20 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_output_delay] || [$end is_path_delay] || [$end is_unconstrained]} {
            continue
        }
        if {[get_property [$end target_clk] name] ne "clk_core"} {
            continue
        }
        if {[$end check_role] ne $check} {
            continue
        }
        set input_point [lindex [$end points] 0]
        if {[get_full_name [$input_point pin]] ne [get_full_name $port]} {
            error "path from [get_full_name $port] starts at [get_full_name [$input_point pin]]"
        }
        set data [seconds_to_ps [expr {[$end data_arrival_time] - [$input_point arrival]}]]
        set clock [seconds_to_ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
        set clock [expr {$clock - [clock_pin_delay $end]}]
        set margin [seconds_to_ps [$end margin]]
        set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
        if {$figure eq "" || $value > $figure} {
            set figure $value
        }
    }
    return $figure
}

proc output_figure {port path_delay output_edge launch_delay} {
    set ends [find_timing_paths -rise_from [get_clocks clk_core] -${output_edge}_to $port \
        -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    return [expr {[seconds_to_ps [[lindex $ends 0] data_arrival_time]] - $launch_delay}]
}

# Delay of the clock port's driving cell, early and late, read off the
# capture clock of a setup and of a hold path.
set launch_delay {}
foreach {path_delay role} {max early min late} {
    set end [lindex [find_timing_paths -rise_to [get_clocks clk_core] -path_delay $path_delay \
        -group_path_count 1 -endpoint_path_count 1] 0]
    dict set launch_delay $role [clock_pin_delay $end]
}
puts [format "clk_core pin delay: early %.2f ps, late %.2f ps" \
    [dict get $launch_delay early] [dict get $launch_delay late]]

# Ports
# The scan ports, the resets and the clocks are left out. The scan ports
# matter only in shift mode, which these functional views do not describe,
# the resets carry only a bound on their wire, and the clocks have no port
# arcs.
set groups {ntf rtx wnd strap}
set left_out {}
set unknown {}
set checked {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set prefix [lindex [split $name _] 0]
    if {$prefix in $groups} {
        dict lappend checked $prefix $port
    } elseif {$prefix in {scan rst} || $name in {clk_core clk_ts}} {
        lappend left_out $name
    } else {
        lappend unknown $name
    }
}
puts "left out: [llength $left_out] ports (scan_*, rst_*, clk_core, clk_ts)"

set failed 0
if {[llength $unknown]} {
    puts "FAIL view $corner: ports in no group: [join $unknown { }]"
    set failed 1
}

set slew_edge {setup max hold min}
set clock_slew {setup slew_min_rise hold slew_max_rise}
# A clocked output has two rising_edge groups in a view: the early times
# stand in the one with an sdf_cond, the late ones in the other.
lassign [dict get {slow {max late 0} fast {min early 1}} $base_corner] output_delay output_role output_early
foreach group $groups {
    if {![dict exists $checked $group]} {
        puts "FAIL view $corner $group: no ports"
        set failed 1
        continue
    }
    set compared 0
    set unloaded {}
    set problems {}
    set worst 0.0
    set worst_where none
    set inputs 0
    set outputs 0
    foreach port [dict get $checked $group] {
        set name [get_full_name $port]
        if {![dict exists $view_pins $name]} {
            lappend problems "$name not in the view"
            continue
        }
        set arcs [dict get $view_pins $name timing]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            incr inputs
            set net [get_nets -quiet -of_objects $port]
            set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
            if {![llength $arcs] && !$loads} {
                # An input that drives nothing has no arc in the view.
                lappend unloaded $name
                continue
            }
            foreach check {setup hold} {
                set arc {}
                foreach timing $arcs {
                    if {[dict get $timing related_pin] eq "clk_core"
                        && [dict get $timing timing_type] eq "${check}_rising"} {
                        set arc $timing
                    }
                }
                if {$arc eq ""} {
                    lappend problems "$name has no $check arc"
                    continue
                }
                foreach input_edge {rise fall} {
                    set flat [input_figure $port $check $input_edge]
                    if {$flat eq ""} {
                        lappend problems "$name $check $input_edge: no flat path"
                        continue
                    }
                    set table [dict get $arc tables ${input_edge}_constraint]
                    set point [dict create \
                        related_pin_transition [get_property [get_ports clk_core] [dict get $clock_slew $check]] \
                        constrained_pin_transition [get_property $port slew_[dict get $slew_edge $check]_$input_edge]]
                    set difference [expr {[table_value $templates $table $point] - $flat}]
                    incr compared
                    if {abs($difference) >= abs($worst)} {
                        set worst $difference
                        set worst_where "$name $check $input_edge"
                    }
                }
            }
        } else {
            incr outputs
            set arc {}
            foreach timing $arcs {
                if {[dict get $timing related_pin] eq "clk_core"
                    && [dict get $timing timing_type] eq "rising_edge"
                    && [dict get $timing sdf_cond] == $output_early} {
                    set arc $timing
                }
            }
            if {$arc eq ""} {
                lappend problems "$name has no $output_role clock-to-output arc"
                continue
            }
            foreach output_edge {rise fall} {
                set flat [output_figure $port $output_delay $output_edge [dict get $launch_delay $output_role]]
                if {$flat eq ""} {
                    lappend problems "$name $output_edge: no flat path"
                    continue
                }
                set table [dict get $arc tables cell_$output_edge]
                set point [dict create \
                    input_net_transition [get_property [get_ports clk_core] slew_${output_delay}_rise] \
                    total_output_net_capacitance [get_property [get_nets -of_objects $port] capacitance]]
                set difference [expr {[table_value $templates $table $point] - $flat}]
                incr compared
                if {abs($difference) >= abs($worst)} {
                    set worst $difference
                    set worst_where "$name $output_role $output_edge"
                }
            }
        }
    }
    set verdict pass
    if {[llength $problems] || !$compared || abs($worst) > $tolerance} {
        set verdict FAIL
        set failed 1
    }
    set ports "$inputs inputs"
    if {[llength $unloaded]} {
        append ports " ([llength $unloaded] drive nothing and have no arc)"
    }
    puts [format "%s view %s %s: %s, %d outputs, %d figures, worst %+.2f ps at %s, tolerance %.1f ps" \
        $verdict $corner $group $ports $outputs $compared $worst $worst_where $tolerance]
    foreach problem $problems {
        puts "view problem $corner $group: $problem"
    }
}

puts "view_check_failed $failed"
