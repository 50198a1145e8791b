# Static IR drop of the top, fed at the bumps of the sign-off [power] table

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source [file join $::env(CRE_ROOT) flow scripts final_layers.tcl]
estimate_parasitics -placement

# Macro and block power
# The memories' views carry no switching power and the slices' views none at
# all, so each instance gets its figure from IR_MACRO_MW (mW by master).
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(IR_MACRO_MW) $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(IR_MACRO_MW) $master] * 1e-3}]
    }
}

# Feed points
# Each point of a net's sources line in the table becomes a 1 um source.
set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.63}]
set channel [open $::env(IR_SOURCES)]
set table [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $table -> points]} {
        utl::error FLW 60 "no sources.$net in $::env(IR_SOURCES)"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [file join $::env(REPORTS_DIR) ir_top_$net.vsrc]
    set channel [open $file w]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $channel "$x, $y, 1.0, $volts"
        incr count
    }
    close $channel
    if {!$count} {
        utl::error FLW 61 "sources.$net in $::env(IR_SOURCES) holds no M9 point"
    }
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $file \
        -voltage_file [file join $::env(REPORTS_DIR) ir_top_$net.csv] \
        -error_file [file join $::env(REPORTS_DIR) ir_top_$net.err]
}
