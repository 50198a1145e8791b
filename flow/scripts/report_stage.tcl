# Timing and size of a saved stage, for the run records

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "$::env(REPORT_STAGE).sdc"}]
estimate_parasitics -placement

puts "stage $::env(REPORT_STAGE)"
puts "setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# Functional setup, leaving out the scan ports, whose paths only the shift
# mode uses
set worst {}
foreach end [find_timing_paths -path_delay max -scene slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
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
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Endpoints within 100 ps of failing, by register, bits folded together
set ends_file [file join $::env(REPORTS_DIR) $::env(REPORT_STAGE)_ends.txt]
report_checks -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 \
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
report_checks -path_delay max -scene slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1
