# One hand-off SDC read into a session that holds only the hand-off views and the kit

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_DIR)
set sdc $folder/${level}_${mode}_$corner.sdc
set label "$level $mode $corner"

set failures 0
proc fail {message} {
    global failures label
    puts "FAIL $label: $message"
    incr failures
}
proc verdict {} {
    global failures
    puts "handoff_sdc_failed $failures"
    exit [expr {$failures > 0}]
}

# Self-contained text
# Every value must stand in the file itself, so anything that reads another
# file, runs a proc or asks the environment fails here, even where this
# machine could resolve it.
if {![file readable $sdc]} {
    fail "no file $sdc"
    verdict
}
set channel [open $sdc]
set text [read $channel]
close $channel
set lines 0
set command ""
set line_number 0
foreach line [split $text \n] {
    incr line_number
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set statement [string trim $command]
    set command ""
    if {$statement eq "" || [string index $statement 0] eq "#"} {
        continue
    }
    incr lines
    if {[regexp {^(source|proc|package|load|exec|open|cd|namespace|uplevel|eval)\M} $statement word]
        || [regexp {\$(::)?env\(|\minfo\s+script\M|\[\s*file\s|(^|[\s\{\"])/[A-Za-z_]} $statement word]} {
        fail "line $line_number is not self-contained ($word): [lindex [split $statement \n] 0]"
    }
}

# Hand-off views and the kit's cell libraries
if {[catch {
    foreach lib $::env(CHECK_KIT_LIBS) {
        read_liberty $lib
    }
    if {$level eq "cre_top"} {
        read_liberty $folder/cre_slice_$corner.lib
    }
    read_verilog $folder/$level.v
    link_design $level
    read_spef $folder/$level.spef
} message]} {
    fail "cannot read the hand-off views: $message"
    verdict
}

# The SDC, once
# A name that matches nothing is only a warning in the reader, so warnings
# fail here as errors do.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $output]
puts -nonewline $output
if {$read_failed} {
    fail "read stopped: $message"
    verdict
}
if {$warnings} {
    fail "$warnings warnings while reading [file tail $sdc]"
} else {
    puts "read [file tail $sdc]: $lines commands, no error or warning"
}

# Unconstrained ports and endpoints
# A reset pin and the first stage of its synchronizer are bounded by
# set_max_delay with set_false_path -hold, and check_setup lists them as
# missing an input delay and as unconstrained. Such a port or endpoint passes
# when a timed path starts or ends on it.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set ports [get_ports -quiet $name]
    set pins [get_pins -quiet $name]
    if {[llength $ports] == 1 && [llength [sta::find_timing_paths -from $ports -path_delay max]] > 0} {
        continue
    }
    if {[llength $pins] == 1 && [llength [sta::find_timing_paths -to $pins -path_delay max]] > 0} {
        continue
    }
    puts "unconstrained: $name"
    incr unconstrained
}
if {$unconstrained} {
    fail "$unconstrained unconstrained ports, endpoints or clocking faults"
} else {
    puts "check_setup clean: every port and endpoint constrained"
}

# Worst slack
foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "%s %s: %+.1f ps" $label $check $slack]
    if {$slack < 0} {
        fail "$check slack [format %.1f $slack] ps"
    }
}

verdict
