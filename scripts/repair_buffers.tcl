# Cells of one stage database, and the nets of the routed one, for repair_buffers.py

read_db $::env(REPAIR_DATABASE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Instances
# A cell with one signal input and one output is written with both nets, so
# that buffers and inverters can be followed along their trees.
set channel [open $::env(REPAIR_DUMP) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$net getName]
        } else {
            lappend inputs [$net getName]
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        puts $channel [format "I %s %s %.5f %s %s" [$inst getName] [$master getName] $area \
            [lindex $inputs 0] [lindex $outputs 0]]
    } else {
        puts $channel [format "C %s %s %.5f %d" [$inst getName] [$master getName] $area [$master isBlock]]
    }
}
close $channel

# Nets: name, driver, loads
# A pin is INSTANCE/PIN, a port PORT/NAME.
if {[info exists ::env(REPAIR_NETS)] && $::env(REPAIR_NETS) ne ""} {
    set channel [open $::env(REPAIR_NETS) w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver -
        set loads {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } else {
                lappend loads $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads PORT/[$bterm getName]
            } else {
                set driver PORT/[$bterm getName]
            }
        }
        puts $channel "[$net getName] $driver [join $loads]"
    }
    close $channel
}
