# Timing and size of a saved stage, for the run records

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "$::env(REPORT_STAGE).sdc"}]
# From the tree on, each corner is timed in a mode of its own, as the flow's
# repairs see them.
set setup_scene {}
set hold_scene {}
if {$::env(REPORT_STAGE) eq "3_place"} {
    estimate_parasitics -placement
} else {
    set setup_scene {-scene slow}
    set hold_scene {-scene fast}
    source [file join $::env(CRE_ROOT) tools corner_modes.tcl]
    if {$::env(REPORT_STAGE) eq "6_final"} {
        set spef $::env(RESULTS_DIR)/6_final.spef
        time_corners_apart [list apply {{spef} {
            read_spef -corner slow $spef
            read_spef -corner fast $spef
        }} $spef]
    } else {
        time_corners_apart {estimate_parasitics -placement}
    }
}

puts "stage $::env(REPORT_STAGE)"
puts "setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# Functional setup, leaving out the scan ports, whose paths only the shift
# mode uses
set worst {}
foreach end [find_timing_paths -path_delay max {*}$setup_scene -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    if {[regexp {(^|/)scan_(en|in|out)(\[|$)} $from] || [regexp {(^|/)scan_(en|in|out)(\[|$)|/SE$} $to]} {
        continue
    }
    set worst [get_property $end slack]
    puts "functional worst slack max [format %.1f $worst] ($from to $to)"
    break
}
puts "hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Functional ports, setup at the slow corner and hold at the fast one
proc port_slack {side scene args} {
    set path [lindex [find_timing_paths -path_delay $side {*}$scene {*}$args] 0]
    if {$path eq ""} {
        return none
    }
    format %.1f [get_property $path slack]
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|rst_)} [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set straps [get_ports -quiet strap_*]
foreach {label direction ports} [list inputs -from $inputs straps -from $straps outputs -to $outputs] {
    if {[llength $ports]} {
        puts "port slack $label setup [port_slack max $setup_scene $direction $ports] hold [port_slack min $hold_scene $direction $ports]"
    }
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Endpoints within 100 ps of failing, by register, bits folded together
set ends_file [file join $::env(REPORTS_DIR) $::env(REPORT_STAGE)_ends.txt]
report_checks -path_delay max {*}$setup_scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 100 -format end -digits 1 > $ends_file
set registers {}
set channel [open $ends_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> end slack]} {
        regsub -all {\[[0-9]+\]} $end {} register
        regsub {\$.*} $register {} register
        if {![dict exists $registers $register]} {
            dict set registers $register [list $slack 0]
        }
        lassign [dict get $registers $register] worst count
        dict set registers $register [list [expr {min($worst, $slack)}] [incr count]]
    }
}
close $channel
puts "endpoints within 100 ps, by register (worst slack, count)"
foreach {register figures} [lsort -stride 2 -index {1 0} -real $registers] {
    puts [format "  %8.1f %6d  %s" {*}$figures $register]
}
report_checks -path_delay max {*}$setup_scene -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min {*}$hold_scene -group_path_count 5 -digits 1
