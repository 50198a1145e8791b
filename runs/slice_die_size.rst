Slice die size
==============

The slice was first placed on the outline of the plan, a core of 125.8 x
136.9 um (die 128.0 x 139.1 um), with the synthesized netlist of 47,742 cells
(5,953 um2 of cells after the swap to scan flops). At the floorplan that
core is 58% full, but placement more than doubled the buffer count. The
placer's timing-driven mode inserted about 20,000 buffers at an overflow of
0.35 and kept them, and the resizer added 1,433 more for the 75 ps slew limit
at the slow corner. Most of them sit on the 512-bit row, whose bits cross the
slice in the rotate. The cell area as placed was 8,072 um2, which is 78% of
the core less the memories.

Buffers on the row are the price of the slew limit at 0.63 V, so we kept
them and sized the core for 62% as placed. The bitmap row keeps its 84 um,
the datapath band below it grew from 53 to 64 um, and the three pin channels
between the memories grew from 14 to 18 um.

=====================  ==================  ==================
Figure                 Plan outline        New outline
=====================  ==================  ==================
Die (um)               128.0 x 139.1       138.2 x 149.3
Core (sites x rows)    2330 x 507          2520 x 545
Free core (um2)        10,318              13,119
Cell area placed       8,072 um2           8,290 um2
Utilization placed     78.2%               63.2%
Setup at SS, placed    -131.7 ps           -128.1 ps
=====================  ==================  ==================

The floorplan check holds the placed slice to 62% with two points either
side. It passed at 63.2%. The four slices with 8 um channels and 6 um side
gaps now give a top die of 591.1 x 196.6 um, still 3:1.

Not checked: routing congestion (no global route ran), and the utilization
after the clock tree and hold repair, which will add cells (about 250 um2 of
hold buffers on the memory inputs alone).
