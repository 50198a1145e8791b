Top first placement
===================

The top was placed with the views of the placed slice (LEF abstract and one
Liberty view per corner, each written in its own session from the placed
database, with ideal clocks and the driving cells taken out of the SDC). The
four slices stand in R0 along the north edge with channels of 7.99 um, and
the 23,441-cell netlist fills 16.7% of the 45 um strip under them.

Functional paths meet with 58.4 ps at SS. The worst one runs from a slice's
update output to its strip FIFO under the slice::

    u_slice0/upd_data[35] -> g_strip[0].u_strip.u_update_fifo.entries[2][35]/D
                                                  slack +58.4 ps

Every failing path starts or ends at a scan port:

=====================  ==========  =============================================
Endpoint               Slack (ps)  Cause
=====================  ==========  =============================================
u_slice3/scan_en       -250.3      the slice's enable tree takes about 450 ps
u_slice2/scan_en       -153.6      as above
u_slice3/scan_in       -139.8      500 um from the scan_in pins in the west
scan_out (16, 17)      -78.6       chain ends 200 to 350 um from their pins
=====================  ==========  =============================================

The flow leaves scan_en free so that the shift paths get hold repair, and so
it also times scan_en, scan_in and scan_out at the functional period. In
sign-off's functional mode scan_en is held at 0, and in the shift mode the
period is 10 ns. These misses therefore need a constraint that bounds the
scan ports by the shift period in the flow, not layout work.

Not checked: routing congestion in the strip, the power grid's IR drop (the
bump feed points are written by flow/bumps.tcl, 48 VDD and 44 VSS bumps), and
flat timing through the slices.
