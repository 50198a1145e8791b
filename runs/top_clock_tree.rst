Top clock trunk and tree
========================

The top's clk_core pin sits at the middle of the south edge. Our trunk puts
a root buffer beside it and splits by halves down to eight taps, one for each
eighth of the strip registers, all BUFx16f on M6-M7 at double width and
spacing. The tree builder makes the leaves under the tap nets and the whole
clk_ts tree. The three spill queues' clock pins are held back and get a
BUFx12f each from the input of the nearest register leaf.

The trials below used timing views of the slice taken from its globally
routed database in a scratch folder, since the views of the placed slice give
its clock pin 3.1 pF (the whole ideal clock net) and no insertion delay. With
those the tree builder hung the four slices on a macro tree 57 buffers deep::

    [INFO CTS-0901]  Latency 1154.6 - 1277.3 ps, skew 122.7 ps,
                     largest slew at a register 2870.1 ps

In the scratch views the slice's registers sat 211.2 ps behind its clock pin
at SS. The final run took the views of the routed slice (139.59 x 150.66 um,
a 2.3 fF clock pin, 161.8 ps of insertion at SS unaged, published in
cre_slice_slow.insertion).

Slice branch
------------

The slices no longer go to the tree builder. Each slice's clock pin gets a
trunk branch of its own from the root, built by halves like the register
trunk, so that the pin is clocked as early as the die allows. After the tree
and the tap balance, the post-tree script compares each slice's registers
(pin arrival plus insertion) with the mean arrival of the strip registers
that talk to that slice (the fan-in of its inputs and the fan-out of its
outputs, 32 sampled). A slice that is early gets a buffer in front of its
pin. A slice that is late can't be sped up, so a BUFx16f goes in at the head
of the register trunk, which moves every register and memory alike::

    [INFO FLW-0048] block clocks (ps): u_slice0 178.4 + 161.8 against 309.5 (+30.7), ...
    [INFO FLW-0048] block clocks (ps): u_slice0 178.3 + 161.8 against 328.5 (+11.6),
        u_slice1 177.8 + 161.8 against 325.8 (+13.8), u_slice2 177.7 + 161.8 against
        326.2 (+13.3), u_slice3 177.3 + 161.8 against 329.0 (+10.1)

The slice branch reaches the pins at 178 ps, so our registers have to sit
near 340 ps. The tap balance lifted every tap to the slowest one (301 to
316 ps), and one head buffer brought each slice within the 15 ps limit, its
registers 10 to 14 ps after their neighbours. With the scratch views' 211 ps
it took three.

Slew on the trunk
-----------------

The slice branch's first split spans 146 um each way, and its wires reached
63.6 ps at SS against the 45 ps clock limit. Global routing's repair later
buffered the register trunk's first split with a BUFx12f and two BUFx2,
because it found the routed M6-M7 wire slow, and hold repair then added
5,766 buffers behind the skew that made. Two changes followed. A trunk
buffer further than CLOCK_TRUNK_REACH (60 um) from its driver gets a
repeater halfway, and every trunk net is under dont_touch once the tree is
balanced.

============================  ==========  ============  ==============
Run                           Trunk       Trunk slew    Hold buffers
                              buffers     (worst, ps)   (tree, grt)
============================  ==========  ============  ==============
Slices on the taps            16          2,986         not repaired
Slice branch, no repeaters    23          63.6          3,100 / -
Reach 100 um                  25          45.0          2,956 / 5,766
Reach 60 um, nets held        33          45.0          3,422 / 1,087
============================  ==========  ============  ==============

Most hold buffers sit on scan inputs (2,348 of 4,509 end at SI pins), since
the layout leaves scan_en free so that the shift paths get hold repair.

Tree as built
-------------

==========================  ====================================
Figure (SS, placement RC)   Final run, routed slice views
==========================  ====================================
Leaf trees (8 taps)         86 to 130 ps, skew 0.9 to 4.3 ps
Taps after balance          300.9 to 315.7 ps, before the head
Register mean arrival       326 to 329 ps by slice neighbourhood
Slice registers             339 to 340 ps (pin 177 to 178 + 161.8)
Trunk buffers               33 (root, 15 register, 7 slice,
                            10 repeaters) and 1 head delay
==========================  ====================================

The trunk layer check passes on the routed top::

    clock_trunk_net_0            50.7  M4 0.3, M5 0.9, M2 0.1, M7 42.3, M6 7.0, M3 0.1, 20 vias, 17 stubs
    clock_trunk_net_20          154.0  M4 0.2, M5 0.6, M3 0.1, M2 0.1, M7 6.4, M6 146.5, 21 vias, 19 stubs
    PASS: 23 trunk nets on M6-M7, stubs within 1.0 um of their pins

Its first run stopped on two faults of the script and then listed 63 pieces
of 0.02 to 0.10 um on M3-M5. Those are the landing patches of the via stacks
above cell pins, which sit beside the pin rather than on it, so a stub now
only has to lie within 1 um of a pin of the net. With CLOCK_TRUNK_LAYERS set
to M7-M7 the same database fails with 60 wires off the layers.

Not checked: the balance at the fast corner (the slices' insertion there is
92.8 ps, and the trunk is balanced at SS only), and flat timing through the
slices.
