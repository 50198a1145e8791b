# Before the slice's global route

source [file join $::env(CRE_ROOT) flow scripts trunk_routing.tcl]

# Each corner in a timing mode of its own, for the repair after the route
source [file join $::env(CRE_ROOT) tools corner_modes.tcl]
time_corners_apart {estimate_parasitics -placement}

# Layer adjustments
# The datapath's long nets crowd M4 and M6, which carry no cell pins, while
# the router needs its room on M2 and M3 to reach them. The placer keeps the
# platform's flat 25% (set at the floorplan), so only the router sees these.
# The last overflow sat on M4 in the gcell columns that an M5 strap pair
# straddles, whose via stacks the router counts against both gcells, so M4
# keeps no more in hand than M6.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
