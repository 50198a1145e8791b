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
