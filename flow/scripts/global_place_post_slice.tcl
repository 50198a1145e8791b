# After the slice's global placement

# Density caps off, before legalization
set caps 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr caps
    }
}
utl::info FLW 61 "$caps density caps removed"

source [file join $::env(CRE_ROOT) flow scripts scan_stitch.tcl]
