# Layout picture from a DEF, in openroad

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($unit)}}]

set options {}
if {!([info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER))} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 480}]
save_image -area $area -width $width {*}$options $::env(PICTURE_PNG)
