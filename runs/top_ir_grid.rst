Top IR drop and the M8 straps
=============================

The top's grid carries the supply from the bumps on M9 and M8 down to the
slices' M7 supply pins and, through M7 to M1, to the rails of the strip.
Each rail has 16 um bumps every 50 um, the ground bumps half a pitch east of
the supply bumps, and each bump feeds the M9 straps of its net under it at
three points. make bumps writes those points (48 VDD and 44 VSS bumps, 288
and 264 points) from the M9 straps of the placed database, and
signoff/cre_top.toml includes them as its [power] sources. The table is
committed as signoff/cre_top_power_sources.toml, because every sign-off run
reads it, the bench-only runs of CI too, and those start before any layout
exists. make top writes the table again and fails when it differs from the
committed one (seen to fail with one point moved by 0.5 um).

For an early check we run our own analysis fed at exactly those points
(flow/scripts/ir_top.tcl, through the flow's run target with REPORT_STAGE
and IR_SOURCES set), with the memories at 2 mW each and each slice at
114 mW. The slice figure is an estimate: it is the total of the placed
slice's power report at SS with propagated activity and an ideal clock. The
slice's own record shows 37 mW with a plain 10% on every net, so this is the
pessimistic end. Sign-off takes each slice's own run instead.

With M8 straps of 1.6 um every 10 um the drop on VSS was over the 2.4%
share::

    VDD  Worstcase IR drop: 7.12e-03 V  Percentage drop: 1.13 %
    VSS  Worstcase IR drop: 1.63e-02 V  Percentage drop: 2.58 %

The worst points are the slices themselves (u_slice0 at 16.3 mV, u_slice3 at
12.1 mV on VSS), since the analysis draws a block's whole current at one
node of its pins, next to its centre. The VDD bumps stand over the slices'
centres and the VSS bumps 25 um to either side, so on VSS that current runs
sideways along M8 to the slice's M7 strap. The strip's own cells reach 8 mV
(1.3%). Halving the M8 pitch gives each slice strap twice the crossings.

============================  ===========  ===========  ===============
M8 straps                     VDD drop     VSS drop     Router markers
============================  ===========  ===========  ===============
1.6 um, pitch 10 um           1.13%        2.58%        0
1.6 um, pitch 5 (gap 0.9)     1.01%        1.43%        76 (M8 spacing)
1.4 um, pitch 5 (gap 1.1)     1.04%        1.60%        0
Same, routed slice views      0.99%        1.60%        0
============================  ===========  ===========  ===============

M8's spacing table asks for 1.0 um between wires over 1 um wide beside each
other for 1.8 um or more, so the straps were narrowed to 1.4 um with 1.1 um
gaps. The last two rows are the routed top (6_final), first on the scratch
views of the slice and then on the routed slice's views, whose die is
596.5 x 197.9 um. The final stage's own estimate, fed over the whole of M9,
reads 0.62 and 0.56% on the last database.

Not checked: the drop with the slices' own power and their own grid (the
top's figure leaves out the slices' internal 0.6%), current density, and
the drop in sign-off's resistances, which differ from the extraction values
set for M8 and M9 here.
