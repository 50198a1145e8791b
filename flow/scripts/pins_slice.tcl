# Slice pin order on the south edge

source [file join $::env(CRE_ROOT) flow scripts util.tcl]

# West to east: operations, requests, updates, time, settings, scan
set slots {}
foreach port {
    op_valid op_data op_credit
    req_valid req_data req_credit
    upd_valid upd_data upd_credit
    now_time
    cfg_slice_id cfg_init_window cfg_min_window cfg_md_shift cfg_sweep_bit
    scan_en scan_in scan_out
} {
    lappend slots {*}[port_bits $port]
}

# The clock and reset go at the middle of the edge, so that the tree grows
# from the centre, with two free slots either side against coupling.
set middle [expr {[llength $slots] / 2}]
set slots [linsert $slots $middle {} {} {*}[port_bits clk_core] {*}[port_bits rst_core] {} {}]

lassign [box_of [[ord::get_db_block] getDieArea]] die_left die_bottom die_right die_top
set edge_margin 2.0
place_south_pins $slots M3 [expr {$die_left + $edge_margin}] [expr {$die_right - $edge_margin}]
