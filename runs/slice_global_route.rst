Slice global route
==================

The first global route of the slice, after the clock tree with equal
quarters, ended with overflow and was stopped during its repair::

    [INFO GRT-9010] 3584 gcell edges exceed the adjusted capacity by 3924 tracks
    [INFO GRT-9011] Tightest area (35.3, 83.2) (37.6, 85.5) um: 123% of what
                    detailed routing can fill; 10.9% of the die is above 100%.

==========  ===========  ==========  =======================
Layer       Usage        Overflow    Where
==========  ===========  ==========  =======================
M3          53.8%        1,420       pin channels
M4          54.1%          144
M5          44.8%          968
M6          50.3%        1,357
==========  ===========  ==========  =======================

The tightest spot lies on the west edge of bitmap memory 1, inside the
17.5 um channel that it shares with memory 0. Each channel holds the M4
pins of two memories (about 540 signals over 84 um), and the placer had
filled it with logic as it fills any free row. Repair on the global routes
then found 1,088 failing endpoints and stood at -42.6 ps after seven
passes, so the run was stopped there.

The three pin channels now carry soft placement blockages from the bottom
of the memory row to the core's top edge. Global placement leaves them free
for the memory wiring, and legalization and repair can still use them for
the hold buffers that the memory inputs need.

Not checked yet: the global route with the blockages (its run was started
together with the clock tree changes).
