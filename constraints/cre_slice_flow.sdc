# cre_slice, functional mode for layout (ps)

source [file join [file dirname [info script]] cre_slice_boundary.sdc]
source [file join [file dirname [info script]] cre_slice_func.sdc]

# Scan inputs
# The layout leaves scan_en free so that the shift paths get hold repair, and
# would then time scan_en and scan_in at the core period. Both only move in
# shift, where the tester gives them 2 ns of the 10 ns period. Eight core
# periods (7.6 ns) keep the enable tree and the first links inside that
# budget, and repair still buffers them. The hold check from these ports moves
# back with them. Sign-off holds scan_en at 0 in the functional mode, and the
# shift mode leaves it free and times it at the 10 ns shift period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 8 -from $scan_inputs
set_multicycle_path -hold 7 -from $scan_inputs
