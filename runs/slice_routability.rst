Slice routability at global route
=================================

The slice reached global route with setup met and with a few hundred tracks
of overflow, all on gcells that still had free tracks::

    [INFO GRT-9010] 533 gcell edges exceed the adjusted capacity by 541 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (63.8, 13.7) (66.1, 16.0) um: 114% of what detailed routing can fill;
                    6.3% of the die is above 100%.

Cause
-----

The picture below (``slice_congestion_blocked.png``, drawn by
``flow/scripts/congestion_map.py`` from a dump of the database) shows cell
density in grey, the memories in blue, the soft-blocked pin channels in
green and the gcells at or over capacity in orange (horizontal) and yellow
(vertical). The channels hold almost nothing, and the band under the memory
row is 94% full on average and 97 to 102% in its middle, although the slice
as a whole sits at 64%. The soft blockages take 4,400 um2 of the 13,000 um2
that the floorplan counts as free, so the placer sees only 8,470 um2 and
raises its target density to 0.94 (GPL-0079).

We traced the nets of the three hot areas back and forward to their
registers:

==================  =======  ===========================================
Area (um)           Nets     Logic
==================  =======  ===========================================
45-66, 3-22         893      S2 rotate (rotate_copy to s3_group_count),
                             AO32/AO22 mux levels, spans of about 9 um
70-92, 30-50        1,421    leave and mark masks (s2_leave_low/high to
                             s3_drop_part and s3_marked)
38-52, 36-56        330      mark position and S1 forwarding into s3_marked
==================  =======  ===========================================

Only 11 of these nets touch the queue memory and one touches a port, so the
south pins are not the cause, and the pin order was left alone.

Runs
----

Opening the upper two thirds of each channel to half density (a partial
blockage for global placement, made soft before legalization, since the
legalizer takes a partial blockage as hard and pushed those cells into the
channel mouths) did not relieve the band. The timing-driven placer spent
the extra room on buffers (+23.9% against +21.2%), the band stayed at 93%,
wire grew from 563 to 624 mm, and the S1 forwarding logic moved up to the
channel mouths, where the memory nets already crowd: 2,373 tracks over,
4,671 after repair. The channels went back to full soft blockages.

The usage after the first route was 34% on M2, 57% on M3, 51% on M4, 41% on
M5 and 37% on M6, and the overflow was mostly horizontal. M2 and M3 carry the
cells' and the south ports' pin access and keep their margin; M4 to M6 carry
only long wires, so the router (not the placer) now gets less derating
there, set in ``global_route_pre_slice.tcl``. On the database of the open
channels this alone took the overflow from 2,243 to 176 tracks.

A routability target of 0.9 for the placer (the placer swells cells until
the busiest routes use 90% of their room) left the overflow where it was and
was dropped.

The memory clock pins of the bitmap memories lie 85 to 90 um from the
nearest register leaf. Hung on that leaf's input net, the wire slowed the
memory buffers' inputs to 76 to 86 ps and the neighbouring leaves to 54 ps,
against the clock limit of 45 ps. A feed buffer beside the leaf now drives
the long wire, with a repeater every 60 um along the pin's column.

==========================  =======  =====  ======  =========  ==========
Run                         Setup    Hold   Over-   Cell area  Clock slew
                            (ps)     (ps)   flow    (um2)      misses
==========================  =======  =====  ======  =========  ==========
Channels blocked            +11.4    +9.1   541     8,275      over 30
Channels half open          +21.2    -13.1  4,671   8,405      not read
Router adjustment           +6.5     +9.0   18      8,300      4 (45-48)
Placer target 0.9           +30.0    +7.2   18      8,202      not read
Feed buffers every 60 um    +20.7    +7.9   25      8,256      0
==========================  =======  =====  ======  =========  ==========

Slack is at SS with global-route parasitics, hold at FF. Overflow is the
router's count after the flow's repair, in tracks.

Open
----

The last run still has 25 tracks of overflow, one a gcell, on 22 gcells
that the picture ``slice_congestion_layers.png`` marks: 15 around the rotate
at (52-63, 11-18) um, 4 in the mask logic at (82-86, 34-37) um and 4 near
the queue memory at (17-22, 5-18) um. Each gcell still has free tracks.
Detailed routing has not been started. The rotate sits at 97 to 102%
density in a band that has no room to spread it, and the floorplan fixes
the core, so what is left is a density cap over the rotate in global
placement, or moving the S2 group count into S3 in the RTL, which also
shortens the slice's worst path (see the placement repair record).
