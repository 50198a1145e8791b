# Static IR drop of a saved stage, with the memories' power of the specification

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Memory power
# The memories' views carry no switching power, so each instance gets the
# figure that the specification gives for its kind.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(IR_MACRO_MW) $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(IR_MACRO_MW) $master] * 1e-3}]
    }
}

# The supplies are fed over the whole of their top layer, as at the
# level's pins or bumps.
set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.63}]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file [file join $::env(REPORTS_DIR) ir_$net.csv] \
        -error_file [file join $::env(REPORTS_DIR) ir_$net.err]
}
