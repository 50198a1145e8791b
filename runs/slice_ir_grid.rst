Slice IR drop and the M5 straps
===============================

A first static IR run on the placed slice read 5.6% on VDD and 5.8% on VSS,
against the slice's share of 0.6%. The run fed each rail over its M7 pins,
gave the memories the powers of the specification and took the cells'
power from the timer's own activity, propagated from 10% at the inputs and
registers. The worst pins lie in a patch of about 6 x 2.5 um::

    _081242_  XNOR2x2  (67.64, 24.57)  0.5949 V   135 uW
    _087198_  ...                                 117 uW
    _087216_  MAJx2    (68.88, 23.49)  0.5980 V    94 uW

The grid there is whole. Every VDD rail has its M2-M5 stack at each VDD M5
strap (46 stacks a strap over 25 um of rows), the M6 straps and the M6-M7
vias are in place, and the M5 straps run the full height of the band. The
drop rises from 8 to 35 mV between two adjacent rails, which no gap in M5
or above could cause. It is the current of the S2 group counts (XNOR, full
adder and majority cells) carried along 18 nm rails for up to 2.7 um to the
nearest stack. The propagated activity inflates these XOR trees: with a
plain 10% on every net the slice draws 37 mW instead of 112 mW, and the
same grid reads 0.27%.

We halved the pitch of the M5 pairs to 2.7 um, so that no cell is more than
1.35 um along its rail from a stack. That costs about 7% more of the M5
tracks and leaves M6, which the clock trunk shares, as it was.

=========================  ==============  ==============  ==============
Grid                       Propagated      10% on every    M5 tracks
                           activity        net             taken
=========================  ==============  ==============  ==============
M5 pairs at 5.4 um         5.57 / 5.76%    0.24 / 0.27%    about 7%
M5 pairs at 2.7 um         3.68 / 3.74%    0.23 / 0.27%    about 14%
M5 at 1.35 um (trial)      2.03 / 2.02%    not run         about 28%
M5 and M6 at 2.7 (trial)   3.32 / 3.35%    0.11 / 0.12%    M6 doubled too
=========================  ==============  ==============  ==============

Figures are VDD / VSS, on the placed slice with placement parasitics.

No grid of reasonable density brings the propagated figure under 0.6%, so
that figure rests on the activity model. Sign-off reads the drop at the
workload's own activity, which the testbench does not give yet. The final
stage of the flow writes the estimate of the routed slice to
reports/ir_VDD.csv and ir_VSS.csv, with the specification's memory powers.

Sign-off's drop and the memory grid
-----------------------------------

Sign-off reads the drop at the workload's activity (63.1 mW for the slice)
with ideal supplies on the M7 pins. On the first routed slice it found the
worst pin at the queue regfile, not in the logic::

    fail drop/VDD: 0.84271 % (at most 0.6), 5.9 mV at u_ingress.u_queue.u_macro (5.26, 22.992)
    fail drop/VSS: 0.94671 % (at most 0.6), 6.63 mV at u_ingress.u_queue.u_macro (5.26, 22.992)

The regfile draws 1.5 mW from 8.4 x 28 um, over twice the current density
of a bitmap memory, and sits at the west edge under a single M7 strap pair.
The currents file shows about 1.8 mA through each M6-M7 via stack of that
strap and the cells around the regfile 4 mV above its pin. M7 carries no
signal in the slice, so its straps now stand every 3.6 um instead of
10.8 um, and the memory grid's M5 straps are 0.216 um wide every 1.08 um
instead of 0.12 um every 2.16 um.

=====================================  ================  ================
Grid                                   VDD               VSS
=====================================  ================  ================
M7 every 10.8 um, memory M5 2.16 um    0.84%             0.95%
M7 every 3.6 um                        0.71%             0.71%
and memory M5 0.216 um every 1.08 um   0.33%             0.37%
=====================================  ================  ================

Figures are sign-off's (``--only power,ir`` for the middle row, the whole
run for the others). The worst pin is still the regfile's. The top's own
drop adds to these, within its 2.4% share.

The memory grid and the top's DRC
---------------------------------

The top's whole sign-off run then found 5,829 M4.W.3 markers over the
slices' memories (an M4 shape whose vertical width is an even multiple of
24 nm). They sit under the 0.216 um memory straps, where the M4-M5 via
arrays leave M4 pads of such a width. The slice's own run checks sampled
windows and missed them. The 0.12 um strap of the cell grid leaves no such
pad, so the memory straps went back to 0.12 um and to half the pitch
instead, 0.54 um, which keeps the same metal over the memory pins.

=====================================  ================  ================
Grid                                   VDD               VSS
=====================================  ================  ================
memory M5 0.216 um every 1.08 um       0.33%             0.37%
memory M5 0.12 um every 0.54 um        0.378%            0.370%
=====================================  ================  ================

Both rows are sign-off's (the whole run, and ``--only power,ir`` on the
routed slice of commit 3480888, 62.8 mW).
