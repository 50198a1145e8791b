Clock transition at every corner
================================

The hand-off sheet's grade limits the transition to 45 ps on clock nets,
and the design review (R13) holds that limit at every corner that sign-off
times. Sign-off's clock check judges only the registers' clock pins and
only at TT, and its electrical check holds every pin at SS and FF to the
75 ps data limit, so nothing that could fail held a clock net to 45 ps at
SS. This record covers the own check that now does, its result on release
1.3's layouts, and the layout runs that brought both levels under it.

The check
---------

``make check-clock-slew`` (scripts/check_clock_slew.tcl) reads each routed
level's netlist and parasitics with the cell and memory libraries of one
corner, the slice's view of that corner at the top, and the level's
constraints of one mode, with the clocks propagated. It walks every clock
from its port through buffers, inverters and clock gates, and takes every
pin on each net it reaches, driver and loads, as a clock pin. The worst
rising or falling transition at each pin is held to the clock-path limit
that constraints/electrical.sdc sets. Both modes at SS, TT and FF make
twelve sessions. A net that reaches a cell it cannot class, a pin without
a transition, a session that stops or a log without a verdict fails. It
runs in CI after the layout and in ``make signoff``.

Release 1.3's layouts
---------------------

On the layouts of release 1.3 (586bd51) the check failed at both levels:

.. code-block:: text

   cre_slice func SS: 840 clock nets, 8085 clock pins, worst 62.1 ps at clock_memory_u_ingress_u_queue_u_macro_wclk/A (at most 45 ps), 14 pins over
   cre_slice func TT: 840 clock nets, 8085 clock pins, worst 46.8 ps at clock_memory_u_ingress_u_queue_u_macro_wclk/A (at most 45 ps), 3 pins over
   cre_slice func FF: 840 clock nets, 8085 clock pins, worst 39.6 ps at clock_memory_u_ingress_u_queue_u_macro_wclk/A (at most 45 ps), 0 pins over
   cre_top func SS: 989 clock nets, 8420 clock pins, worst 55.3 ps at clock_memory_u_spill_b_u_rf_u_macro_rclk/A (at most 45 ps), 5 pins over
   cre_top func TT: 989 clock nets, 8420 clock pins, worst 37.2 ps at clock_memory_u_spill_b_u_rf_u_macro_rclk/A (at most 45 ps), 0 pins over
   cre_top func FF: 989 clock nets, 8420 clock pins, worst 33.1 ps at clock_trunk_28/A (at most 45 ps), 0 pins over

The shift mode read the same. The slice also failed at TT, at the input of
a memory clock buffer, which sign-off's TT check, reading only register
clock pins (24.9 ps at worst), does not reach. The worst nets were a BUFx3
of the tree driving the inputs of two memory clock buffers (BUFx12f) and a
leaf buffer in the slice, 62.1 ps at SS, and a BUFx3 driving two memory
clock buffers and two leaf buffers at the top, 55.3 ps. The tree step had
sized only buffers whose own output slewed past 70 ps.

Runs
----

Each run laid out both levels again from the clock tree, the flow being
otherwise unchanged; the figures are the check's worst pin at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - Slice
     - Top
   * - 1
     - Tree step: each clock net whose worst pin, driver or load, slews past
       40 ps at SS on the placement estimate has its driver sized up; a net
       whose driver is already a BUFx24 is split, a copy of the driver
       taking the far half of its loads
     - 47.2 ps, 8 pins over
     - 40.9 ps, pass
   * - 2
     - The same at 35 ps, since a BUFx4f net of two memory feed buffers and
       five leaf buffers read 40 ps on the estimate and 47 ps routed; the
       trunk's own buffers under dont_touch are left to the check
     - 47.7 ps, 1 pin over
     - 43.5 ps, pass
   * - 3
     - A net with a load over 35 um from its driver is split too (a BUFx16f
       had four buffers up to 48 um away), and BUFx5 and BUFx12 join the
       sizes, which had left a BUFx5 at 45 ps on the estimate
     - 54.4 ps, 1 pin over
     - 41.9 ps, pass
   * - 4
     - After global routing, clock nets timed on the routes: a net over
       40 ps gets a larger driver, and a repeater beside each late load
     - 42.7 ps, pass
     - 39.2 ps, pass
   * - 5
     - The same over 43 ps
     - 42.3 ps, pass
     - 39.7 ps, pass
   * - 6
     - The tree step's sizing and splitting before the clock cells are
       spaced apart; repeaters 1.5 um from the load toward the driver
     - 41.0 ps, pass
     - 41.5 ps, pass
   * - 7
     - Trunk ECO: a jog below the trunk far from every pin is blocked on
       its layer while its net is routed again
     - 41.0 ps, pass
     - 41.5 ps, pass

Run 3's one pin over was a clock gate's clock pin 28 um from its leaf
buffer. The global route took the net 72 um round the bitmap rows' gates
on M5 and M6, and the wire's 1.38 kOhm and 11 fF gave 54.4 ps at SS and
46.9 ps at FF, which no driver mends. The placement estimate cannot see
such a detour, so run 4 times the clock nets once more on the global
route's paths, where that net read 68.8 ps. At 40 ps that step changed ten
nets with fourteen repeaters, most for loads at 40 to 42 ps that routed
below 43 ps. At 43 ps (run 5) it changed two nets, the gate's net with one
repeater and a larger driver, and one buffer net with one repeater.

Runs 4 and 5 failed the trunk report in the slice: a leaf buffer and its
clock gate in adjacent rows were joined on M2 and M3 twice. The tree
step's sizing and splitting came after the step that spaces clock cells
apart, so the larger and the new buffers were legalized against their
neighbours unspaced; in run 6 they come first, and the spacing pass sees
them. Run 6 then failed the trunk report at the top, on an 0.17 um piece
of M5 between two M6 tracks, 4.8 um from the net's pins; the trunk ECO
moved the net's leaf buffer back and forth for four rounds, which does not
touch a jog in the middle of a net. In run 7 the ECO blocks the jog's place
on its layer while that net is routed again, and the net routed on M6 and
M7 in the next round.

Run 7 is the layout of this change. There the step after global routing
changed no net in the slice, whose detoured net of run 3 now routes short,
and put one repeater at the top, at a leaf buffer that read 43.3 ps on the
route. Its clock transition check:

.. code-block:: text

   cre_slice func SS: 850 clock nets, 8105 clock pins, worst 41.0 ps at clock_memory_feed_0_g_bitmap_2__g_wide_u_sram_u_macro_clk/A (at most 45 ps), 0 pins over
   cre_slice func TT: 850 clock nets, 8105 clock pins, worst 34.8 ps at clkbuf_leaf_2_clock_tap_4/A (at most 45 ps), 0 pins over
   cre_slice func FF: 850 clock nets, 8105 clock pins, worst 33.4 ps at clkbuf_leaf_2_clock_tap_4/A (at most 45 ps), 0 pins over
   cre_top func SS: 1003 clock nets, 8448 clock pins, worst 41.5 ps at clkbuf_leaf_0__07174_/A (at most 45 ps), 0 pins over
   cre_top func TT: 1003 clock nets, 8448 clock pins, worst 37.6 ps at clkbuf_leaf_0__07174_/A (at most 45 ps), 0 pins over
   cre_top func FF: 1003 clock nets, 8448 clock pins, worst 37.3 ps at clkbuf_leaf_0__07174_/A (at most 45 ps), 0 pins over
   PASS check-clock-slew

The trunk report, the floorplan check and the stage gate passed at both
levels. Flat timing read +7.1 ps of setup at SS aged and +6.9 ps of hold at
FF (release 1.3: +11.5 and +10.2 ps), the slices' balance against their
top neighbours -6.5 to -3.6 ps at SS and +2.9 to +5.8 ps at FF, and the
view check, the hand-off SDC check and the scan flush passed.

Results
-------

Whole sign-off runs of both levels on run 7's layouts renewed the record
(runs/signoff.csv), and the release runs on b4e72b3 and on 040ab92, whose
scripts differ from it only in comments, then gave SIGNOFF PASS at both
levels with every own script passing, the clock transition check among
them (runs/signoff_one_commit.rst, eleventh and twelfth runs). Their routed
DEFs are those of run 7, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (586bd51)
     - Release 1.4 (040ab92)
   * - Clock transition, worst clock pin, slice SS / TT / FF
     - 62.1 / 46.8 / 39.6 ps (fail)
     - 41.0 / 34.8 / 33.4 ps
   * - Clock transition, worst clock pin, top SS / TT / FF
     - 55.3 / 37.2 / 33.1 ps (fail)
     - 41.5 / 37.6 / 37.3 ps
   * - Setup, SS aged: slice / top / flat
     - +24.4 / +97.3 / +11.5 ps
     - +19.3 / +36.0 / +7.1 ps
   * - Hold, FF: slice / top / flat
     - +10.5 / +11.5 / +10.2 ps
     - +10.0 / +5.5 / +6.9 ps
   * - Instances as placed, slice / top
     - 64,704 / 27,317
     - 64,235 / 27,667
   * - Hold buffers, slice / top
     - 2,425 / 3,459
     - 2,614 / 3,679
   * - SLVT share, slice / top
     - 23.1% / 7.5%
     - 15.3% / 8.0%
   * - Power, slice / top
     - 53.5 / 246.6 mW
     - 53.4 / 246.4 mW
   * - Slice insertion published, SS / FF
     - 245.6 / 160.3 ps
     - 249.2 / 163.0 ps
   * - Clock balance, SS / FF
     - -3.0 to +1.6 / +5.3 to +9.4 ps
     - -6.5 to -3.6 / +2.9 to +5.8 ps

Sign-off's own clock slew figure, read at TT on the registers' clock pins,
went from 24.9 to 23.6 ps in the slice and from 22.3 to 22.6 ps at the top. Its
electrical check read the top's worst clock buffer input at 38.1 ps at TT,
where our check, on the flow's extraction, reads 37.6 ps. The top's setup
slack fell from +97.3 to +36.0 ps and its hold from +11.5 to +5.5 ps; the
worst hold path runs from one entry of a strip's request FIFO to the next.
What went unchecked: the thresholds of the two layout steps rest on these
layouts' gaps between estimated and routed wire; the DRC deck ran on the
sign-off runs' own sampled windows only.
