# Slice power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# M7 straps are the slice's supply pins; the top lands its M8 straps on them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 2.7 um put a via stack within 1.35 um of every cell on the
# 18 nm rails, whose resistance sets the drop under dense logic.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries no signal in the slice, so its straps stand every 3.6 um. At
# 10.8 um the queue regfile near the west edge, which draws 1.5 mW from
# 8 x 28 um, had one strap pair over it and dropped 0.84% (limit 0.6%).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 3.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Memory grid
# The memories' supply pins are M4 bars across their width. M5 straps over
# each memory pick them up and meet the cell grid's M6. They stand at a
# quarter of the cell grid's pitch, because the queue regfile draws 1.5 mW
# from 8 x 28 um and the drop at its pins set the slice's figure. They keep
# the 0.12 um width: at 0.216 um the M4-M5 vias leave M4 pads of a width the
# deck forbids (M4.W.3).
define_pdn_grid -name memory -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
