Closure at the cause: port timing by corner, the top's clock estimate and the hold margins
==========================================================================================

Three weak points of the earlier closure are fixed in the flow itself, and
both levels are rebuilt and signed off from one commit (runs/signoff_one_commit.rst).
The before figures come from the build signed off on 17d6b57 (slice) and
5e09f56 (top), the after figures from the one-commit run on 7dc7ec0.

Port timing by corner
---------------------

The layout timed both corners in one session. ``vclk_core`` can hold only
one source latency, so it took the fast corner's mean register arrival as
its early latency and the slow corner's, about 170 ps later, as its late
one. At the slow corner every input then launched too early for hold, and
the repair padded the static inputs with about 14 buffers an input bit
(4,083 buffers on 288 top inputs). At the fast corner every output was
captured too late for hold, so the top's flow constraints had to leave
output hold out. The derates mixed the same way: the fast corner's capture
clock carried the aged 1.1235.

We now time each corner in a mode of its own. The flow opens with the slow
corner's libraries, and from the tree on a hook (tools/corner_modes.tcl)
adds the fast corner as the scene of a second mode and reads the flow
constraints into each mode with that corner's role. Each mode then has the
latency and the derates that sign-off gives that corner, since sign-off
times one corner a session. In a test session on the signed-off top, the
split reproduced sign-off's port slacks to 0.1 ps at both corners (strap
setup +2.7 ps at SS, strap hold +98.9 against +99.0 ps and output hold
+26.5 ps at FF).

The other way, the sign-off command's own reference-pin helper, counts each
port from one register's clock pin. That pin's arrival carries the clock
path's own early and late derates, and no common path is given back, so in
the same test it moved the strap inputs by 42 ps at SS against sign-off's
mean, which our constraints give ``vclk_core``. One-corner sessions would
have repaired hold without seeing setup at the slow corner. Both were
dropped for those reasons.

The stock stage reports time a single scene and stop once there are two, so
``SKIP_REPORT_METRICS`` is set and our own stage report stands in. It now
reads setup at SS and hold at FF, with the functional ports apart, and the
final stage on its extracted wires. The routed repair takes its latency
from extracted wires too. The layout-only ``set_false_path -hold -to
[all_outputs]`` is gone.

Top clock balance on estimates
------------------------------

The trunk's routing rule asked for double width and double spacing. The
router lays wide wires on M2 to M7 at the least width, as taper (all 950
trunk segments of the earlier top), while the placement estimate priced the
trunk at double width, with half its resistance. The estimate therefore
read the slices' clock pins 12 to 15 ps early at SS and 14 to 17 ps early at
FF. The slices' clock pin load in the views was not at fault (2.2 to 2.8 fF,
the slice's own entry wire and buffer), nor was the placement of the head
buffers, none of which moved after the tree.

The rule now asks for double spacing only, which the router keeps. A head
buffer moves the top's registers by about 18 ps, more than half the 15 ps
limit, so the balance still adds one more buffer while it brings the latest
slice nearer without making any slice early by more than the limit. That
rule now centres the result on figures that match extraction; it no longer
offsets an error. Estimate at the tree against extraction of the routed
top, SS and FF, no derates, apart = pin + published insertion - mean of the
top registers that talk to the slice:

All figures are in ps, from the one-commit build: the estimate from the
tree's database (4_cts) with placement parasitics, as the balance reads it,
and the extraction from the final database with its SPEF. The slices are
their published slow and fast views (insertion 221.9 and 131.6 ps). The
neighbours are the mean arrival at the 1,169 top registers on each slice's
ports.

=========  ======  =========  =========  ===============  ===============  ===========  ===========
Slice      Corner  Pin est.   Pin extr.  Neighbours est.  Neighbours ext.  Apart est.   Apart extr.
=========  ======  =========  =========  ===============  ===============  ===========  ===========
u_slice0   SS          183.8      178.7            412.1            404.5         -6.4         -3.9
u_slice0   FF          115.5      114.7            247.9            246.2         -0.8         +0.1
u_slice1   SS          183.2      178.5            411.3            403.2         -6.2         -2.8
u_slice1   FF          115.0      114.5            247.2            245.2         -0.6         +0.9
u_slice2   SS          183.0      180.6            412.7            405.2         -7.8         -2.7
u_slice2   FF          114.9      116.3            248.3            246.3         -1.8         +1.6
u_slice3   SS          182.3      177.5            413.7            404.9         -9.5         -5.5
u_slice3   FF          114.4      114.1            249.1            246.4         -3.1         -0.7
=========  ======  =========  =========  ===============  ===============  ===========  ===========

The pins now read 2 to 5 ps later in the estimate than extracted at SS,
where they read 12 to 15 ps earlier before. The rest of the error is on the
neighbours' leaf trees, which extraction reads about 8 ps faster at SS, and
on the trunk's double spacing, which the estimate does not price. The
balance's own figure and extraction now agree within 2.5 to 5 ps at SS and
1 to 3.4 ps at FF, and both sit within a few ps of zero.

Hold margins
------------

The derivation is in the plan (Hold margin). The block-to-flat loss that
the old margin was meant to cover turned out to be zero inside the slices.
The 8 ps that flat timing showed on the scan heads came from our flat
script, which read the constraints before the parasitics and so took
``vclk_core``'s latency on unloaded wires, and which averaged the slices'
registers into the top's port clock. Both are fixed in scripts/flat_timing.tcl.
``HOLD_SLACK_MARGIN`` is now 12 ps in the slice and 13 ps at the top (the
worst loss from estimate to extraction near the margin), and the routed
repair mends hold to 2 ps.

Hold buffers by class, before (the earlier build) and after (the
one-commit build). Each buffer goes to the class of the worst end that its
chain pads, read at FF with sign-off's parasitics:

=====================  ============  ============  ============  ============
Class                  Slice before  Slice after   Top before    Top after
=====================  ============  ============  ============  ============
Scan links             2,935         483           2,990         911
Memory inputs          972           989           135           92
Slice boundary         1,294         353                         133
Top inputs                                         4,083         1,316
Register to register   78            14            609           594
Other                  10            0             19            0
All                    5,289         1,839         7,836         3,046
=====================  ============  ============  ============  ============

The memory inputs keep their padding, since the kit's views ask 50 ps of
hold there whatever the margin. Most of the saving is on the scan links,
whose padding followed the margin, and on the top's inputs and the slice's
boundary, which the corners mixed in one mode had padded for a launch that
sign-off never sees.

Before and after
----------------

The top, in ps. Layout figures are from the flow's last report: before,
the routed stage's report on estimated wires with both corners in one mode
(it had no final report on extracted wires); after, the final stage's
report on its own extraction with a mode a corner. Sign-off figures are
sign-off's timing of the same layout (setup at SS aged, hold at FF); the
port groups were read in a session of our own on sign-off's layout and
parasitics, which gives sign-off's worst paths to 0.1 ps.

===================================  ================  ================  ================  ================
Figure                               Layout before     Layout after      Sign-off before   Sign-off after
===================================  ================  ================  ================  ================
Hold buffers                         7,836             3,046
Worst setup                          -4.1              +41.7             +2.7              +43.0
Worst hold                           +18.0             +11.6             +17.9             +11.5
Strap inputs, setup                  -4.1              +41.7             +2.7              +43.0
Strap inputs, hold                                     +81.6             +99.0             +80.7
Outputs, setup                                         +137.3            +241.7            +145.6
Outputs, hold                        not timed         +27.6             +26.5             +27.1
===================================  ================  ================  ================  ================

The worst setup path is still a strap input (``strap_rtx_credits[5]`` to
``u_rtx_port.credits[5]``), now with 43 ps where it had 2.7, because the
hold padding that the slow corner's early launch asked for is gone. The
outputs lose setup margin they never needed: the mixed mode captured them
170 ps early at SS, so the repair had sped them up for a check that
sign-off does not make. Output hold is now timed in the layout, and it
reads within 0.5 ps of sign-off. The worst hold falls with the margin, as
planned, and stays positive at sign-off and in flat timing (below).

The slice, in the same way:

===================================  ================  ================  ================  ================
Figure                               Layout before     Layout after      Sign-off before   Sign-off after
===================================  ================  ================  ================  ================
Hold buffers                         5,289             1,839
Worst setup                          +7.3              +4.1              +21.5             +21.2
Worst hold                           +11.5             +10.7             +19.0             +10.3
Inputs, setup / hold                                   +109.5 / +15.7
Outputs, setup / hold                                  +227.2 / +37.4
===================================  ================  ================  ================  ================

FLAT_RESULTS
