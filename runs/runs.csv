run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
slice_die_size,cre_slice,place,-131.7,-12028.5,-10.2,,,8072,"128.0 x 139.1 um die, no repair after placement, 78% utilization"
slice_placement_repair,cre_slice,place,-289.1,-259972.9,-11.6,,,7471,"placer keeps its buffers only below overflow 0.15 (dropped)"
slice_placement_repair,cre_slice,place,43.5,0.0,1.8,,,8015,"128.0 x 139.1 um die, setup repair after placement"
slice_die_size,cre_slice,place,52.0,0.0,1.6,,,8290,"138.2 x 149.3 um die, setup repair after placement, 63.2% utilization"
top_first_placement,cre_top,place,-250.3,-979.2,3.4,,,5197,"scan-port paths only; functional worst slack 58.4 ps"
slice_clock_tree,cre_slice,cts,0.0,0.0,6.0,,,8408,"trunk on M5-M6, grid quarters, tap latencies 108-168 ps, 5249 hold buffers"
slice_clock_tree,cre_slice,cts,0.4,0.0,-5.6,,,8261,"quarters of equal count, tap latencies 99-170 ps, memory leaves slewed 125 ps"
slice_global_route,cre_slice,grt,-42.6,-1984.8,,3924,,,"stopped in repair; overflow in the memory pin channels"
slice_global_route,cre_slice,place,43.9,0.0,2.7,,,7730,"M5 straps at 2.7 um, pin channels soft-blocked"
slice_routability,cre_slice,grt,11.4,0.0,9.1,541,,8275,"pin channels soft-blocked, band under the memories 94% full, flat 25% router adjustment"
slice_routability,cre_slice,grt,21.2,0.0,-13.1,4671,,8405,"upper two thirds of the pin channels open to 50% (dropped)"
slice_routability,cre_slice,grt,6.5,0.0,9.0,18,,8300,"channels blocked again; router adjustment M2 25% M3 20% M4-M5 15% M6 10%"
slice_routability,cre_slice,grt,30.0,0.0,7.2,18,,8202,"placer routability target 0.9 (dropped: same overflow)"
slice_routability,cre_slice,grt,20.7,0.0,7.9,25,,8256,"long memory clocks over feed buffers every 60 um; clock slew met"
top_clock_tree,cre_top,cts,,,,,,,"slices on the taps with the placed slice's views: slice tree 57 buffers deep, 1155-1287 ps"
top_clock_tree,cre_top,cts,-264.1,-1816.1,1.1,,,5587,"slice branch from the root; trunk slew 63.6 ps on its first split"
top_port_paths,cre_top,cts,-209.3,-22995.4,-9.5,,,5654,"constraints read again after the balance; outputs padded for hold"
top_port_paths,cre_top,cts,-187.4,-22093.7,-23.8,,,5645,"vclk_core latency by -max and -min (dropped)"
top_port_paths,cre_top,cts,-193.0,-1018.0,19.9,,,5586,"output hold left out of the layout"
top_port_paths,cre_top,cts,7.6,0.0,20.0,,,5615,"slice scan outputs under the slices"
top_route,cre_top,grt,-11.5,-24.2,19.8,,,,"repair buffered a trunk wire; 5766 hold buffers"
top_route,cre_top,grt,31.5,0.0,19.8,1,,,"trunk nets under dont_touch, repeaters past 60 um; one track over at u_spill_a"
top_route,cre_top,grt,31.5,0.0,19.8,1,,,"60 router rounds (dropped)"
top_route,cre_top,grt,30.3,0.0,19.8,73,,,"M6 reserve 0 over the spill queues (dropped)"
top_route,cre_top,grt,-9.7,-11.7,20.0,0,,5670,"M6 reserve 15%"
top_ir_grid,cre_top,route,-9.7,-11.7,20.0,,0,5670,"M8 1.6 um at 10 um pitch, bump feed, slices at 114 mW (estimate): IR 1.13% VDD 2.58% VSS"
top_ir_grid,cre_top,route,-9.7,-11.7,20.0,,76,5670,"M8 at 5 um pitch with 0.9 um gaps; IR 1.01% VDD 1.43% VSS"
top_route,cre_top,route,-9.7,-11.7,20.0,,3,5670,"M4 spacing at wdata_in[13] of u_spill_b"
top_route,cre_top,route,-9.7,-11.7,20.0,,3,5670,"vias in pins on M1 only (dropped: same route)"
top_route,cre_top,route,-9.7,-11.7,20.0,,0,5670,"M5 kept off the spill queues' pin edges"
top_route,cre_top,final,0.0,0.0,17.1,,0,5670,"extracted; IR 1.04% VDD 1.60% VSS with slices at 114 mW (estimate); slice cells empty in the GDS"
top_clock_tree,cre_top,cts,21.2,0.0,20.0,,,5550,"routed slice views (161.8 ps insertion): slices -3 to -7 ps from their neighbours, one head delay"
top_route,cre_top,final,6.8,0.0,17.1,0,0,5599,"routed slice views; slice GDS merged; IR 1.03% VDD 1.60% VSS with slices at 114 mW (estimate)"
top_port_paths,cre_top,final,-445.1,,19.3,,,,"sign-off slack: scan_in[13] to u_slice3/scan_in[1], the slices' views time scan inputs in every mode"
top_port_paths,cre_top,final,31.6,0.0,15.4,0,0,5581,"slice scan inputs under the slices too; IR 0.99% VDD 1.60% VSS (slices 114 mW, estimate)"
slice_routing,cre_slice,grt,23.6,0.0,6.8,8,,8356,"current netlist on the 138.2 x 149.3 um die, 63.7% with tree and hold buffers"
slice_routing,cre_slice,grt,15.5,0.0,15.7,3,,8386,"139.6 x 150.7 um die (62.1%), rotate capped at 70% over 44-66 x 3-26 um"
slice_routing,cre_slice,grt,12.8,0.0,13.4,17,,8365,"rotate cap to x = 72 um; overflow on the M4 column at x = 68.4 um"
slice_routing,cre_slice,grt,11.8,0.0,12.4,4,,8371,"router keeps 10% of M4 (was 15%)"
slice_routing,cre_slice,final,23.1,0.0,18.8,4,0,8371,"routed; sign-off slack, electrical, clocks and routing items pass but for pending rows"
slice_routing,cre_slice,grt,20.5,0.0,12.1,10,,8316,"80% cap at the middle channel's mouth (dropped)"
slice_routing,cre_slice,grt,25.1,0.0,13.8,7,,8284,"RTL with the sweep guard on writes only; full reroute after repair gave 2 tracks (not adopted)"
slice_routing,cre_slice,route,19.1,0.0,19.3,7,0,8283,"repair on extracted wires: 82.6 ps slew into hold42837/A mended by one resize; DRC check 1 (base and state memory supply bars)"
slice_routing,cre_slice,final,7.4,0.0,17.6,3,0,8515,"base memory four M4 pitches lower; DRC check 0; 57.8% placed, 63.1% at grt"
slice_views_trunk,cre_slice,final,18.5,0.0,17.9,3,0,8515,"sign-off slack, electrical, clocks, routing pass but for pending rows; trunk check passes, fails on M6 run moved to M4"
slice_ir_grid,cre_slice,final,,,,,0,,"M7 straps every 3.6 um: sign-off IR 0.71% VDD 0.71% VSS (was 0.84 and 0.95)"
slice_ir_grid,cre_slice,final,8.8,0.0,,13,0,8325,"memory M5 0.216 um every 1.08 um; routed with 0 violations after 13 tracks of global-route overflow"
slice_signoff,cre_slice,signoff,17.5,0.0,18.5,,0,8325,"whole sign-off: every check passes but gatesim and mutants; IR 0.33% VDD 0.37% VSS"
top_route,cre_top,final,67.0,0.0,,,0,,"rebuilt on the current RTL and the slice's final views; routed netlist proved equal to the RTL"
top_clock_balance,cre_top,final,-6.0,-10.8,17.9,,,,"five head buffers: flat clock balance +2.9 to +5.4 ps at SS; sign-off setup misses on two strap inputs"
top_clock_balance,cre_top,final,2.7,0.0,17.9,,0,,"routed repair on the top: sign-off timing passes; DRC deck finds no M4.W.3 on 240 windows"
slice_signoff,cre_slice,signoff,21.5,0.0,19.0,,0,8202,"whole sign-off of commit 8507be7: SIGNOFF PASS; IR 0.378% VDD 0.370% VSS; mutants 28 of 30"
top_signoff,cre_top,signoff,2.7,0.0,17.9,,0,5844,"whole sign-off of commit 046a826: SIGNOFF PASS; IR 1.19% VDD 0.84% VSS; levels pass on the slice's run"
slice_signoff,cre_slice,signoff,21.5,0.0,19.0,,0,8202,"whole sign-off of commit 17d6b57: SIGNOFF PASS; figures equal to 8507be7's; mutants 28 of 30 and 18 of 20"
top_signoff,cre_top,signoff,2.7,0.0,17.9,,0,5844,"whole sign-off of commit 5e09f56: SIGNOFF PASS; mutants 29 of 30 and 18 of 20; 20 of 20 control on 5a23f06 (mutation check alone)"
drc_review,cre_slice,signoff,,,,,0,,"DRC alone on two further window draws (seeds 2 and 3): PASS"
drc_review,cre_top,signoff,,,,,0,,"DRC alone on a further window draw (seed 2): PASS"
closure_by_corner,cre_slice,final,6.0,0.0,18.7,,0,,"layout's final report: each corner in a mode of its own, trunk rule at double spacing, hold margin 20 / routed 10; 3,548 hold buffers; sign-off timing alone +20.5 / +18.1 ps"
closure_by_corner,cre_top,final,54.6,0.0,16.4,,0,,"layout's final report on the slice above, output hold now timed; 4,508 hold buffers; flat FF -24.1 ps from the flat script reading constraints before parasitics (fixed)"
signoff_one_commit,cre_slice,final,21.2,0.0,10.3,,0,7944,"whole run on 7dc7ec0, SIGNOFF PASS; hold margin 12 / routed 2; 1,839 hold buffers; own floorplan check FAIL at 59.5% utilization"
signoff_one_commit,cre_top,final,43.0,0.0,11.5,,0,5543,"whole run on 7dc7ec0, SIGNOFF PASS; hold margin 13 / routed 2; 3,046 hold buffers; flat +4.1 / +10.7 ps"
signoff_one_commit,cre_slice,final,18.8,0.0,11.0,,0,7981,"whole run on 07c7d4f, 535 rows, 62.3% utilization; SIGNOFF FAIL from a tool crash in the rtl check, which passes alone"
signoff_one_commit,cre_top,final,58.6,0.0,10.5,,0,5444,"whole run on 07c7d4f, 596.5 x 193.9 um; SIGNOFF FAIL only in levels (the slice's verdict); own scripts pass, flat +5.7 / +11.3 ps"
signoff_one_commit,cre_slice,final,18.8,0.0,11.0,,0,7981,"whole run on 86d9979 with the release bars, SIGNOFF PASS; own scripts pass; every figure equals 07c7d4f's"
signoff_one_commit,cre_top,final,58.6,0.0,10.5,,0,5444,"whole run on 86d9979 with the release bars, SIGNOFF PASS; own scripts pass, flat +5.7 / +11.3 ps"
signoff_one_commit,cre_slice,final,18.8,0.0,11.0,,0,7981,"release run on 0120f7c (release 1.0), release bars, SIGNOFF PASS; own scripts pass; mutants 28 of 30, 19 of 20"
signoff_one_commit,cre_top,final,58.6,0.0,10.5,,0,5444,"release run on 0120f7c (release 1.0), release bars, SIGNOFF PASS; own scripts pass, flat +5.7 / +11.3 ps, views within 2.03 ps; mutants 30 of 30, 20 of 20"
drc_review,cre_slice,signoff,,,,,0,,"DRC alone on the released layout (0120f7c), seeds 2 to 9, 42 of 210 windows each: PASS every draw"
drc_review,cre_top,signoff,,,,,0,,"DRC alone on the released layout (0120f7c), seeds 2 to 5, 240 of 1200 windows each: PASS every draw"
handoff_sdc,cre_slice,final,6.4,0.0,11.3,,,,"hand-off SDC of each mode and corner read in sta on the release 1.0 build with the hand-off SPEF; setup at SS, hold at FF; sign-off gives +18.8 / +11.0 on its own extraction"
handoff_sdc,cre_top,final,59.0,0.0,11.3,,,,"hand-off SDC of each mode and corner read in sta on the release 1.0 build with the hand-off SPEF; setup at SS, hold at FF; sign-off gives +58.6 / +10.5"
clock_gating,cre_slice,final,9.7,0.0,8.3,,,,"first gated slice, gated and tap trees in one call (flow report): 8,421 hold buffers, 65.8% utilization; the workload failed on the routed netlist, a memory clock hung behind a gate"
clock_gating,cre_slice,final,0.8,0.0,8.7,,,,"gated trees built before the tap trees, memory clocks from ungated leaves (flow report): 2,652 hold buffers, 61.7% utilization"
clock_gating,cre_slice,signoff,25.6,0.0,9.2,,0,8132,"whole sign-off on the gated RTL before the release: power 53.54 mW; failed only on the renewed record and the pending power row"
clock_gating,cre_top,signoff,83.2,0.0,11.6,,0,4887,"whole sign-off on the gated RTL before the release: power 246.79 mW; failed only on levels, the renewed record and the pending power row; flat +11.9 / +9.6 ps"
signoff_one_commit,cre_slice,final,25.6,0.0,9.2,,0,8132,"release run on ce6eca9 (release 1.1), release bars, SIGNOFF PASS; power 53.54 mW against the 57.5 mW goal"
signoff_one_commit,cre_top,final,83.2,0.0,11.6,,0,4887,"release run on ce6eca9 (release 1.1), release bars, SIGNOFF PASS; power 246.79 mW against 266.0; own scripts pass, flat +11.9 / +9.6 ps, hand-off SDC read in every mode and corner"
clock_trunk_layers,cre_slice,final,14.4,0.0,8.9,,0,8155,"whole trunk on M5-M6: 0 um below the trunk layers beyond stubs, no piece joining two pins (1.1: 803 um, 179 pieces); insertion 266.8 / 167.4 ps SS / FF"
clock_trunk_layers,cre_top,final,65.4,0.0,11.6,,0,4768,"whole trunk on M6-M7: 0 um below beyond stubs (1.1: 1,775 um, 247 pieces); flat balance -8.9 to +7.3 ps over both corners; flat +0.6 / +9.5 ps"
signoff_one_commit,cre_slice,final,14.4,0.0,8.9,,0,8155,"release run on 8a41e92 (release 1.2), release bars, SIGNOFF PASS; power 53.62 mW against the 57.5 mW goal"
signoff_one_commit,cre_top,final,65.4,0.0,11.6,,0,4768,"release run on 8a41e92 (release 1.2), release bars, SIGNOFF PASS; power 246.80 mW against 266.0; own scripts pass, trunk report passes at both levels, flat +0.6 / +9.5 ps"
reset_and_ageing,cre_slice,final,8.1,0.0,,,0,,"new RTL, first layout (flow report): trunk report failed, two pieces joining abutting or 0.43 um apart buffers on M2"
reset_and_ageing,cre_top,final,53.6,0.0,,,0,,"new RTL, first layout (flow report): trunk report failed, two nets 1.8 um along M4 under the M6 strap pair"
reset_and_ageing,cre_slice,route,,,,,0,,"trunk ECO routing stubborn nets with their 2,092 neighbours (dropped): 13 trunk nets off M5-M6, mostly M4 hops"
reset_and_ageing,cre_slice,signoff,24.4,0.0,10.5,,0,7967,"third layout of the new RTL: spacing in up to six passes, one buffer mirrored by the trunk ECO; trunk report passes"
reset_and_ageing,cre_top,signoff,,,,,0,,"electrical failed: BUFx2 on four BUFx12f clock inputs at 76.1 ps, slow corner; fixed by the clock buffer sizing step (55.3 ps)"
signoff_one_commit,cre_slice,final,24.4,0.0,10.5,,0,7967,"release run on 586bd51 (release 1.3), release bars, SIGNOFF PASS; power 53.54 mW against the 57.5 mW goal"
signoff_one_commit,cre_top,final,97.3,0.0,11.5,,0,4722,"release run on 586bd51 (release 1.3), release bars, SIGNOFF PASS; power 246.58 mW against 266.0; own scripts pass, trunk report passes at both levels, flat +11.5 / +10.2 ps"
clock_slew,cre_slice,final,,,,,0,,"release 1.3 layout under the new clock transition check: 62.1 ps SS, 46.8 ps TT, 39.6 ps FF against 45 (fail)"
clock_slew,cre_top,final,,,,,0,,"release 1.3 layout under the new clock transition check: 55.3 ps SS, 37.2 ps TT, 33.1 ps FF (fail at SS)"
clock_slew,cre_slice,final,,,,,0,,"run 1: tree step sizes clock drivers past 40 ps, splits BUFx24 nets: 47.2 ps SS (fail, estimate 7 ps under routed)"
clock_slew,cre_slice,final,,,,,0,,"run 2: sizing past 35 ps: 47.7 ps SS at one pin (fail, load 48 um from its BUFx16f)"
clock_slew,cre_slice,final,,,,,0,,"run 3: split nets with loads over 35 um away: 54.4 ps SS (fail, 28 um net routed 72 um round the bitmap gates)"
clock_slew,cre_slice,final,,,,,0,,"run 4: repeaters after global route past 40 ps (14 repeaters): 42.7 ps SS; trunk report failed, two buffer-gate joins"
clock_slew,cre_slice,final,,,,,0,,"run 5: repeaters past 43 ps (2 nets): 42.3 ps SS; trunk report failed, sizing came after the spacing step"
clock_slew,cre_top,final,,,,,0,,"run 6: sizing before spacing: 41.5 ps SS; trunk report failed on a 0.17 um M5 jog 4.8 um from the pins"
clock_slew,cre_slice,final,7.1,0.0,14.0,,0,,"run 7: trunk ECO blocks the jog's layer: clock transition 41.0 / 34.8 / 33.4 ps SS/TT/FF; trunk report passes"
clock_slew,cre_top,final,27.2,0.0,20.9,,0,,"run 7: clock transition 41.5 / 37.6 / 37.3 ps SS/TT/FF; trunk report passes"
clock_slew,cre_slice,signoff,19.3,0.0,10.0,,0,7978,"whole sign-off run, --record: SIGNOFF PASS, 53.45 mW"
clock_slew,cre_top,signoff,36.0,0.0,5.5,,0,4723,"whole sign-off run, --record: SIGNOFF PASS, 246.38 mW"
signoff_one_commit,cre_slice,final,19.3,0.0,10.0,,0,7978,"release run on b4e72b3, release bars, SIGNOFF PASS; power 53.45 mW against the 57.5 mW goal; clock transition 41.0 ps at SS"
signoff_one_commit,cre_top,final,36.0,0.0,5.5,,0,4723,"release run on b4e72b3, release bars, SIGNOFF PASS; power 246.38 mW against 266.0; own scripts pass, clock transition 41.5 ps at SS, flat +7.1 / +6.9 ps"
signoff_one_commit,cre_slice,final,19.3,0.0,10.0,,0,7978,"release run on 040ab92 (release 1.4; comments only since b4e72b3), release bars, SIGNOFF PASS; DEF as on b4e72b3"
signoff_one_commit,cre_top,final,36.0,0.0,5.5,,0,4723,"release run on 040ab92 (release 1.4; comments only since b4e72b3), release bars, SIGNOFF PASS; own scripts pass; DEF as on b4e72b3"
