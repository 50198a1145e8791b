# Commands of the layout tool that OpenROAD lacks, under names of our own

# Net kept to a layer range by the router
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
