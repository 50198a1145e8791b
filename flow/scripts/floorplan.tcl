# After the floorplan

source [file join $::env(CRE_ROOT) flow scripts scan_swap.tcl]
