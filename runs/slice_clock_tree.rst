Slice clock trunk and tree
==========================

The slice's clock comes in at the middle of the south edge. Our trunk puts a
root buffer beside the pin and splits by halves down to one tap for each
quarter of the registers, all BUFx16f on M5-M6 at double width and spacing.
The tree builder then makes the leaves under the four tap nets. The eight
memory clock pins are taken off before the tree and put back after it, so
that no separate macro tree is built.

The first run cut the registers' extent into a 2 x 2 grid. The quarters held
1,058, 2,900, 822 and 1,616 registers, and their trees came out at 108 to
168 ps (CTS-0901), 60 ps apart, since the builder balances each tap net on
its own::

    [WARNING CTS-0928] By the timer the registers of clk_core lie 115.9 ps
    apart, over all ways and edges, derates included.

Hold repair then took 5,249 buffers, and setup closed at 0.0 ps on the
update and request outputs. A second run cut the registers into quarters of
equal count (1,599 each). The latencies still differed (99, 131, 145 and
170 ps), because the quarters' spreads differ, and the memory clock pins,
hung straight on the nearest register leaf, slowed those leaves' edges to
125 ps against the limit of 45 (132 pins over a limit at repair_clock_tree).

==================  =============  =============  ==========  ===============
Run                 Setup (ps)     Hold (ps)      Hold bufs   Tap latencies
==================  =============  =============  ==========  ===============
Grid quarters       0.0            +6.0           5,249       108 to 168 ps
Equal quarters      +0.4           -5.6           5,330       99 to 170 ps
==================  =============  =============  ==========  ===============

Setup and hold are the slow and fast corners after the post-tree repair,
with placement parasitics.

Two changes follow. Each memory gets a BUFx12f of its own beside the nearest
register leaf, driven from that leaf's input net, so it is clocked with the
registers without loading a leaf. The taps are balanced after the tree: a
buffer goes in at the head of each tap whose sample of registers arrives
more than 15 ps before the latest, for up to eight rounds.

Not checked yet: the balanced tree itself (the run with both changes was
started with the floorplan change of the global route record), and the
trunk wires after routing.
