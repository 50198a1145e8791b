# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Where a net comes from, through buffers, inverters and clock gates: a list
# {port NAME} or {inst INSTANCE}, or empty where nothing drives it.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master_name match kind]} {
            set through [expr {$kind eq "ICG" ? "CLK" : "A"}]
            set net [[$inst findITerm $through] getNet]
            continue
        }
        return [list inst $inst]
    }
    return {}
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [source_of [[$inst findITerm CLK] getNet]] kind root
    if {$kind ne "port"} {
        utl::error FLW 25 "the clock of [$inst getName] comes from no port"
    }
    dict lappend domains $root $inst
}

# A flop whose D comes from a port or from a flop of another clock is taken
# for a synchronizer's first stage, and no chain ends on one, because the
# crossing check would then see the scan output as a second crossing.
proc is_first_stage {inst domain} {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return 1
    }
    if {$kind eq "inst" && [is_scan_flop $source]} {
        lassign [source_of [[$source findITerm CLK] getNet]] other_kind other
        return [expr {$other ne $domain}]
    }
    return 0
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Chains of each domain
# SCAN_CHAINS pairs a clock port with the chain numbers that it owns, such as
# "clk_core {0 1 2 3}". The flops are taken in columns of column_width, up one
# column and down the next, and the run is cut into equal chains.
set column_width 10.0
set stitched 0
dict for {domain chains} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $domain]} {
        utl::error FLW 20 "no scan flop is clocked from $domain"
    }
    set flops {}
    foreach inst [dict get $domains $domain] {
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($column_width * $unit))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $key $inst]
    }
    set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $item 2}]

    set count [llength $chains]
    set total [llength $flops]
    set start 0
    foreach chain $chains {
        set length [expr {($total - $start) / $count}]
        incr count -1
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # Move a first stage off the end
        set last [expr {[llength $members] - 1}]
        for {set position $last} {$position > 0} {incr position -1} {
            if {![is_first_stage [lindex $members $position] $domain]} {
                break
            }
        }
        if {$position != $last} {
            set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
        }
        if {[is_first_stage [lindex $members end] $domain]} {
            utl::error FLW 21 "chain $chain can only end on a synchronizer's first stage"
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 22 "chain $chain has no scan_in or scan_out port"
        }
        set previous_net [$scan_in getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous_net
        }
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous_net
            set previous_net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }

        # The port's old driver, a tie cell in the netlist, is dropped.
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous_net
        utl::info FLW 23 "chain $chain ($domain): [llength $members] flops"
        incr stitched [llength $members]
    }
}

# Every scan flop must be on a chain of its own domain.
set all_flops 0
dict for {domain members} $domains {
    incr all_flops [llength $members]
}
if {$stitched != $all_flops} {
    utl::error FLW 24 "[expr {$all_flops - $stitched}] scan flops are on no chain (domains: [dict keys $domains])"
}
