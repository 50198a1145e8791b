Slice routing
=============

The slice went to global route on the outline of the die size record with
25 tracks of overflow, most of it around the S2 rotate, in a band under the
memories that the placer fills to about 94% (run record: Slice routability).
These runs take it through detailed route on the synthesized netlist of the
current RTL.

Outline
-------

The specification asks for 62% standard-cell utilization (cells and taps
over the core less the macros). With the clock tree and hold repair in, the
slice stood at 63.7% on the old core (8,356 um2 over 13,119 um2). We grew
the core by the same 1% each way, keeping the aspect, the margins and the
floorplan's scripts, so that 8,380 um2 of cells fill 62%:

=====================  ==================  ==================
Figure                 Old outline         New outline
=====================  ==================  ==================
Die (um)               138.24 x 149.31     139.59 x 150.66
Core (sites x rows)    2520 x 545          2545 x 550
Free core (um2)        13,119              13,503
Free to the placer     8,473               8,739 (8,546 capped)
Pin channels (um)      17.5                17.9
=====================  ==================  ==================

Width added to the core goes into the three pin channels, and height into
the band, so the placer gains about 270 um2. Four slices with the top's
8 um channels and 6 um side gaps need 594.4 um, so the top's die becomes
about 596.5 x 197.9 um.

Note that the floorplan check measures the placed slice before the clock
tree and hold buffers (about 700 um2) are added. It reads 57.8% there and
fails its band of 62 +- 2, while the same check on the global-route
database passes at 63.1%.

Density caps and router
-----------------------

A density cap is a partial placement blockage that global placement honours
(``PLACE_DENSITY_CAPS``, set before it and removed after it, since the
legalizer would take it as hard). At 70% over the rotate (44-66, 3-26 um)
the rotate's bins fell from 75-95% to 60-70%, but its cells piled up at the
east edge of the cap, and one track overflowed at (68.4, 19.4) um. The cap
now reaches x = 72 um.

The overflow left after that sat in the gcell column at x = 68.4 um on M4,
where an M5 strap pair straddles the gcell edge and its via stacks count
against both gcells (capacity 13 to 21 against 23 beside it). The router
now keeps 10% of M4 in hand, as on M6, instead of 15%.

A second cap of 80% at the mouth of the middle pin channel (62-76,
34-58 um) did not help and was dropped.

Every run reached 1 or 2 tracks of overflow on its first route. What
remains comes from the repair on global-route parasitics, which inserts
500 to 650 hold buffers and about 700 rebuffers into the full band; the
incremental reroutes after it leave 4 to 17 tracks. A full reroute of the
repaired slice gave 2 tracks, so it was not added to the flow.

=============================  ======  =====  ========  =====  ========
Run                            Setup   Hold   Overflow  Cells  Util.
                               (ps)    (ps)   (tracks)  (um2)  at grt
=============================  ======  =====  ========  =====  ========
Old outline, previous netlist  +20.7   +7.9   25        8,256  62.9%
Old outline, current netlist   +23.6   +6.8   8         8,356  63.7%
New outline, rotate cap 44-66  +15.5   +15.7  3         8,386  62.1%
Rotate cap to x = 72           +12.8   +13.4  17        8,365  61.9%
M4 adjustment 0.10             +11.8   +12.4  4         8,371  62.0%
Channel mouth cap (dropped)    +20.5   +12.1  10        8,316  61.6%
RTL with the new sweep guard   +25.1   +13.8  7         8,284  61.3%
Base memory four pitches down  +14.8   +11.6  3         8,515  63.1%
=============================  ======  =====  ========  =====  ========

Slack is at SS with global-route parasitics and hold at FF, after the
flow's repair. The last two rows are on the RTL that holds a flow for a
sweep only for an operation that writes it, and the last is the slice as
it now stands (see below for the base memory). Its three remaining tracks
lie at (87.2, 35.9) and (84.9, 33.6) um in the mask logic and at
(46.7, 53.0) um in the mark position logic, one track over on each edge,
all with free tracks::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Detailed route and repair
-------------------------

Detailed routing closes in 28 s on eight threads, with no violation and no
antenna fault::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

On the first routed slice of the current RTL one net missed the 75 ps
slew limit on extracted wires (82.6 ps into ``hold42837/A``). The route
stage now ends with a repair on the extracted routed slice
(``route_eco_slice.tcl``). There it resized that driver and six cells that
met hold narrowly, routed the touched nets again and kept the round::

    [INFO RCX-0910] Routed: setup slack 19.052, total 0.000, hold slack 19.277, pins at or over limits 2.
    [INFO RCX-0911] Round 1 kept: setup slack 19.052, total 0.000, hold slack 19.277, pins at or over limits 0.

The router counts no violation among the memories' own supply pins. A DRC
check of that database found one: the top M4 supply bar of the base memory
and the bottom one of the state memory, which abutted, stood 0.048 um apart
at (130.2-138.5, 107.5) um. The base memory now sits four M4 pitches lower,
and the check of the final database reads 0 violations. On this slice the
repair found nothing to mend::

    [INFO RCX-0910] Routed: setup slack 7.621, total 0.000, hold slack 17.587, pins at or over limits 0.

=====================  =============  =============
Routed slice           Before repair  Final
=====================  =============  =============
Setup, SS (ps)         +7.6           +7.4
Hold, FF (ps)          +17.6          +17.6
Slew and load misses   0              0
Router violations      0              0
DRC check              not run        0
Cells (um2)            8,515          8,515
=====================  =============  =============

The final figures are the final stage's report. The bitmap pairs still
abut back to back, which the DRC check notes as a warning (DRT-9957) and
does not mark.

Not checked
-----------

Zero overflow at global route was not reached; detailed routing clears
the three tracks. The routed slice has been read only by the stages' own
reports, the DRC check and the partial sign-off of the run record "Slice
views and trunk check". IR drop was not looked at again (the final stage
estimates 5.9% and 6.5% on the propagated activity).
