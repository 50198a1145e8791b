# On-chip variation and aging derates

# Corner role: sign-off passes SIGNOFF_ROLE, the layout names the corner of
# each timing mode in FLOW_CORNER, and a flow may pass the kit's corner name in
# CORNER (WC, TC, BC). With none, the slow role is assumed, which is the
# pessimistic choice for setup.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::FLOW_CORNER]} {
    set corner_role $::FLOW_CORNER
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNER)]} {
    set corner_role [string map {WC slow TC typical BC fast} $::env(CORNER)]
}

# OCV on cells and nets, data and clock
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Seven years at 100 C slow every cell by 7% on top of OCV, so at the slow
# corner late cell delays carry 1.05 x 1.07 on data and clock paths. Nets keep
# 5%, and hold at the fast corner is checked unaged.
if {$corner_role eq "slow"} {
    set_timing_derate -late -cell_delay 1.1235
}

# The memories have a typical view only, so their cells carry 10% each way,
# with the aging on top at the slow corner (1.10 x 1.07).
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay [expr {$corner_role eq "slow" ? 1.177 : 1.10}] $typical_only
}
