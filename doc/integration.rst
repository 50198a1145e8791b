Forsterite-CRE integration notes
================================

Forsterite-CRE (``cre_top``) is the congestion reaction engine of the 800G
NIC. It takes trimmed-packet notifications and in-band configuration words
from the receive pipeline on ``ntf_*``, sends retransmit requests on
``rtx_*``, and sends window updates and read responses on ``wnd_*``. It has no
separate register port. The block is 596.5 by 193.9 um and contains four
placed ``cre_slice`` macros. Port behaviour and word formats are in
Forsterite-CRE interface.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Functional
     - Shift
     - Source
   * - ``clk_core``
     - 1.05 GHz (0.952 ns)
     - 100 MHz
     - Core clock. All ports are timed to it.
   * - ``clk_ts``
     - 312.5 MHz (3.2 ns)
     - 100 MHz
     - MAC time base, asynchronous to ``clk_core``. The crossing is inside the
       block, so ``clk_ts`` needs no balancing against ``clk_core``.

Our constraints carry 30 ps setup and 8 ps hold uncertainty on both clocks.
Both clocks must run while their resets are asserted, because the resets act
synchronously inside.

The block has its own clock trees from its pins. The table gives the mean
arrival of each clock at the block's registers, counted from the pin, at
each corner of the release run (commit 040ab92, release 1.4). The ports are
timed against that mean (see Port timing), so the chip's tree must bring the
clock edge to the registers that face our ports at the same time, within the
uncertainty above: its insertion to those registers must exceed its
insertion to our ``clk_core`` pin by the figure in the table. The slices'
registers inside the block are balanced to the top's own within 15 ps, which
the chip does not see.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean arrival at the registers
     - SS, aged
     - TT
     - FF
   * - ``clk_core``, top registers
     - 468.9 ps
     - 335.8 ps
     - 277.8 ps
   * - ``clk_core`` inside a slice, from the slice's pin (published by the slice)
     - 249.2 (flat 251.5) ps
     - 193.4 ps
     - 163.0 (flat 164.0) ps
   * - ``clk_ts``
     - 65.9 ps
     - 50.0 ps
     - 42.4 ps

Release 1.1's figures were later than release 1.0's (396.8, 287.3 and
233.0 ps at the top), because the slices' tap trees reach the clock gates
ahead of their registers and the top's tree was delayed to match. Release
1.2's are later again than 1.1's (441.2, 326.1 and 270.1 ps), because the
top's registers are now balanced against the slices at both corners, which
holds them about 18 ps later at SS. From release 1.2 every clock net from
the pin to the last buffer or gate above the registers runs on M5 and M6 in
the slices and on M6 and M7 at the top. Release 1.4's are 6 to 10 ps
later than release 1.3's (459.3, 328.5 and 271.4 ps), with the larger
drivers, split nets and repeaters that now keep the 45 ps clock transition
at every corner in both levels' trees; the slices' published insertion is
3.6 ps later at SS. Every pin of every clock net inside the block meets
45 ps at SS, TT and FF, at worst 41.0, 34.8 and 33.4 ps in a slice and
41.5, 37.6 and 37.3 ps at the top (our clock
transition check in the release run).

``clk_ts`` needs no alignment, since only the Gray-coded count crosses to
``clk_core``.

Flows age on ``clk_core`` cycles, not on the time base, so ``rst_ts_n`` has
no effect on ageing (the "Anchoring and ageing" section of Forsterite-CRE
interface). At the default ``sweep_bit`` of 19 and 1.05 GHz a quiet flow is
unanchored 1.997 to 3.995 ms after its last activity. A ``clk_core`` below
595 MHz needs a lower ``sweep_bit``, and the sweep interval,
2^(``sweep_bit`` + 2) cycles, must stay longer than the network's longest
round trip.

Resets
------

``rst_core_n`` and ``rst_ts_n`` are asserted low and can be asserted and
released asynchronously. Each is synchronized in its own domain and takes
effect two to three cycles after the pin falls. Either can be applied alone
while the other domain runs, and they need no order of release. The ports
close before the logic behind them enters reset and open only when all of it
has left reset. Counted in rising edges of ``clk_core`` from the first edge that samples
``rst_core_n`` high, the port credits count from edge 7, ``ntf_ready`` first
rises just after edge 8, so the first word is taken at edge 9, and
``rtx_valid`` and ``wnd_valid`` stay low through edge 8 (Forsterite-CRE
interface, Edges after a core reset). A time-base reset alone closes no
port.

The receivers of ``rtx_*`` and ``wnd_*`` must be reset with ``rst_core_n``
and drop the words they hold, and also a word taken at edge 1 after a pin
low at a single edge, which the block can still send. The block reloads its port credits from the
straps when the core reset ends, so a receiver that kept its words could be
sent more than it has room for (the "Credit ports" section of Forsterite-CRE
interface).

Straps
------

``strap_rtx_credits`` and ``strap_wnd_credits`` give the number of words each
receiver can hold, from 0 to 255. They must be static. They are loaded when the
core reset ends, and a change while the core runs has no effect until the next
core reset. A strap of zero keeps its port silent until credit pulses
arrive, and each lets one word leave.

Each receiver must return a credit within 3 ms of taking a word. A flow that
owes requests stays anchored while its port is blocked, and serial order
holds only while every trim is handled within 2^23 - 1024 sequences of its
flow's newest (the protocol model's limit M1 in Forsterite-CRE design
review). The block itself cannot tell a slow receiver from a stopped one.

Port timing
-----------

Port delays are given against the virtual clock ``vclk_core``, which has the
``clk_core`` period and a source latency equal to the mean arrival of
``clk_core`` at the block's registers. The neighbouring logic must be clocked
to match that arrival, and the value is in the hand-off SDC. The minimum delay
is zero on every port.

.. list-table::
   :header-rows: 1
   :widths: 26 40 16 18

   * - Interface
     - Ports
     - Budget outside the block
     - Left inside, before uncertainty
   * - Notifications
     - ``ntf_valid``, ``ntf_data`` in, ``ntf_ready`` out
     - 400 ps
     - 552 ps
   * - Retransmit requests
     - ``rtx_valid``, ``rtx_data`` out, ``rtx_credit`` in
     - 380 ps
     - 572 ps
   * - Window updates
     - ``wnd_valid``, ``wnd_data`` out, ``wnd_credit`` in
     - 450 ps
     - 502 ps
   * - Straps
     - ``strap_rtx_credits``, ``strap_wnd_credits`` in
     - 475 ps
     - 477 ps

For an input the budget is the input delay, and for an output it is the time
the receiver needs after the pin. Each budget counts from the rising edge of
``vclk_core``, which is the registers' mean ``clk_core`` edge. The block
assumed every input driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 5 fF. The scan ports have a budget of a fifth of the 10 ns shift
period each side, counted from the mean edge of their chain's clock.

Pin placement
-------------

All signal pins are on the south edge. The wide interfaces run west to east in
the receive pipeline's order, and each bus ascends from bit 0 in the west:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Position
     - Pins
   * - West third
     - Notifications (``ntf_*``)
   * - Middle
     - Retransmit requests (``rtx_*``), with the clock pins at the middle of
       the edge
   * - East
     - Window updates (``wnd_*``)

The exact positions and layers of all pins, including the resets, straps and
scan pins, are in the hand-off LEF.

Outline and pins
----------------

The figures in this section come from the routed top of the release run
(commit 040ab92, release 1.4). The die is 596.5 by 193.9 um, with its origin
at the lower left corner. The tables list the pins of each side in order
along it, west to east or south to north, with the adjacent bits of a bus in
one row. A position is the centre of the pin along its side.

.. include:: generated/cre_top_pins.rst

After the top is routed again, ``make pin-table`` writes the table anew from
the built DEF, and ``make check-pin-table`` fails while the committed table
differs from it.

Power
-----

The block's grid runs on M8 and M9, and the chip's supply connects to its M9
straps (``VDD`` and ``VSS``). M8 and M9 carry only power, and M1 to M7 are
used by the block, so no layer is free for chip routing over it. Inside, the
top grid feeds the slices through their supply pins on M7, which needs
nothing from the chip.

The static IR limit of 3% per rail is shared as 2.4% in the top grid and
0.6% in the slices. Sign-off feeds the top's grid at bumps 50 um apart for
each rail, the ground bumps half a pitch east of the supply bumps, each a
16 um pad that meets the M9 straps under it at three points
(signoff/cre_top_power_sources.toml, written by ``make bumps``). A sparser
bump pattern, or drop in the package, is not covered.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, release run on commit 040ab92 (release 1.4)
     - Slice
     - Top
   * - Static IR drop, worst rail
     - 0.38% (limit 0.6%)
     - 1.16% (limit 2.4%)
   * - Power in the bench's workload, typical
     - 53.4 mW (53.5 at release 1.3)
     - 246.4 mW, slices included (246.6 at release 1.3)

The memories have typical-only views, and their power is what the
configuration states for them, so the power and the drop are estimates.

Scan
----

The block has 20 scan chains. ``scan_in[4k+j]`` and ``scan_out[4k+j]`` are
chain ``j`` of slice ``k``, chains 16 to 18 hold the top's ``clk_core`` flops
and chain 19 its ``clk_ts`` flops. A chain inverts the pattern it shifts when
it holds an odd count of inverting links, because ASAP7's scan flop has only
an inverted output. Our scan flush (``make scan-flush``) shifts 96 bits
through every chain of the routed netlists.

From release 1.1 the block holds 510 integrated clock gates, 109 in each
slice and 74 at the top. Each has its test enable on ``scan_en``, so every
gate is open while ``scan_en`` is high and shift clocks every flop. In
capture, with ``scan_en`` low, a gated flop takes a new value only when its
gate's functional enable is true, as any ATPG model of the cells will show.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - Chains
     - Flops each
     - Clock
     - Pattern
   * - 0, 1 of each slice
     - 1,599
     - ``clk_core``
     - inverted
   * - 2, 3 of each slice
     - 1,600
     - ``clk_core``
     - as shifted
   * - 16, 17
     - 2,131
     - ``clk_core``
     - inverted
   * - 18
     - 2,132
     - ``clk_core``
     - as shifted
   * - 19
     - 42
     - ``clk_ts``
     - as shifted

The test controller must:

* shift at 100 MHz on both clocks, with ``scan_en`` high, and hold
  ``scan_en`` low in functional mode;
* drive ``scan_en`` and every ``scan_in`` within 2 ns of the clock's mean
  edge, and sample ``scan_out`` with at most 2 ns of setup before the next
  edge (a fifth of the 10 ns period each side);
* give the longest chain 2,132 shift cycles to load or unload.

Hand-off views
--------------

``make handoff`` rebuilds both levels if they are not built and writes their
views under ``build/handoff``. ``make signoff`` runs the sign-off command at
each level, with its reports under ``build/signoff/LEVEL`` (the aged setup
at SS in ``timing/func/SS``), and the trunk-layer report
(``make check-trunk``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``cre_top.gds``, ``cre_slice.gds``
     - Layout, the top's with the four slices merged in
   * - ``cre_top.lef``, ``cre_slice.lef``
     - Abstract with pins, obstructions and supply straps
   * - ``cre_top_slow.lib``, ``_typical.lib``, ``_fast.lib`` (and the
       slice's)
     - Timing models of the ports, one corner a file, without derates;
       ``make check-views`` holds the top's slow and fast models to flat
       timing within 5 ps
   * - ``cre_top_slow_aged.lib``, ``cre_slice_slow_aged.lib``
     - The slow corner after seven years' aging: every cell delay 7% longer,
       no OCV, so the chip adds its own derates on top. Written from aged
       copies of the slow libraries (``scripts/age_liberty.py``), since the
       view writer leaves derates out; ``make check-views`` holds the top's
       to flat timing with the same aging within 5 ps
   * - ``cre_top.v``, ``cre_slice.v``
     - Routed netlists
   * - ``cre_top.spef``, ``cre_slice.spef``
     - Extracted parasitics; ASAP7 has one set of extraction rules, which
       serves every corner
   * - ``cre_top_func_slow.sdc`` and eleven more
     - Constraints of each level, mode and corner, with every value resolved
       (see Constraints by mode)

The layout's own final SDC is not handed off. It holds the multicycles that
the layout puts on the scan inputs, no case analysis, and a ``vclk_core``
latency measured at global route.

The routed databases of both levels are not copied. ``make layout`` (which
``make handoff`` and ``make signoff`` run first) rebuilds them as
``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.odb``, with a DEF of each
at ``build/flow/LEVEL/LEVEL_final.def``. The top's database holds the slices
as abstracts, so it is read with ``cre_slice.lef`` and the slice's own
database beside it.

Constraints by mode
-------------------

Each level comes with an SDC for every mode and corner, twelve files in all.
They hold our sign-off constraints as the sign-off timing reads them, written
out after the read, so every value stands in the file. No file sources
another, calls a procedure or reads a variable. A file can be read with the
hand-off netlist, SPEF and slice views and the kit's libraries alone, and
``make check-handoff-sdc`` does exactly that with each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level, mode
     - Files
     - Contents
   * - ``cre_top``, functional
     - ``cre_top_func_slow.sdc``, ``cre_top_func_typical.sdc``,
       ``cre_top_func_fast.sdc``
     - ``clk_core`` (952 ps) and ``clk_ts`` (3.2 ns), both propagated,
       and ``vclk_core`` with its latency. The port budgets of Port timing,
       the scan ports at 190 ps each side (chain 19 at 640 ps against
       ``clk_ts``), the bound on the ``clk_ts`` crossing and on the reset
       pins, and ``scan_en`` held at 0.
   * - ``cre_top``, shift
     - ``cre_top_shift_slow.sdc``, ``_typical``, ``_fast``
     - All three clocks at 10 ns, every port at 2 ns each side, the same
       crossing and reset bounds, and ``scan_en`` left free, because held at
       1 it would also hold the clock gates' test enables and leave every
       path through a gate untimed.
   * - ``cre_slice``, functional
     - ``cre_slice_func_slow.sdc``, ``_typical``, ``_fast``
     - ``clk_core`` and ``vclk_core`` at 952 ps, every port at 380 ps each
       side against ``vclk_core``, ``scan_en`` held at 0, and the slice's own
       drive and load (``BUFx4_ASAP7_75t_L``, 4 fF).
   * - ``cre_slice``, shift
     - ``cre_slice_shift_slow.sdc``, ``_typical``, ``_fast``
     - Both clocks at 10 ns, every port at 2 ns each side, and ``scan_en``
       left free, for the same reason as at the top.

Every file also carries the setup and hold uncertainty of Clocks, the
transition and fan-out limits (75 ps on data, 45 ps on clocks, fan-out 24),
the drive and load of the ports, and the derates of its corner:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Corner
     - Libraries
     - Derates, early / late
   * - slow
     - SS, ``cre_slice_slow.lib``
     - 0.95 / 1.1235 on cells (5% OCV and the 7% aging), 0.95 / 1.05 on
       nets, 0.90 / 1.177 on the memories
   * - typical
     - TT, ``cre_slice_typical.lib``
     - 0.95 / 1.05, and 0.90 / 1.10 on the memories
   * - fast
     - FF, ``cre_slice_fast.lib``
     - as typical

We write a file per corner, not one per mode, because two things in it change
with the corner. The ``vclk_core`` latency is the mean ``clk_core``
arrival at the registers at that corner, and at the top it lies about 164 ps
lower at FF than at SS. An SDC can give a clock only one latency, or an early
and a late one, and taking the FF figure as early and the SS figure as late
would move the slow corner's hold and the fast corner's setup by that much.
The derates differ too, since the aging belongs to the slow corner alone.

To time the block at a corner, read that corner's libraries alone with the
corner's file of the mode. Note that the slow files already carry the aging,
so the slices inside the top are then read from ``cre_slice_slow.lib``,
not from the aged view, which would count the aging twice. Times are in ps
and capacitances in fF, the kit's units, and every file states them with
``set_units``, so a session whose libraries use other units warns rather than
reading 952 ps as 952 ns. Chain 19's ports count from the clock pin of one
``clk_ts`` register near that clock's mean arrival (``-reference_pin``), so
those lines need the netlist, not only the Liberty view. The latency is
measured on the hand-off SPEF, so a session with that SPEF sees the same mean
edge. The means on the sign-off's own extraction differ from it by up to
1.6 ps, as the run record Hand-off constraints by mode shows.

Status
------

The sign-off status of the block, and any limit not yet met, is in the README.
