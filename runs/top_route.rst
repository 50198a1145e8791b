Top global and detailed route
=============================

The top routes signals on M2-M7 (M1 for cell pins), with the clock trunk on
M6-M7. Horizontal wires run on M2, M4 and M6, and the strip is long and low,
so those three carry almost everything: M4 23.5% and M6 20.7% of their
tracks, M3 8.5%, M5 3.3% and M7 1.7%.

Global route
------------

The first clean global routes still ended one track over::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
        srcs: net:net12662 net:net12667 net:net13479 net:net13971 net:net3063 ...
        bbox = (152.7600, 35.9100) - (153.3300, 36.4800)

The edge lies on the east side of the spill queue under slices 0 and 1.
Six of its seven nets run from logic west of the queue to logic east of it.
The queue blocks M1-M4, so these cross it on M6, which the platform keeps
25% in reserve like every layer. M6 reaches no cell pin, so we lowered its
reserve to 15% in the top's global-route hook.

============================  ===============  ================================
Run                           Overflow         Note
============================  ===============  ================================
30 rounds (stock)             1 track          east edge of u_spill_a
60 rounds                     1 track          same edge, so dropped
M6 reserve 0 over the queues  73 tracks        all on the region's edge at
                                               u_spill_b, so dropped
M6 reserve 15%                0                tightest spot 108% at
                                               (145.9, 27.4), west of u_spill_a
============================  ===============  ================================

The run with the trunk left free is in Top clock trunk and tree: repair
buffered a trunk wire there, which is why the trunk nets are now under
dont_touch.

Detailed route
--------------

The first detailed route was clean. After later changes to the tree the
same router left three M4 markers at one pin of the queue for slices 2-3::

    violation type: Metal Spacing
        srcs: net:VSS net:net3940
        bbox = (437.5920, 18.2640) - (437.6280, 18.2880) on Layer M4

The queue's M4 pins stand 24 nm below its own VSS strips. The router entered
wdata_in[13] with a via from M5, and that via's M4 end reached the strip.
Allowing vias in pins on M1 only (VIA_IN_PIN_MAX_LAYER = M1) gave the same
route and was dropped. An M5 obstruction on a 0.3 um band along each
queue's pin edge makes the router enter the pins along M4, and the route is
now clean: 0 violations, 0 antenna violations, filler inserted.

=================  ===========  ===========  ============  ===========
Stage (SS/FF)      Setup (ps)   Hold (ps)    Overflow      DRC
=================  ===========  ===========  ============  ===========
Tree               +50.8        +19.9        -             -
Global route       +30.0        +19.9        0             -
Detailed route     +30.0        +19.9        -             0
Final (SPEF)       +31.6        +15.4        -             -
=================  ===========  ===========  ============  ===========

These are the final run, on the routed slice's views. The tree, global and
detailed route rows are the flow's report with placement parasitics, the
last row the final report on extracted parasitics. The worst setup end is
an input (wnd_credit to u_wnd_port.credit_returned).

The final GDS has the routed slice's GDS merged in. While the slice has
none, GDS_ALLOW_EMPTY takes cre_slice too and its cells stay empty, as the
spill queues' always do, since they have no layout.

Sign-off's slack, electrical and clocks groups pass every item on this
layout (setup +32.0 ps, hold +19.0 ps, clock skew 29.0 ps, latency 329 ps
at SS, port skew 15.4 ps, clock slew 24.3 ps at TT). Each group still fails
on its pending row (cre_*:slack, clocks, electrical), under which nothing
fails now.

Not checked: sign-off's drc deck (the router's own check only).
