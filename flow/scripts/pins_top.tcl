# Top pin order on the south edge

source [file join $::env(CRE_ROOT) flow scripts util.tcl]

lassign [box_of [[ord::get_db_block] getDieArea]] die_left die_bottom die_right die_top
set edge_margin 4.0
set third [expr {($die_right - $die_left) / 3.0}]
set middle [expr {($die_left + $die_right) / 2.0}]

proc bits_of {ports} {
    set bits {}
    foreach port $ports {
        lappend bits {*}[port_bits $port]
    }
    return $bits
}

# West third: scan inputs, then notifications
place_south_pins [bits_of {scan_en scan_in ntf_valid ntf_data ntf_ready}] M3 \
    [expr {$die_left + $edge_margin}] [expr {$die_left + $third - $edge_margin}]

# Middle third: retransmit requests either side of the clocks and resets
# The request bus is split at the middle of the edge, where the clock pins
# sit with a free slot either side.
set requests [bits_of {strap_rtx_credits rtx_valid rtx_data rtx_credit}]
set split [lsearch -exact $requests "rtx_data\[32\]"]
set centre_width 3.0
place_south_pins [lrange $requests 0 [expr {$split - 1}]] M3 \
    [expr {$die_left + $third + $edge_margin}] [expr {$middle - $centre_width}]
place_south_pins [list {} rst_core_n clk_core clk_ts rst_ts_n {}] M3 \
    [expr {$middle - $centre_width / 2}] [expr {$middle + $centre_width / 2}]
place_south_pins [lrange $requests $split end] M3 \
    [expr {$middle + $centre_width}] [expr {$die_right - $third - $edge_margin}]

# East third: window updates, then scan outputs
place_south_pins [bits_of {strap_wnd_credits wnd_valid wnd_data wnd_credit scan_out}] M3 \
    [expr {$die_right - $third + $edge_margin}] [expr {$die_right - $edge_margin}]
