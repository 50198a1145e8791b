# Clock insertion and balance across the hierarchy, in the flat session
#
# Judged without derates, because the slice's published insertion is written
# and the top's tree is balanced that way. 15 ps is the limit the top's tree
# is built to.

set balance_limit 15.0
set insertion_limit 5.0
if {[info exists ::env(BALANCE_LIMIT_PS)]} {
    set balance_limit $::env(BALANCE_LIMIT_PS)
}
if {[info exists ::env(INSERTION_LIMIT_PS)]} {
    set insertion_limit $::env(INSERTION_LIMIT_PS)
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 1.0 $typical_only
    set_timing_derate -late -cell_delay 1.0 $typical_only
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
proc statistics {pins} {
    set values [lmap pin $pins {arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Published insertion of the corner's view
set view_corner [dict get {SS slow FF fast} $corner]
set view_file [file join $::env(FLAT_VIEWS) cre_slice_$view_corner.insertion]
set channel [open $view_file]
set published [string trim [read $channel]]
close $channel

# Register clock pins by level
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level top
    regexp {^(u_slice[0-9])/} $name -> level
    dict lappend registers $level $pin
}
if {![dict exists $registers top]} {
    error "no register of the top found"
}

set failed 0
set all_values {}
lassign [statistics [dict get $registers top]] low mean high
puts [format "clock top registers %d: %.1f to %.1f ps, mean %.1f" \
    [llength [dict get $registers top]] $low $high $mean]
lappend all_values $low $high

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {![dict exists $registers $slice]} {
        error "no register found in $slice"
    }
    set slice_pins [dict get $registers $slice]
    lassign [statistics $slice_pins] low mean high
    lappend all_values $low $high

    # Clock entry: the first cells inside the slice on its clock pin
    set entry_pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk_core]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend entry_pins $pin
        }
    }
    if {![llength $entry_pins]} {
        error "no cell on the clock pin of $slice"
    }
    lassign [statistics $entry_pins] entry_low entry entry_high
    set insertion [expr {$mean - $entry}]

    # Top registers on either side of the slice's ports
    set inputs [get_pins -quiet $slice/* -filter "direction == input"]
    set outputs [get_pins -quiet $slice/* -filter "direction == output"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk_core]
    set found [dict create]
    foreach cell [concat [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {[string match u_slice* $name]} {
            continue
        }
        foreach pin [get_pins -quiet $name/CLK] {
            dict set found $name $pin
        }
    }
    if {![dict size $found]} {
        error "no top register talks to $slice"
    }
    lassign [statistics [dict values $found]] neighbour_low neighbour neighbour_high
    set apart [expr {$mean - $neighbour}]

    puts [format "clock %s registers %d: %.1f to %.1f ps, mean %.1f; entry %.1f, insertion %.1f (published %.1f); %d top neighbours mean %.1f (%+.1f)" \
        $slice [llength $slice_pins] $low $high $mean $entry $insertion $published [dict size $found] $neighbour $apart]
    if {abs($apart) > $balance_limit} {
        puts [format "FAIL clock balance %s %s: %+.1f ps from its top neighbours (limit %.1f)" $slice $corner $apart $balance_limit]
        set failed 1
    } else {
        puts [format "pass clock balance %s %s: %+.1f ps from its top neighbours (limit %.1f)" $slice $corner $apart $balance_limit]
    }
    set off [expr {$insertion - $published}]
    if {abs($off) > $insertion_limit} {
        puts [format "FAIL clock insertion %s %s: %.1f ps against the published %.1f (limit %.1f)" $slice $corner $insertion $published $insertion_limit]
        set failed 1
    } else {
        puts [format "pass clock insertion %s %s: %.1f ps against the published %.1f (limit %.1f)" $slice $corner $insertion $published $insertion_limit]
    }
}

puts [format "clock skew over every register %s: %.1f ps (%.1f to %.1f)" $corner \
    [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}] \
    [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values]]
puts "clock_balance_failed $failed"
