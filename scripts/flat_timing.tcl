# Flat timing of the top with every slice in its netlist and parasitics
#
# Reads the top's and the slice's final netlists, links the top flat, and
# annotates each slice instance with the slice's own SPEF. Setup is judged at
# SS with the aged derate and hold at FF, in the mode given.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set ::SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
set ::SCAN_EN [dict get {func 0 shift 1} $mode]

# Libraries of the corner
foreach lib [lsort [glob $platform/lib/NLDM/*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] {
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
# The port clock's latency is measured when the constraints are read, so the
# wires must be loaded first. Read the other way round, it was taken on bare
# wires, 83 ps early, and every port path moved by that much.
read_spef $top_dir/6_final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $slice_dir/6_final.spef
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Port clock as the top's sign-off sets it
# There the slices are blocks, and vclk_core follows the mean arrival at the
# top's own registers. Flat, the slices' registers would join that mean and
# move it about 60 ps later.
set arrivals [::clock_arrival::sinks clk_core]
set own {}
dict for {pin latency} [dict get $arrivals [lindex [dict keys $arrivals] 0]] {
    if {![string match u_slice* [get_full_name $pin]]} {
        lappend own $latency
    }
}
set port_latency [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
set_clock_latency -source $port_latency [get_clocks vclk_core]
puts [format "vclk_core latency %.1f ps, the mean of %d top registers" $port_latency [llength $own]]

# Paths through the slice boundary and the worst overall
set check [dict get {SS max FF min} $corner]
puts "flat timing $mode $corner"
report_checks -path_delay $check -group_path_count 5 -format end
foreach slice {u_slice0 u_slice3} {
    report_checks -path_delay $check -through [get_pins $slice/op_data*] -format full_clock_expanded
    report_checks -path_delay $check -through [get_pins $slice/upd_data*] -format full_clock_expanded
}
report_tns
report_wns
puts [format "worst_slack_ns %.4f" [expr {[sta::worst_slack_cmd $check] / 1e-9}]]

# Clock balance against the slices, once a corner
if {$mode eq "func"} {
    source [file join [file dirname [info script]] clock_balance.tcl]
}
