Forsterite-CRE integration notes
================================

Forsterite-CRE (``cre_top``) is the congestion reaction engine of the 800G
NIC. It takes trimmed-packet notifications and in-band configuration words
from the receive pipeline on ``ntf_*``, sends retransmit requests on
``rtx_*``, and sends window updates and read responses on ``wnd_*``. It has no
separate register port. The block is 596.5 by 197.9 um and contains four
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

Resets
------

``rst_core_n`` and ``rst_ts_n`` are asserted low and can be asserted and
released asynchronously. Each is synchronized in its own domain and takes
effect two to three cycles after the pin falls. Either can be applied alone
while the other domain runs. The ports close before the logic behind them
enters reset and open only when all of it has left reset.

The receivers of ``rtx_*`` and ``wnd_*`` must be reset with ``rst_core_n``
and drop the words they hold. The block reloads its port credits from the
straps when the core reset ends, so a receiver that kept its words could be
sent more than it has room for (the "Credit ports" section of Forsterite-CRE
interface).

Straps
------

``strap_rtx_credits`` and ``strap_wnd_credits`` give the number of words each
receiver can hold, from 0 to 255. They must be static. They are loaded when the
core reset ends, and a change while the core runs has no effect until the next
core reset. A strap of zero keeps its port silent.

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
the receiver needs after the pin.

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

The figures in this section come from the routed top of the build signed off
on commit 5e09f56. The die is 596.5 by 197.9 um, with its origin at the lower
left corner. The tables list the pins of each side in order along it, west to
east or south to north, with the adjacent bits of a bus in one row. A position
is the centre of the pin along its side.

.. include:: generated/cre_top_pins.rst

After the top is routed again, ``make pin-table`` writes the table anew from
the built DEF, and ``make check-pin-table`` fails while the committed table
differs from it.

Power
-----

The block's grid runs on M8 and M9, and the chip's supply connects to its M9
straps. M8 and M9 carry only power, and M1 to M7 are used by the block, so no
layer is free for chip routing over it. Inside, the top grid feeds the slices
through their supply pins on M7, which needs nothing from the chip.

The static IR limit of 3% per rail is shared as 2.4% in the top grid and 0.6%
in the slices. It is analysed with bumps at 50 um pitch for each rail, each a
16 um pad over the M9 straps, and with ideal sources at the pads. A sparser
bump pattern, or drop in the package, is not covered by that figure.

Scan
----

The block has 20 scan chains. ``scan_in[4k+j]`` and ``scan_out[4k+j]`` are
chain ``j`` of slice ``k``, chains 16 to 18 hold the top's ``clk_core`` flops
and chain 19 its ``clk_ts`` flops. Shift runs at 100 MHz on both clocks with
``scan_en`` high, and ``scan_en`` must be low in functional mode. A chain can
invert the pattern it shifts, because ASAP7's scan flop has only an inverted
output. Chain lengths and inversion are given in Forsterite-CRE plan once the
chains are stitched.

Hand-off views
--------------

``make handoff`` builds the views under ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - ``cre_top`` with the four slices merged in
   * - LEF
     - Abstract of ``cre_top`` with pins, obstructions and supply straps
   * - Liberty
     - Timing model of the ports of ``cre_top``
   * - Netlist
     - Verilog of ``cre_top`` and ``cre_slice``
   * - SPEF
     - Parasitics of ``cre_top`` and ``cre_slice``
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes, with ``vclk_core``

Status
------

The sign-off status of the block, and any limit not yet met, is in the README.
