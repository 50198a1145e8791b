# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

# DFFHQNxN becomes SDFHxN of the same Vt. Both have CLK, D and QN, and the
# scan flop adds SE and SI. The masters differ in pin count, which
# swapMaster refuses, so each flop is rebuilt under its own name and its
# nets are moved across. DFFHQx4 has no scan twin and must not be in the
# netlist.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
    if {$scan_master eq "NULL"} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set module [$inst getModule]
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}

if {$left ne {}} {
    utl::error FLW 11 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
utl::info FLW 12 "$swapped flops swapped to scan flops"
