Top port paths after the tree
=============================

Once the top's registers sit 340 to 390 ps behind clk_core (see Top clock
trunk and tree), the port paths showed faults of the flow's own timing and of
the pin plan rather than of the logic.

Stale port clock. The post-tree script read the constraints, and so set
vclk_core's latency to the registers' mean arrival, before the tap balance
and the head delays added about 110 ps. The outputs then missed by up to
264 ps. The constraints are now read again after the balance.

Output hold. The flow times both corners in one session, and vclk_core then
takes the fast corner's mean arrival (222 ps) as early latency and the slow
corner's (378 ps) as late. A hold check at the fast corner captures each
output at 378 ps, and hold repair padded every output bit with eight or nine
buffers (about 330 ps), which broke setup at SS::

    u_wnd_port.port_data[29]/QN -> hold20923 ... hold16866 -> wnd_data[29]
                                                  slack -209.2 ps

Setting the latency with -max and -min changed nothing, since the capture
edge of a setup check is the early latency in either case. The implementation
constraints now leave output hold out (set_false_path -hold -to outputs).
With one corner a session, as sign-off times them, clock-to-output alone
meets hold at a 0 ps output budget. Inputs keep their hold checks, which the
mixed latency times correctly.

Slice scan outputs. The scan outputs of all twenty chains stood in the east
third. Slice 0's chain left the slice at x = 143 um and crossed 400 um to
its pin behind 610 ps of the slice's clock-to-output (insertion included),
against a 190 ps output budget. Each slice's four scan outputs now stand on
the south edge under the slice's own scan pins (x = 139, 282, 434 and
574 um), and only the top's chains 16 to 19 stay at the east end.

==============================  ============  ============  ==========
Run (after the tree, SS/FF)     Worst setup   Functional    Hold (ps)
                                (ps)          setup (ps)
==============================  ============  ============  ==========
Constraints read once           -264.1        -40.9         +1.1
Read again after the balance    -209.3        -209.2        -9.5
Latency by -max and -min        -187.4        -186.9        -23.8
Output hold left out            -193.0        +28.2         +19.9
Scan outputs under the slices   +7.6          +7.6          +20.0
==============================  ============  ============  ==========

Slacks are the flow's, with placement parasitics, after the post-tree
repair. Worst setup includes the scan ports.

Slice scan inputs. Sign-off's first slack run on the routed top then missed
by 445 ps at SS (10 ps at TT) on the same kind of path inwards::

    fail setup/func/SS: -0.44505 ns (at least 0), scan_in[13] to u_slice3/scan_in[1];
         9 of 13640 endpoints miss, by 2.359 ns in all

The slice's views time its scan inputs in every mode, since the case
analysis on scan_en stops at the block's edge, and the layout hides these
paths behind the multicycle it gives the scan inputs. The scan inputs of each
slice now stand beside its scan outputs, under the slice's scan pins, and
only scan_en and the top's chains 16 to 19 stay in the west.

In the flow's session outputs are still timed 156 ps pessimistic at SS
(capture at the fast corner's mean), and the routed top meets all the same
(+31.6 ps on extracted parasitics, at an input).
