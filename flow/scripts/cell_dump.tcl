# Instances, blockages and ports of a saved database, one a line, for congestion_map.py

read_db $::env(DUMP_DATABASE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(DUMP_FILE) w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    puts $channel [format "I %s %s %.3f %.3f %.3f %.3f %d" [$inst getName] [$master getName] \
        [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] \
        [expr {[$box yMax] / $unit}] [$master isBlock]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel [format "B %.3f %.3f %.3f %.3f %d" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}] [$blockage isSoft]]
}
close $channel
