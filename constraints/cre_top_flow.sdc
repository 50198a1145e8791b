# cre_top, functional mode for layout (ps, fF)

source [file join [file dirname [info script]] cre_top_func.sdc]

# Scan inputs
# The layout leaves scan_en free so that the shift paths get hold repair, and
# would then time scan_en and scan_in at the core period. Both only move in
# shift, where the tester gives them 2 ns of the 10 ns period. Eight core
# periods (7.6 ns) keep the enable trees into the slices and the first links
# of the chains inside that budget, and repair still buffers them. The hold
# check from these ports moves back with them: scan_en is held by case
# analysis in every sign-off mode. The bound on scan_en into the clk_ts flops
# stays as the functional constraints set it.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 8 -from $scan_inputs
set_multicycle_path -hold 7 -from $scan_inputs

# Output hold
# The layout times both corners in one session, where vclk_core takes the
# fast corner's mean arrival as early latency and the slow corner's (150 ps
# later) as late. A hold check at the fast corner then captures every output
# that much too late, and hold repair would pad each output bit with about
# 300 ps of buffers, which setup at the slow corner can't afford. Sign-off
# times one corner a session, where clock-to-output alone meets hold at 0 ps,
# so the layout leaves output hold to it.
set_false_path -hold -to [all_outputs]
