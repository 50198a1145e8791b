Slice placement and setup repair
================================

Every slice run here uses the functional constraints with the aging derate
(late cell delays x 1.1235 at SS), ideal clocks and placement parasitics.

Placement alone missed by 128 to 132 ps. The worst paths start at the S2 row
register, pass the nine mux levels of the 512-bit rotate and end in the group
counts of S3::

    u_bitmap.s2_row[173]/QN -> (rotate AO22/AO32 x9) -> popcount of 8
        -> u_bitmap.s3_group_count[17][2]/D     slack -128.1 ps

The rotate's long shifts span the whole row, so its nets carry two to four
buffers for the slew limit, and the stage costs about 500 ps of the 952 ps.
We tried keeping the placer's buffering only below an overflow of 0.15, on
the reading that the buffers added at 0.35 were placed too early. The resizer
then had to add 10,894 buffers on the final placement, and the miss grew to
289 ps, so that setting was dropped.

A setup repair on the legal placement (sizing, Vt swap, rebuffering) closed
the slice: the flow's placement stage now ends with it. It swapped about
52,000 cells between Vt flavours and left SLVT at 25.4% of the instances,
under the 28% limit but with little room for the clock tree and hold stages.

========================  ============  ============  ==========
Run                       Setup (ps)    TNS (ps)      Hold (ps)
========================  ============  ============  ==========
Placement only            -128.1        -15,340.8     -10.4
Buffers kept below 0.15   -289.1        -259,972.9    -11.6
With setup repair         +52.0         0             +1.6
========================  ============  ============  ==========

Register groups nearest the clock, before and after the repair (worst slack
in ps, placed slice):

=================================  ==========  ==========  ============================
Register group                     Placement   Repaired    Logic in front of it
=================================  ==========  ==========  ============================
u_bitmap.s3_group_count            -128.1      +66.7       S2 rotate and group count
u_bitmap.s3_marked, s4_marked      -119.6      +74.2       S2 leave and mark masks
u_bitmap.select_memory             -116.4      +77.1       forwarding select fan-out
u_bitmap.s2_row                    -95.5       +78.4       S1 forwarding mux
u_bitmap.s4_position               -84.6       +64.4       S3 find-first-set
u_bitmap.s3_ordered                -81.3       +71.3       S2 rotate
u_bitmap.s3_drop_part              -39.0       +57.5       S2 dropped count
memory wd_in (bitmap)              -38.1       +85.5       S4 write data
u_flow.s4_settled                  -24.7       +52.0       S3 dropped count to S4
u_flow.s2_cut                      +45.8       +54.0       S1 last-cut compare
=================================  ==========  ==========  ============================

The rotate, the forwarding select and find-first-set are the paths to
shorten in the RTL. The rotate and the group count share S2, and the
popcount of eight that follows the rotate is about a quarter of the worst
path, so moving the group count into S3 would leave the repair far less to
do.

Not checked: the clock tree's skew and the memories' clock arrival, which
move these figures at the next stage, and routing congestion.
