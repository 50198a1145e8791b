# Trunk layers for the router

source [file join [file dirname [info script]] .. .. tools layout_commands.tcl]

# The trunk nets are named by clock_trunk.tcl: the clock port's net and every
# net that one trunk buffer drives to others.
set trunk_nets [concat [get_nets -quiet clock_trunk_net_*] \
    [get_nets -of_objects [get_ports $::env(CLOCK_TRUNK_PORT)]]]
if {[llength $trunk_nets] < 2} {
    utl::error FLW 42 "no clock trunk in the design"
}
route_on_layers $::env(CLOCK_TRUNK_LAYERS) $trunk_nets
