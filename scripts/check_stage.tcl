# Gate on a flow stage's database: constraints, macros, supplies and slack

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

if {[catch {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_DATABASE)
    read_sdc $::env(CHECK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
} message]} {
    puts "FAIL cannot read the inputs: $message"
    exit 1
}

set block [ord::get_db_block]

# Unconstrained endpoints and clocking
# An endpoint whose hold check is cut on purpose (an asynchronous input bounded
# by set_max_delay with set_false_path -hold) is listed as unconstrained too.
# It passes here when a max-delay path reaches it.
set setup_report [file rootname $::env(CHECK_LOG)]_check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set report_lines [split [read $report_file] \n]
close $report_file
puts "check_setup begins"
foreach line $report_lines {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [llength [sta::find_timing_paths -to $pins -path_delay max]] > 0} {
        puts "bounded endpoint without hold check: $name"
        continue
    }
    puts $line
}
puts "check_setup ends"

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros [llength $macros]"

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are unconnected"
}

# Slack at the stage's parasitics
# A routed stage is timed on its extracted wires, which the flow wrote as
# SPEF, since a placement estimate of a routed design reads paths a few
# picoseconds off either way.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        fail "no parasitics: $::env(CHECK_SPEF) is missing"
    } elseif {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        fail "parasitics not read: $message"
    }
} elseif {[catch {estimate_parasitics -placement} message]} {
    fail "no parasitics estimate: $message"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "setup_slack_ns %.4f" [expr {$setup / 1e-9}]]
puts [format "hold_slack_ns %.4f" [expr {$hold / 1e-9}]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

puts "failures $failures"
exit [expr {$failures > 0}]
