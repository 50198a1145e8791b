# Before the slice's global placement

# Density caps
# Each cap is a partial placement blockage (x1 y1 x2 y2 in um, then the
# highest density in percent). The legalizer takes a partial blockage as
# hard, so global_place_post_slice.tcl removes the caps again before it runs.
foreach {left bottom right top percent} $::env(PLACE_DENSITY_CAPS) {
    create_blockage -region [list $left $bottom $right $top] -max_density $percent
    utl::info FLW 60 "density cap of $percent% over ($left $bottom) ($right $top) um"
}
