# gatesyn script: one level at the slow corner
# gatesyn tools/synth.tcl LEVEL OUT_DIR FILES..  (RTL and SDC, from the level's design JSON)

lassign $argv level out
set rtl_files [lsearch -all -inline [lrange $argv 2 end] *.sv]
set sdc_files [lsearch -all -inline [lrange $argv 2 end] *.sdc]
file mkdir $out
set_thread_count 2

# Cell libraries, SS 0.63 V 100 C
# LVT and RVT are free. SLVT is read but barred here, so the netlist holds
# none, and the flow's repair may swap cells to SLVT on late paths afterwards,
# up to the 28% that the floorplan check counts.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]]
    }
}
read_liberty $cell_libs

# Barred cells
# DFFHQx4 has no scan flop with the same output, weak fractional cells are
# left for hold repair, and scan flops come in with the layout flow.
set_dont_use {*_ASAP7_75t_SL DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Memories last, since the first library sets the units
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}

# RTL; at the top the slice stays an instance of the hardened block
if {$level eq "cre_top"} {
    read_rtl -top $level -blackbox cre_slice $rtl_files
} else {
    read_rtl -top $level $rtl_files
}

# Registers keep their names and are never merged, so the netlist can be
# compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, read as the flow reads them (scan_en free)
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
