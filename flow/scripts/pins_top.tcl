# Top pin order on the south edge

source [file join $::env(CRE_ROOT) flow scripts util.tcl]
source [file join $::env(CRE_ROOT) flow scripts slices_top.tcl]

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

# Slice scan pins
# Each slice's four scan inputs and outputs stand under the slice's own scan
# pins, in whichever part of the edge that is. The slices' views time their
# scan pins in every mode, and from the far end of the edge a chain would
# cross up to 570 um, more than the 190 ps port budget allows.
set ::scan_groups {}
foreach origin [slice_origins] slice {0 1 2 3} {
    set names {}
    foreach port {scan_in scan_out} {
        foreach chain {0 1 2 3} {
            lappend names [format "%s\[%d\]" $port [expr {4 * $slice + $chain}]]
        }
    }
    lappend ::scan_groups [list [slice_pin_x $origin "scan_in\[0\]"] $names]
}
proc with_scan_groups {pins x_low x_high} {
    foreach group [lsort -real -decreasing -index 0 $::scan_groups] {
        lassign $group x names
        if {$x < $x_low || $x > $x_high} {
            continue
        }
        set index [expr {round(($x - $x_low) / ($x_high - $x_low) * [llength $pins])}]
        set pins [linsert $pins $index {*}$names]
    }
    return $pins
}
proc place_span {pins x_low x_high} {
    place_south_pins [with_scan_groups $pins $x_low $x_high] M3 $x_low $x_high
}

# West third: scan enable and the scan inputs of the top's own chains, then
# notifications
set top_scan_in [lrange [bits_of scan_in] 16 end]
place_span [concat scan_en $top_scan_in [bits_of {ntf_valid ntf_data ntf_ready}]] \
    [expr {$die_left + $edge_margin}] [expr {$die_left + $third - $edge_margin}]

# Middle third: retransmit requests either side of the clocks and resets
# The request bus is split at the middle of the edge, where the clock pins
# sit with a free slot either side.
set requests [bits_of {strap_rtx_credits rtx_valid rtx_data rtx_credit}]
set split [lsearch -exact $requests "rtx_data\[32\]"]
set centre_width 3.0
place_span [lrange $requests 0 [expr {$split - 1}]] \
    [expr {$die_left + $third + $edge_margin}] [expr {$middle - $centre_width}]
place_south_pins [list {} rst_core_n clk_core clk_ts rst_ts_n {}] M3 \
    [expr {$middle - $centre_width / 2}] [expr {$middle + $centre_width / 2}]
place_span [lrange $requests $split end] \
    [expr {$middle + $centre_width}] [expr {$die_right - $third - $edge_margin}]

# East third: window updates, then the scan outputs of the top's own chains
set top_scan_out [lrange [bits_of scan_out] 16 end]
place_span [concat [bits_of {strap_wnd_credits wnd_valid wnd_data wnd_credit}] $top_scan_out] \
    [expr {$die_right - $third + $edge_margin}] [expr {$die_right - $edge_margin}]
