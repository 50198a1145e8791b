Slice views and trunk check
===========================

The routed slice of the run record "Slice routing" now has its GDS
(``6_final.gds``, the memories left empty), the DEF for sign-off
(``cre_slice_final.def``) and the views that the top reads, each corner
written in a session of its own.

=========================  ==========================================
View                       Content
=========================  ==========================================
``cre_slice.lef``          139.59 x 150.66 um, pins and obstructions
``cre_slice_slow.lib``     SS 0.63 V 100 C, aged derate
``cre_slice_typical.lib``  TT
``cre_slice_fast.lib``     FF
``cre_slice_*.insertion``  mean register clock insertion delay
=========================  ==========================================

The mean insertion delays are 164.5 ps (slow), 120.0 ps (typical) and
94.6 ps (fast). The outline is 1.35 um wider and taller than the one the
top's floorplan was last built on, so the top's floorplan follows it.

Trunk layers
------------

The trunk check reads the routed database and the trunk layers of the
level's configuration. On the routed slice it passes:

.. code-block:: text

    net                       wire um  length by layer (um), vias, stubs
    clk_core                     13.7  M4 0.3, M5 7.8, M2 0.0, M6 5.5, M3 0.1, 10 vias, 6 stubs
    clock_trunk_net_0            53.3  M4 0.2, M2 0.1, M5 29.3, M3 0.1, M6 23.7, 18 vias, 9 stubs
    clock_trunk_net_1            59.6  M4 0.4, M5 4.0, M3 0.1, M6 55.0, M2 0.1, 20 vias, 13 stubs
    clock_trunk_net_2            40.9  M4 0.2, M5 36.1, M2 0.1, M3 0.1, M6 4.4, 16 vias, 13 stubs
    clock_trunk_net_5            58.1  M4 0.4, M5 44.3, M3 0.1, M6 13.1, M2 0.1, 19 vias, 13 stubs
    PASS: 5 trunk nets on M5-M6, stubs within 1.0 um of their pins

To see it fail, we moved the 18.9 um M6 run of ``clock_trunk_net_1`` to M4
in a scratch copy of the final DEF and read that copy back. The check
exited 1::

    FAIL: clock_trunk_net_1 has 18.89 um on M4 at (53.47 33.41)-(72.36 33.44), 18.86 um from its pin
    FAIL: 1 trunk wires off M5-M6

The scratch copy was deleted. The check ran directly on the slice, since
``make check-trunk`` also builds the top.

Partial sign-off
----------------

The sign-off items slack, electrical, clocks and routing ran on the final
DEF (20 minutes on four threads). Each item passes all its checks but one,
the pending row that still expects it to fail on a slice without layout::

    FAIL  routing      5 of 6 items passed, 427 s
            fail pending/*: nothing fails under the pending row cre_*:routing: remove the row
    FAIL  electrical   19 of 20 items passed, 458 s
    FAIL  slack        36 of 37 items passed, 458 s
    FAIL  clocks       10 of 11 items passed, 1212 s
    figures: wire_length_um=4.5115e+05 period_ns=0.952 setup_slack_ns=0.018454 hold_slack_ns=0.01791

=====================  =========  ===============================================
Check                  Slack      Path
=====================  =========  ===============================================
Setup, SS, func        +18.5 ps   ``u_bitmap.s4_position[0]`` to bitmap memory 1
Hold, FF, func         +17.9 ps   ``u_bitmap.s4_marked[271]`` to ``s4_marked[289]``
Setup, SS, shift       +7.50 ns
=====================  =========  ===============================================

Paths into and out of the memories are estimates, since their timing views
are typical only. The rest of sign-off (DRC, LVS, antenna, IR and the
netlist checks among them) was not run.
