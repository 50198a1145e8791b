Forsterite-CRE plan
===================

Forsterite-CRE is the congestion reaction engine of our 800G NIC. Switches
trim congested packets to their headers, and the receive pipeline hands us one
notification for each trimmed packet, often out of order. For each one we mark
the lost sequence in the flow's retransmit bitmap, send selective retransmit
requests for the sequences that are owed, and cut the flow's window at most
once per round trip. The engine tracks 1,024 flows and runs at 1.05 GHz
(0.952 ns) on ASAP7. It is closed at SS, 0.63 V and 100 C with a 7% late
aging derate on top of OCV.

Behaviour at the ports, the word formats and the registers are specified in
Forsterite-CRE interface, and this page does not repeat them. The targets come
from the Forsterite-CRE partition hand-off sheet.

Two levels
----------

The design has two levels. ``cre_slice`` holds 256 flows. It is hardened once
and placed four times (``u_slice0`` to ``u_slice3``) in one row along the north
of the die, all in R0 with their pins on the south edge. ``cre_top`` holds the
notification input, the configuration registers, dispatch, the output merges,
the spill queues and the time base, in a strip along the south edge below the
slices.

A flow lives in slice ``flow[1:0]`` at local index ``flow[9:2]``, so
consecutive flows spread over the slices. Every slice input is captured in a
flop inside the slice and every output leaves from one, so no combinational
path crosses the slice boundary. All transfers between the levels run on
credits.

Slice
-----

Pipeline
~~~~~~~~

An operation (trim, flow write, flow read, counter read, or a drain that the
slice makes itself) passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - The operation word is captured from the strip register.
   * - Q
     - The word is written into the 64-entry queue, or goes straight to S0
       when the queue is empty. An operation credit returns to dispatch when
       the operation issues.
   * - S0
     - Issue checks (below). On issue, all six memories and the four flow
       flags are read at the local flow, and the flow is compared with the
       operation in S3 to register the forwarding select.
   * - S1
     - Memory data arrives. The forwarding mux takes the row and state
       written by S4 when the select says so, and a fresh entry replaces them
       for an unanchored flow. The last-cut compare (24-bit serial order) and
       the offset ``s - base`` are formed. The rotate amount for S2 is
       registered here.
   * - S2
     - The offset is classed as stale, inside or past the window. A base
       advance forms the new base and the mask of bits that leave. Bit
       ``s mod TRACK_WINDOW`` is marked. The row is rotated by the new base
       so that the oldest tracked sequence sits at bit 0. The cut arithmetic
       runs, and a trim that does not cut returns its update credit.
   * - S3
     - Up to four set bits are found from bit 0, no more than the request
       slots reserved at S0, and cleared in the stored row. The new base,
       pending count, window and owed flag are formed, and the stale and
       dropped counts are updated.
   * - S4
     - All six memories and the owed flag are written, and unused request
       slots return. The written row and state are the forwarding source for
       the operation now in S1. The request formatter writes up to four
       request words into the request FIFO and any update or read response
       into the update FIFO.
   * - O
     - Request and update words leave from output flops, one of each per
       cycle, against credits for the strip FIFOs below the slice.

The 512-bit forwarding select and the rotate amount are registered a cycle
before use and replicated, with each copy sized for the 75 ps transition limit
(about ten loads, or a buffer after the copy).

Memories
~~~~~~~~

Each 256-word memory is single-ported and is read in S0 and written in S4 at
the local flow index. Each sits behind a wrapper (``cre_sram_*``,
``cre_rf_*``) with our own simulation model, because the kit's regfile models
have the wrong ports.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Contents
     - Macro
     - Word
   * - Bitmap, four macros
     - ``fakeram_256x128``
     - Macro ``k`` holds row bits ``[128k+127:128k]``, so the 512-bit row is
       read and written at one address.
   * - Cut state
     - ``fakeram_256x64``
     - ``[63:48]`` window, ``[47:24]`` last-cut sequence, ``[23:4]`` cut
       time, ``[3:2]`` pending count bits 9:8, ``[1:0]`` written as zero
   * - Base
     - ``fakeram7_256x32``
     - ``[31:8]`` base sequence, ``[7:0]`` pending count bits 7:0
   * - Operation queue
     - ``fakeregfile_64x64``
     - One operation word per entry
   * - Spill queues (top, three)
     - ``fakeregfile_128x64``
     - One output word per entry

The pending count is 10 bits, because a 512-entry window can hold 512 owed
sequences. The base memory is full with the base and eight bits, so bits 9:8
take two of the spare bits of the cut-state word. At ``TRACK_WINDOW = 256``
the bitmap macros become four ``fakeram_256x64`` holding 64 bits each.

The memories need no clear after reset. A flow's words are ignored until its
anchored flag is set, and the first operation that anchors it writes a fresh
entry.

Same-flow interlock and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation reads in S0 and, if it changes the flow (a trim, flow write or
drain), writes in S4. An operation on the same flow as a writing operation in
S1 or S2 is held in S0. One that issues exactly three cycles behind reads
stale memory, but in its S1 the earlier operation is in S4, and the
forwarding mux gives it the new row and state. Anything later reads the
written memory. The select is the S0 flow compare against S3, registered.

Write slots
~~~~~~~~~~~

Because the port is shared, a writing operation that issues in cycle ``c``
owns cycle ``c + 4`` for its write, and S0 issues nothing in a cycle in which
S4 writes. Reads write nothing and take no write slot. With four trims on
different flows ready, the slice issues four and then writes four:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Issue
     - A
     - B
     - C
     - D
     -
     -
     -
     -
     - E
   * - Memory
     - read A
     - read B
     - read C
     - read D
     - write A
     - write B
     - write C
     - write D
     - read E

A single flow issues every third cycle. Its reads fall on cycles 0, 3, 6 and
its writes on 4, 7, 10, so they do not meet:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Issue
     - F1
     - held
     - held
     - F2
     -
     - held
     - F3
     -
   * - Memory
     - read F1
     -
     -
     - read F2
     - write F1, forward to F2
     -
     - read F3
     - write F2, forward to F3

Request slots and update credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each operation reserves its output space at S0, before it knows what it will
produce. A trim or drain takes up to four free entries of the slice's 16-entry
request FIFO, and S4 returns the ones it did not use. A trim issues with
whatever is free, even nothing, so back-pressure on the request port does not
hold up a trim or its cut. Owed bits that it could not extract stay in the
bitmap and set the flow's owed flag.

A trim, flow read or counter read also takes one credit for the 8-entry update
FIFO. A trim returns it at S2 when the compare shows no cut. An operation that
cannot get its update credit waits in S0. Flow writes and drains send nothing
on the update path and take no update credit.

Drains
~~~~~~

A drain is an operation that the slice makes itself. It takes the next owed
flow in round-robin order and runs the extraction step on it (the
"Drains" section of Forsterite-CRE interface). The round-robin search over
the 256 owed flags runs a cycle ahead and leaves its pick in a register, so S0
only chooses between the queue head and that register. A drain needs a free
write slot and at least one free request slot.

A drain issues in a slot where no other operation is ready. That alone starved
owed flows in a busy slice, so the slice also counts operations issued in a
row while some flow is owed and request slots are free. When the count reaches
eight, the next issue slot goes to a drain in place of the ready operation, and
the count restarts. For example, with rtx credits withheld while 50 flows are
each trimmed once, the 50 bits stay owed. If the credits return while trims
keep the slice issuing in every free slot, every ninth issue is a drain, and
the owed requests still leave.

Flow flags and the age sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps four 256-bit flop vectors, one bit per flow, all cleared by a
core reset:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Flag
     - Set and cleared
   * - anchored
     - Set in S1 by a trim or flow write. Cleared by the sweep.
   * - seen
     - Set in S2 by activity, which is a trim that is not stale or a flow
       write. Cleared at each sweep.
   * - owed
     - Written in S4, set while bits are left in the row.
   * - window set
     - Set with anchored. Kept across re-anchoring, so a fresh entry takes
       the stored window and uses ``init_window`` only when none was set since
       the core reset.

Each slice counts core cycles in a 21-bit age count, which only the core
reset clears. A sweep comes each time the low ``sweep_bit + 2`` bits of the
count are all ones, that is every 2^(``sweep_bit`` + 2) cycles (2^21 at the
default 19, 2.00 ms). The register holds ``sweep_bit`` to 0 to 19. At a sweep
each anchored flow with neither seen nor owed set is unanchored, and then all
seen flags are cleared. A flow quiet since its last activity is therefore
unanchored at the second sweep after it, more than 2^(``sweep_bit`` + 2) and
at most 2^(``sweep_bit`` + 3) cycles later.

The ageing takes no time from the time base, and ``rst_ts_n`` has no effect
on the age count, the sweeps or any flow flag. Toggles of a time-base bit
would stop while the time base is held in reset or reset again and again,
and a flow that should age would stay anchored for as long as that lasts.
The interval therefore scales with the core clock's period, which the Ageing
interval below allows for.

A write of ``sweep_bit`` does not sweep by itself. The next sweep comes when
the low bits of the new width next fill. Every sweep falls on a count of 3
modulo 4 whatever the width, so two sweeps are never less than four cycles
apart. Across a write the bounds of the old and new value mix: after a raise
a flow can be unanchored one old interval after its last activity, and the
new bounds hold from the first sweep under the new value.

S0 issues nothing in the sweep cycle or in the cycle before it, so S1 is
empty at every sweep. A sweep does not unanchor a flow with activity in S2 (a
trim that is not stale, or a flow write), because that operation sets seen
only after the sweep. From S3 on an active operation has already set seen,
and seen set in S2 wins over a sweep in the same cycle. Reads, drains and
stale trims do not hold a sweep, so a flow that is only polled, or only sent
late notifications, still ages. A stale trim that passes S2 at the sweep may
write back the entry of a flow that the sweep has just unanchored, which is
harmless, since the flow owed nothing and its next trim writes a fresh
entry. That trim can issue three cycles behind the stale one, where the
forwarding select would take the stale trim's row, so the select forwards
only for an anchored flow and the fresh entry wins. This guard relies on sweeps being at least three cycles apart (the
pipeline model loses an owed bit when sweeps come in consecutive cycles), and
the age count gives at least four. The two blocked issue slots cost one slot
in 2^20 at the default bit.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - Input flop and classifier
     - Captures the notification word, decodes its kind, drops and counts
       unknown kinds.
   * - Configuration decoder
     - Holds the global registers, answers global reads onto the window-update
       merge, and holds the stream behind a global write until every slice is
       empty.
   * - Dispatch
     - Forms the operation word and sends it to slice ``flow[1:0]`` against a
       64-credit counter per slice. Words go out in arrival order, so one
       slice without credit stops the stream.
   * - Strip registers
     - One register stage on each slice bus, directly below its slice.
   * - Strip FIFOs
     - Two 8-deep flop FIFOs per slice, for requests and updates. Their free
       entries are the slice's request and update credits.
   * - Request merges
     - Slices 0 and 1 into spill queue 0, slices 2 and 3 into spill queue 1.
   * - Final arbiter
     - Round robin between the two request spill queues into the ``rtx``
       output flop.
   * - Window-update merge
     - The four slices' update FIFOs and the top's read responses into spill
       queue 2, then the ``wnd`` output flop.
   * - Spill queues
     - Three ``fakeregfile_128x64``. Each is bypassed while it is empty and its
       port has credit.
   * - Port credit counters
     - Eight bits each, loaded from the straps when the core reset ends.
   * - Time base
     - The ``clk_ts`` counter and its crossing (below). The accepted count goes
       to the slices as ``now_time`` and to register ``time_now``.
   * - Reset synchronizers
     - One per reset pin in its own domain, with the port gate.

The merges are work-conserving round robin and move one word a cycle from a
FIFO head into a spill queue. A merge only moves a word where a free entry
waits for it, so no word is overwritten. A flow keeps its order because it
lives in one slice and each path is first in, first out. Back-pressure runs
from the port credits through the spill queues, the strip FIFOs and the slice
credits to ``ntf_ready``.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Loop
     - Credits
     - Sized by
   * - Dispatch to slice queue
     - 64
     - The queue depth. The round trip is about five cycles (estimate), so
       only a full queue stops dispatch.
   * - Slice to strip FIFO, requests
     - 8
     - A word leaves O, is written into the FIFO and merged, and its credit
       comes back through the slice's input flop in about five cycles
       (estimate), so 8 keep one word a cycle moving.
   * - Slice to strip FIFO, updates
     - 8
     - As for requests.
   * - Slice request FIFO, reserved at S0
     - 16
     - Four trims issuing back to back reserve 4 x 4 = 16 slots before the
       first returns unused ones at S4.
   * - Slice update FIFO, reserved at S0
     - 8
     - A trim holds its credit from S0 to S2 unless it cuts. A cutting trim
       holds it until its word leaves the FIFO, about five cycles (estimate),
       so a burst of cuts fits.
   * - Ports ``rtx`` and ``wnd``
     - 0 to 255
     - The straps, set to the receiver's depth.

Time base and crossing
~~~~~~~~~~~~~~~~~~~~~~

``clk_ts`` (3.2 ns) runs a 20-bit counter whose value is registered as a Gray
code in its own domain. Each bit crosses through a ``cre_sync`` two-flop
synchronizer, and the core accepts a value only after it has been stable for
two core cycles. A count is held for 3.2 / 0.952 = 3.36 core cycles, so the
filter accepts each count and the accepted value moves by 0 or +1 in normal
running. Anything else is a time-base reset.

The paths from ``clk_ts`` to ``clk_core`` carry a maximum delay of 476 ps
(half a core period) with clock latency ignored, and no hold check. Gray
order only holds while each bit of one count lands before the next count
starts, and the bound keeps every bit well inside the 3.2 ns between counts,
so a mixed count cannot pass the filter. The Gray register is the only
``clk_ts`` signal that ``clk_core`` reads.

Resets
~~~~~~

Each reset pin is sampled by a two-flop synchronizer of ordinary scan flops in
its own domain. Inside, the flops have synchronous resets, because ASAP7's
scan flops have none, so reset reaches all flops on one edge as a timed path.
Reset takes effect two to three cycles after the pin falls.

The ports close first and open last. On entry, the synchronizer's last stage
forces ``ntf_ready``, ``rtx_valid`` and ``wnd_valid`` low one cycle before the
datapath enters reset. The slices take their reset through registers in the
strip, so on release the top's own reset is held a little longer, until every
slice is out, and the ports open only after the top has left reset. The first
cycle with the ports open accepts a word. The straps are loaded into the port
credit counters in the cycle in which the core reset ends. What a reset of one
domain alone does is in the "Resets" section of Forsterite-CRE interface.

Scan
~~~~

All flops are scan flops. Chains are stitched by location after global
placement, one clock domain to a chain, and no chain ends on a synchronizer's
first stage. A slice has four chains. The top adds three ``clk_core`` chains
and one ``clk_ts`` chain, which makes 20 at the top ports. In ``shift`` both
clocks run at 100 MHz and ``scan_en`` is left free, so each flop's scan and
functional inputs are both timed at that period. Held at 1 by case analysis,
it would also hold the clock gates' test enables, and the timer then finds
no path through a gate. ASAP7's scan flop has only an inverted output, so a
chain can invert its pattern.

Clock gating
~~~~~~~~~~~~

Release 1.0 clocked every flop in every cycle, and a flop that keeps its value
did so through a recirculating mux. In the workload (the testbench's sustained
run, typical corner) the slice's 6,398 flops took 9.16 mW and its clock tree
4.27 mW, of 17.3 mW of standard-cell power, and the top's flops and tree took
9.49 and 5.17 mW of 17.5 mW. A flop costs about 1.4 uW whether it loads or
not, and its share of the tree about 0.7 uW. Each slice sees about a quarter of
the notifications, so the wide registers below load in a minority of cycles,
and we gate their clocks.

A gate is ``cre_clock_gate``, an ``ICGx1`` with its test enable on
``scan_en``, so that shift clocks every flop. In capture the gates follow
their functional enables. Each gated group keeps its own always block,
clocked by the gate's output. The memories' clocks stay ungated. The kit's memory views charge
every clock edge whether the memory is enabled or not, which a real memory
does not, so gating them would lower the figure through a modelling artefact,
and their enables already follow the issue cycles.

Two kinds of enable are used:

- Exact enables. The register loads under the same condition as in release
  1.0, which was its flop enable (the FIFO entries, the flags and the issue
  slots). The gate replaces the recirculating mux and
  nothing else changes.
- Stage enables. A pipeline register that loaded in every cycle now loads
  only when the stage before it holds an operation (``s1_valid`` for S2,
  ``s2_valid`` for S3, ``s3_valid`` for S4). An empty stage then keeps the
  last operation's data instead of taking whatever its inputs carried. This
  is safe only because every reader of such a register is qualified by the
  stage's valid or store bit: the forwarding select needs ``s3_store``, the
  memories write only with ``s4_store``, the request and update words and
  returned slots need ``s4_valid``, and the seen and in-flight terms need
  ``s2_active``. A stage enable is never used for a register that has a
  reset or drives a port.

The bits that qualify those readers stay ungated and keep their reset:
``s1_valid``, ``s2_valid``, ``s2_store``, ``s3_valid``, ``s3_store``,
``s3_stale_event``, ``s4_valid``, ``s4_store``, ``s4_dropped`` and
``s4_stale_event``. If ``s4_store`` sat in the S4 group, an operation that
left S4 with S3 empty would leave it set, and the next cycle would write its
row again and take the write slot from S0.

.. list-table:: Gated groups of a slice
   :header-rows: 1
   :widths: 30 10 9 27 10 14

   * - Group
     - Flops
     - Gates
     - Enable
     - Duty (est.)
     - Saving, mW (est.)
   * - Bitmap S2: row, rotate copies and controls
     - 960
     - 5
     - ``s1_valid``
     - 0.3
     - 1.4
   * - Bitmap S3: marked and ordered rows, group counts, drop parts
     - 1,450
     - 5
     - ``s2_valid``
     - 0.3
     - 2.1
   * - Bitmap S4: marked row, positions and counts
     - 560
     - 5
     - ``s3_valid``
     - 0.3
     - 0.8
   * - Flow state S2, S3, S4 (sequence, base, window, last cut, cut time,
       flow, tag and small fields)
     - 430
     - 3
     - ``s1_valid``, ``s2_valid``, ``s3_valid``
     - 0.3
     - 0.6
   * - Flags anchored, window set, seen and owed, 16 flows a gate
     - 1,024
     - 64
     - the flag's own events for those 16 flows, reset and the sweep
     - 0.05
     - 2.0
   * - Request FIFO, one gate an entry
     - 512
     - 16
     - a push into that entry
     - 0.05
     - 1.0
   * - Update FIFO, one gate an entry
     - 512
     - 8
     - a push into that entry
     - 0.05
     - 1.0
   * - Issue slots and the S0 flow copies
     - 225
     - 3
     - the slot's load or shift
     - 0.4
     - 0.3

The bitmap groups are cut at the memory columns, one gate for each 128-bit
quarter of a stage and one for its controls, so that each gated net spans a
quarter of the datapath band. The flag enables are:

- anchored, group k: reset, the sweep, or an anchoring operation in S1 whose
  flow is in group k;
- window set: reset, or an anchoring operation in group k;
- seen: reset, the sweep, or ``s2_active`` in group k;
- owed: reset, or ``s4_store`` in group k.

Each covers every way in which a flag of the group can change, so the per-flag
logic stays as it was. Together these are 5,673 of the slice's 6,398 flops
and about 9.2 mW (estimate). The 109 gates themselves take about 0.2 mW, so
the slice would go from 62.7 to about 53.7 mW against the 57.5 mW goal.
The output words ``req_data`` and ``upd_data`` stay ungated. They would
save about 0.1 mW, and they launch the paths to the strip below, which have
the least margin in flat timing.

.. list-table:: Gated groups of the top
   :header-rows: 1
   :widths: 30 10 9 27 10 14

   * - Group
     - Flops
     - Gates
     - Enable
     - Duty (est.)
     - Saving, mW (est.)
   * - Strip request and update FIFOs, one gate an entry
     - 4,096
     - 64
     - a push into that entry
     - 0.05
     - 8.2
   * - Notification input stage, one gate an entry
     - 348
     - 4
     - the ready flop with the write pointer on that entry
     - 0.25
     - 0.5
   * - Spill queue heads, one gate a word
     - 384
     - 6
     - the head word's load
     - 0.2
     - 0.6

With four slices at 53.7 mW and the top's 74 gates at about 0.2 mW, the top
would come to about 4 x 53.7 + 40.8 - 9.3 + 0.2 = 246 mW against the
266.0 mW goal. The strip's ``slice_op_data`` and the
slice's ``in_word`` stay ungated. Both load in every cycle, and a stage enable
there would change what the slice's ports and the queue's write pins see in an
idle cycle.

The gated design is checked for equivalence with release 1.0 with each gate
read as the enable of its flops, over free registers from a reset, at the
ports and at the memories' pins. The top was proved. The slice's check gave
no answer, because its stage registers equal their release 1.0 partners only
while their stage is valid (runs/clock_gating.rst). A stage enable changes what an idle stage holds, and in
release 1.0 that stale value reached a memory's write data in cycles with no
write, so for this proof each memory wrapper passes its write data only with
its write, in both designs. A memory does not read its write data in any
other cycle. The address logic is unchanged, and the memories' addresses and
enables are compared in every cycle.

Gates in the layout
~~~~~~~~~~~~~~~~~~~

A gate is an ordinary standard cell to the placer, which puts it between its
enable's driver and its registers. An ``ICGx1`` keeps the 45 ps clock
transition only up to about seven flop clock pins, so every gated net is
handed to the tree builder (the trunk script lists each gate's output net),
which builds a subtree below the gate. The gate then drives the head of its
subtree alone, and the flow may size it up. The trunk treats a gate's clock
pin as one sink of its tap. A gate sits inside a tap's tree, and the nets
from the tap to the gate and from the gate to its subtree are trunk nets
(Clock trunk layers). The tree
builder balances the branches behind the gates against the ungated registers,
so the gate's clock pin is reached earlier than the registers, by the gate's
delay and its subtree (about 60 to 90 ps at SS with the derate, estimate).

That is the time an enable loses against a register's data input. The
gated branch is also a longer unshared clock path between registers behind
different gates, which the OCV and aging derates price, at about 17 ps for
100 ps unshared (Derate), so paths across the bitmap stages lose a few ps. The stage
enables and most flag enables leave flops through a few gates and have most
of the cycle. The issue-slot enable holds ``s0_issue``, which comes through
the issue choice and is the deepest, and the FIFO entry enables compare the
write pointer with the push count. These are read first at placement, at SS
with the aging derate. If the slot enable cannot meet the gate's setup there,
the slots stay ungated, and the slice loses about 0.3 mW of the saving.

The gates' hold is checked at FF like any other register input. The slice's
clock insertion is published as the mean over all its registers, gated or
not, and the top's balance against it and the flat balance check read the
same mean, so gating moves both sides alike.

Physical design
---------------

In each slice the four bitmap macros stand in a row along the north edge in
two pairs, MY beside R0. The macros have their pins on the west edge, so the
pins of a pair face each other across one channel. The two state macros sit
stacked at the end of the row. The 512-bit datapath fills the band between the
macros and the south pins, and the queue regfile sits near the operation pins.
The slice pins run west to east in the order operations, requests, window
updates.

The top's pins run along the south edge in the receive pipeline's order:
notifications in the west third, retransmit requests in the middle and window
updates in the east, each bus ascending west to east. The clock pins sit at the
middle of the south edge. The classifier and decoder lie behind the
notification pins, dispatch west of centre, the request spill queues under
the slice pairs, the final arbiter over the request pins and the window-update
queue over its pins in the east. Each slice's strip registers and FIFOs sit
directly below it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - Signal routing
     - M1 to M6 in slices, M1 to M7 at the top
   * - Power
     - Top grid on M8 and M9, reaching the slices' supply pins on M7
   * - Clock trunks
     - M5 and M6 in slices, M6 and M7 at the top, from the root to the last
       buffer above the leaves
   * - Transition and fanout
     - 75 ps on data, 45 ps on clock nets, fanout 24, at every corner. The
       clock limit is held on every pin of every clock net at SS, TT and FF
       by our clock transition check (Clock transition).
   * - Threshold voltage
     - LVT and RVT freely. SLVT on at most 28% of instances, counted by our
       script.

Clock trunk layers
~~~~~~~~~~~~~~~~~~

The trunk runs from the clock pin to the input of the last buffer or gate
above the registers and memories. Every net of the tree is one of two kinds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Nets
   * - Trunk
     - A net with at least one clock buffer, inverter or gate among its
       loads, or, at the top, a slice's clock pin (the slice's own trunk
       continues behind the pin). A net that drives both a clock cell and
       registers is trunk.
   * - Leaf
     - A net whose loads are all register or memory clock pins. A gate that
       drives its registers directly is the last cell above them, so its
       output net is a leaf and the net from its tap to it is trunk.

Trunk nets run on M5 and M6 in a slice and on M6 and M7 at the top. Leaves
keep the clock routing range, M4 to the top signal layer. Releases 1.0 and
1.1 put only the upper trunk on those layers, the nets between our own
buffers from the pin to the tap buffers (5 nets in the slice, 28 at the
top). The taps' trees, the gates and their subtrees, the memory clock feeds
and, at the top, the branches to the slices' pins and the ``clk_ts`` tree
were routed in the clock range. Read from the 1.1 layout by the rule above,
that left 803 um of trunk wire below M5 in the slice and 1,775 um below M6
at the top, beyond the pin stubs (runs/clock_trunk_layers.rst).

The layers are set before global routing, once the tree, the balance buffers
and the memory clock buffers all stand. The flow walks from each clock port
(``clk_core``, and ``clk_ts`` at the top) through buffers, inverters and
gates, classifies every net it reaches, and gives each trunk net the trunk
layers as its routing range, which global and detailed routing both keep.
The upper trunk keeps its double spacing. The tree nets take the default
rule, because their wires are short and the rule would take two tracks
beside every via stack in the placed rows. The tree builder and the repairs
before routing price every clock net at the trunk layers' resistance and
capacitance (the platform's own clock figure is 51 ohm/um, several times
M5's or M6's), so the estimate now matches the trunk's layers and stays as
it was for the leaves. The ECO on the routed level never buffers a clock
net, so the classes stand to the end.

The router joins two pins of one net on the layers below the trunk when
their pin guides touch. Its routing cells are 0.57 um square, and global
routing leaves each pin a guide on every layer of its own cell, so a clock
cell abutting another of its net, or standing in the row above it, was
joined to it on M2 or M3 (the first layout had 9 such joins in the slice
and 34 at the top, from 0.07 to 1.5 um of wire). Three steps keep the
trunk on its layers. Once the tree stands, the flow moves each clock cell
that stands within 0.6 um of another clock cell of its trunk nets to the
nearest free sites within 5 um, in its row or up to six rows away, where it
is 0.6 um from all of them, or in a full row to the nearest sites at that
distance, where the legalizer moves the cells it lands on. A cell that
found no room, or that the legalizer pushed back beside a neighbour, gets
up to five more passes once the rows are legal again. Before detailed
routing, the trunk nets lose their guides below the trunk layers, and the
router then climbs from each pin straight to the trunk.
The router may still hop a trunk wire through the layer below to change
tracks (0.12 um of M4 between two M5 vias, four times in one slice layout).
On the routed level, after the timing ECO, each trunk net that has a wire
below the trunk layers beyond its stubs, or a piece there that joins two
pins, loses its wire and is routed again on its own. A net that is still
off its layers after that is mended at the cell. Where the two cells of a
join abut in one row, the one whose pin faces the other is mirrored in
place, which takes its pin to its far side. Otherwise the clock cell at the
fault, a load where there is one, moves to the nearest free sites at least
0.5 um away and 1 um clear of the other cells at the fault, from the second
move two rows away or more, because a strap along the row holds the way up
in the whole row. At the top a buffer under the M6 strap pair ran 1.8 um
along M4 to reach a free stack, however often its net alone was routed
again. The search runs five rounds. The repair after the tree legalizes
the rows again, so two clock cells can abut once more by then.

A cell's clock pin is on M1 and a port's on M3, so every trunk net must leave
the trunk layers at each of its pins. The router climbs from the pin through
a via stack, and on every layer below the lowest trunk layer (M2 to M4 in a
slice, M2 to M5 at the top) it leaves landing patches and at most a short
jog to the pin's access point. The trunk layer report (``make check-trunk``)
counts such a wire as a stub when it lies wholly within 1.0 um of a pin of
its net. That is less than the width of a ``BUFx16f`` (1.19 um), the
buffer of the upper trunk. The report also joins the wires and vias below
the trunk layers into connected pieces, and a piece that touches two pins
fails however short it is, since it carries the net between them. Any other
trunk wire below the trunk layers fails the report, and so does a clock net
that fits neither kind.

There is room on those layers. With the 0.072 um spacing that the kit asks
beside a wide wire, each of the slice's 0.12 um M5 straps blocks 0.288 um,
six tracks at 48 nm pitch, so the pair every 2.7 um takes about 21% of M5.
Each 0.288 um M6 strap blocks about 0.46 um, and the pair every 5.4 um
takes 17 to 19% of M6. Over the memories the macro grid's M5 straps at
0.54 um pitch take about half of M5, and M6 is as over the logic. That
leaves about 290,000 um of free M5 track and 260,000 um of M6 track in the
slice's core, against about 7,100 um of trunk in the 1.1 layout, so the
trunk adds about 2.4% to M5 at most. At the top the trunk runs in the south
strip and the channels to the slices' pins, about 9,200 um of wire on M6 and
M7. Its M6 straps are the slice's, and its M7 straps (0.544 um, a pair every
10.8 um) take about 13% of M7. The slices themselves block every routing
layer over them.

The change moves short tree wires from M4 up to M5 and M6, whose resistance
is about the same as M4's on M5 and 40% lower on M6, and adds a via stack at
each end: four vias from M1 to M5 in a slice (63 ohm), five or six from M1
to M6 or M7 at the top (75 or 83 ohm), and three from a slice's M3 clock pin
to M6 (41 ohm). Into a 20 fF pin that is under 2 ps. We expect the
insertion and the worst clock transition to move by a few ps at most, and
the leaves, which carry
most of the tree's capacitance, to stay as they are, so the clock power
should not change by more than a few percent. The taps are balanced again
after the tree stands, so the tap balance holds. Hold moves only where
launch and capture lie behind different trunk nets whose delay changes
differently, and the hold repair after global routing sees the routed
layers. The global route's congestion on the trunk layers is read before
detailed routing.

The top's balance of its registers against the slices' was judged at the
slow corner alone in 1.1, and the fast corner then read +11.9 to +15.0 ps
against +8.6 to +13.4 ps at SS. The slice's side of that balance is the
top's trunk to the slice's pin, with its long wires, and the slice's own
tree. The top's side is the same trunk up to the register head and then a
chain of head delay buffers, whose delay is nearly all cell delay. Wire
delay does not change with the corner, so the slice's side speeds up less
at FF than the top's. In 1.1 the slices' registers took 0.652 of their SS
arrival at FF and the top's neighbours 0.635. The flow now judges both
corners, each against the slice's published insertion for that corner, and
adds a head buffer (about 18 ps at SS and 12 ps at FF) while that lowers the
worst distance from balance over both corners. The last head buffer is then
sized, among the clock buffers from ``BUFx2`` to ``BUFx16f``, to whichever
leaves the least worst distance. What remains is the spread of the top's
taps, whose registers facing the four slices differ by up to 13 ps.

The placement estimate that the flow balances on reads our registers later
than extraction does. At the first 1.2 layout the top's registers arrived
7 to 15 ps later in the estimate than in extraction at SS, while the slices'
clock pins agreed within 1 ps. The estimate takes every clock wire at the
trunk layers' capacitance for the default spacing. Extraction reads about
35% less on the upper trunk, which is routed at double spacing, and about
15% less on the tree's own wires, and the register side has far more of
both than the slices' branch. Release 1.1 showed the same difference at SS
(13 to 16 ps). Once the trunk guides were taken off and the clock cells
moved apart, the difference of the distances fell to 5 to 7 ps at SS and 2
to 3 ps at FF, and the top's balance adds its mean (5.9 and 2.3 ps) before
it judges them. The offset is measured again whenever the clock flow
changes (runs/clock_trunk_layers.rst).

Moving the balance also moves hold between the levels. In 1.1 the slices'
registers stood about 13 ps after their top neighbours at FF, which gave
the paths from a slice into the strip that much hold in hand. Centring the
balance takes most of it back, and the paths from the strip into a slice
gain as much. The top's hold repair reads the slice's fast view, whose
arcs include the slice's insertion, so it sees both, and flat timing checks
the result.

Clock transition
~~~~~~~~~~~~~~~~

The 45 ps clock limit holds on every pin of every clock net, drivers and
loads, at SS, TT and FF. Sign-off reads it only at TT and only at the
registers' clock pins, so our clock transition check reads the rest. A
memory clock buffer's input (2.3 fF for a ``BUFx12f`` at SS) or a large
clock gate's clock pin (5.9 fF for an ``ICGx6p67DC``) is a heavy load,
and at SS a small tree buffer driving two or three of them slews past the
limit. The layout holds it in two steps:

- After the tree, each clock net whose worst pin slews past 35 ps at SS on
  the placement estimate has its driver sized up, one buffer size a step.
  A net whose driver is already the largest buffer, or whose loads lie
  more than 35 um from it, is split: a copy of its driver, on the same
  input net, takes the far half of the loads. This comes before the clock
  cells are spaced apart for the trunk layers. The 10 ps in hand cover the
  routed wires, which read up to 7 ps slower than the estimate.
- After global routing the clock nets are timed again on the routes. A net
  over 43 ps gets a larger driver, and each late load a repeater beside it,
  since a route that detours round crowded trunk layers, at two or three
  times the pins' distance, slows the far load's edge more than any driver
  mends.

Sizes and margins
-----------------

The figures in this section are plan estimates unless they are marked as
read from the kit. The first synthesis and placement replace them (see
Measured).

Instance count
~~~~~~~~~~~~~~

About 62,000 instances per slice and 26,000 at the top (estimates) give
4 x 62,000 + 26,000 = 274,000 for the engine, and the macros number
4 x 7 + 3 = 31. The layouts came out larger, and the Measured section below
gives the corrected size. Both levels are well under the roughly 110,000 synthesized
cells that sign-off can take in one level on this machine.

Slice outline
~~~~~~~~~~~~~

Utilization here is standard cells and taps over the core less the macros'
footprints, which is what our script measures. The fakeram pins need 50 ps of
hold in the kit's view, which takes about five ``HB1xp67`` each at the fast
corner (estimate).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area (um2)
   * - Standard cells, 62,000 instances (estimate)
     - 6,500
   * - Tap and end cells at 25 um spacing (estimate)
     - 100
   * - Hold buffers, 810 memory inputs x 5 x 0.058 (estimate)
     - 250
   * - Cells in all
     - 6,850
   * - Standard-cell area at 62%: 6,850 / 0.62
     - 11,050
   * - Macros from the LEF:
       4 x (16.72 x 84) + 16.72 x 42 + 8.36 x 42 + 8.36 x 28
     - 6,905
   * - Slice core
     - 17,955
   * - Outline 128 x 140.4 um (520 rows of 0.27 um)
     - 17,971

The 810 inputs are 4 x 138 on the bitmap macros, 74 on the cut-state macro,
42 on the base macro and 142 on the queue regfile, clocks not counted. The
macro row is five 16.72 um columns, 83.6 um of the 128 um width, and leaves
44 um for the pin channels. The band below the 84 um macros is 56 um tall.

Die and south strip
~~~~~~~~~~~~~~~~~~~

Four slices and three 8 um channels take 4 x 128 + 3 x 8 = 536 um, and a 7 um
margin each side makes the die 550 um wide. With a 45 um south strip it is
140.4 + 45 = 185.4 um tall, a ratio of 2.97. The channels are within the
10 um limit.

The strip's height is set by wiring, not by area. Its busiest cut is at the
middle of the die:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires crossing the middle
     - Count
   * - Operation buses to slices 2 and 3 (data, valid, credit)
     - 2 x 66 = 132
   * - Update buses from slices 0 and 1 to the window-update merge
     - 2 x 66 = 132
   * - Request spill queue 0 to the final arbiter
     - 66
   * - Global read responses to the window-update merge
     - 65
   * - Settings and ``now_time`` to slices 2 and 3
     - 60
   * - Credits, straps, resets, scan
     - about 30
   * - Total
     - about 485

M4 (0.048 um pitch) and M6 (0.064 um) give 20.8 + 15.6 = 36.4 horizontal
tracks per um. At half use that is 18.2 per um, so the bundle needs about
485 / 18.2 = 27 um, leaving M2 to the cells. The spill regfiles stand 33.6 um
tall and block only M1 to M4, so M6 passes over them. The top's cells, even
at 4,000 um2 (estimate), need 6,450 um2 at 62%, and with the 843 um2 of spill
regfiles they take under a third of the 550 x 45 = 24,750 um2 strip.

Latency
~~~~~~~

Without contention, with the slice queue, the slice's output FIFOs and the
spill queue passed straight through, a notification's first request leaves 16
cycles after it is taken:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Input flop
   * - 2
     - Classifier
   * - 3
     - Dispatch
   * - 4
     - Strip register
   * - 5
     - Slice I
   * - 6
     - S0
   * - 7 to 10
     - S1 to S4
   * - 11
     - Slice O
   * - 12
     - Strip FIFO
   * - 13
     - Merge
   * - 14
     - Spill queue bypass
   * - 15
     - Final arbiter
   * - 16
     - Output flop

That leaves two of the 18 cycles allowed. Any register added later for a long
wire comes out of those two.

Throughput
~~~~~~~~~~

A slice issues at most four writing operations in any eight cycles (the
write-slot pattern above), which is one every two cycles on average. Four
slices carry up to two operations a cycle, twice the one notification a cycle
of the spread workload. One flow issues every third cycle (interlock and
forwarding), so a single flow runs at 1/3, and the locked figure of 333
permille is that rate rounded down with no slack. A drain can take a slot that
the held flow would need, but drains only run while a flow is owed, which does
not happen with credits returned promptly.

Slow-corner budget of S0 and S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' Liberty views are typical only (0.7 V, 25 C), with a flat 218 ps
read and 50 ps setup and hold at all slews and loads. The SDC gives the
macros 10% each way for the missing corners and the 7% aging on top at the
slow corner, so the read counts as 218 x 1.10 x 1.07 = 257 ps. That figure is
an estimate that rests on a typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - S1 (ps)
     - S0 (ps)
   * - Period
     - 952
     - 952
   * - Setup uncertainty
     - -30
     - -30
   * - Macro read, 218 x 1.10 x 1.07 (estimate)
     - -257
     -
   * - Macro setup on address and enables, typical view (estimate)
     -
     - -50
   * - Left for logic, wire and capture
     - 665
     - 872
   * - Kept in hand
     - 70
     - 70
   * - Logic and wire, aged
     - 595
     - 802
   * - The same before the 1.1235 derate
     - 530
     - 714

S1 holds the forwarding mux, the fresh-entry select, the 24-bit last-cut
compare and the offset, so at typical, where the kit's cells are about a third
faster than at SS, it has about 530 / 1.33 = 400 ps. S0 holds the issue
checks and the address select, and the hold buffers on the memory inputs sit
in this path too. If the macros slowed by a third like the kit's cells, the
read would be 218 x 1.33 x 1.07 = 311 ps and S1 would keep only 16 ps in
hand.

Derate
~~~~~~

At SS the late derate on cell delays, data and clock, is the 5% OCV times the
7% aging, 1.05 x 1.07 = 1.1235. Nets keep 1.05 and the early derate is 0.95.
Hold at FF is checked unaged. The locked limits cannot express a late-only
derate at one corner, so the SDC sets it and our aging derate check reads it
back from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Case
     - Figure
   * - Cell delay at SS, 100 ps unaged, late
     - 105 ps
   * - The same with aging
     - 112.35 ps
   * - Largest SS cell delay in a full period, (952 - 30) / 1.1235
     - 820 ps
   * - Cost of 100 ps of clock path not shared by launch and capture,
       100 x (1.1235 - 0.95)
     - 17 ps

The last row is why the clock trunks keep the common path long and the
branches to each register group short.

Hold margin
~~~~~~~~~~~

Hold is repaired twice in the layout. After the tree and after global
routing the repair pads every end to ``HOLD_SLACK_MARGIN`` on estimated
wires. On the routed level it mends hold again on extracted wires, to
``ROUTED_HOLD_MARGIN``. Since the layout now times each corner in a mode of
its own, the fast corner's hold is read with the same port clock latency
and the same unaged derates as sign-off reads it, and the margins only have
to cover what the layout cannot yet see when it repairs.

We measured three candidates on the previous routed build (the one signed
off on 17d6b57 and 5e09f56), at FF with sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slice
     - Top
   * - Hold lost from a global-route estimate to extraction, worst of the
       ends estimated under 40 ps
     - 11.8 ps
     - 12.8 ps
   * - The same, 1st percentile
     - 4.6 ps
     - 6.9 ps
   * - Hold lost by a slice's internal ends in flat timing against the
       slice alone
     - 0.0 ps
     - 0.0 ps
   * - Worst hold at sign-off against the layout's last repair target
     - 1.0 ps
     - 2.1 ps

The flat loss is zero because the top's tree adds the same latency to
launch and capture inside a slice, and the common path's pessimism is given
back. The 8 ps that flat timing used to show on the scan heads from
``scan_in`` came from our own flat script, which read the constraints
before the parasitics, so that ``vclk_core`` took its latency from unloaded
wires. The estimate margin therefore covers the worst loss to extraction
near the margin, 12 ps in the slice and 13 ps at the top, and the routed
margin covers the small difference between the layout's extraction and
sign-off's, 2 ps at both levels. The scan links and the memory inputs need
their padding whatever the margin (the memories ask 50 ps of hold in the
kit's view, and a scan link has no logic), so they set the buffer count
more than the margin does. The hold buffers by class are in the closure
run record (runs/closure_by_corner.rst).

Ageing interval
~~~~~~~~~~~~~~~

At the default ``sweep_bit`` of 19 a sweep comes every 2^21 core cycles
(2^21 x 0.952 ns = 2.00 ms), so a quiet flow is unanchored more than 2^21 and
at most 2^22 cycles after its last activity, 1.997 to 3.995 ms. At 800 Gb/s
with minimum frames (84 bytes on the wire) one flow sends at most 1.19
billion packets a second, or 4.76 million in 3.995 ms. That is below
2^23 - ``TRACK_WINDOW`` = 8.39 million, so serial order holds for any flow
that is still anchored. That margin lasts 7.05 ms at the full rate, so at the
default bit the core clock must stay above 595 MHz (2^22 cycles in 7.05 ms).
A slower core clock needs a lower ``sweep_bit``.

The lower bound matters too. An unanchored flow loses its last-cut sequence,
so its next trim cuts again even within a round trip. The interval must
therefore be longer than the longest round trip of the network: 2^(``sweep_bit``
+ 2) cycles are 3.9 us at bit 10, 125 us at 15 and 0.5 ms at 17. Values
below 15 serve simulation, not a network. The time base's count wraps after
3.36 ms, within the longest quiet time, which does no harm because the cut
time is only reported, never compared.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit per rail is shared as 0.6% in a slice and 2.4% at the top. The
drops add because a slice cell is fed in series. The current runs from the
bump through the top's M9 and M8 grid down to the slice's M7 pins, and then
through the slice's grid to the cell. Sign-off analyses each level alone, the
slice with ideal sources on its M7 pins and the top with the slices as loads
on them, so the two shares must sum to 3%. The slice takes the small share
because its path from M7 is short and local, while the top carries the whole
current sideways from bumps 50 um apart.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Figure
   * - Share at 0.63 V: slice, top, in all
     - 3.8, 15.1, 18.9 mV
   * - SRAM power per slice, 4 x 4 + 2.5 + 1.8 + 1.5
     - 21.8 mW
   * - SRAM power, four slices and three spill regfiles, 4 x 21.8 + 3 x 2
     - 93.2 mW
   * - Bumps per rail on the 550 x 185 um die at 50 um pitch (estimate)
     - 11 x 4 = 44

Each bump is modelled as a 16 um pad with source points on the M9 straps that
lie under it, not as one point and not over all straps. One point per bump
concentrated the current and overstated the drop. The early top-level IR run
with the SRAM powers above checks the grid before it is fixed.

Clocking
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 0.952 ns
     - Setup uncertainty 30 ps, hold 8 ps. Root at the middle of the south
       edge.
   * - ``clk_ts``
     - 3.2 ns
     - From the MAC time base, asynchronous to ``clk_core``. Takes the
       uncertainties of ``clk_core``. Crosses only as the Gray count.
   * - ``vclk_core``
     - 0.952 ns
     - Virtual clock for the port delays. Its source latency follows the mean
       arrival of ``clk_core`` at the registers once the tree is built.
   * - ``shift``
     - 10 ns
     - Both clocks at 100 MHz, same uncertainties. ``scan_en`` is left free,
       since case analysis at 1 would hold the clock gates' test enables and
       leave the paths through the gates untimed.

Sizing parameter
~~~~~~~~~~~~~~~~

``TRACK_WINDOW`` is planned at 512 and accepted at 256. It is checked at
elaboration to be one of those two, so the bit index cannot alias across the
2^24 wrap. At 256 the bitmaps become four ``fakeram_256x64``, which halves the
bitmap macro area from 5,618 to 2,809 um2 and halves the row datapath, so a
slice loses about a third. We set it from the first synthesis count, and the
slice stays at 512 unless its count approaches what sign-off can take in one
level.

Measured
--------

These come from the release run of 1.4 on commit 040ab92 (``make signoff``
from a clean checkout with the sign-off command's release bars,
runs/signoff_one_commit.rst and runs/signoff.csv), from our own scripts in
that run and from the testbench. Both levels gave SIGNOFF PASS. Release
1.3's figure (commit 586bd51) stands in brackets where it moved. Memory
figures rest on abstract and typical-only views, so the drop, the memory
read times and the power are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Plan estimate
     - Measured
   * - Slice cells after synthesis
     - 62,000
     - 43,630
   * - Top cells after synthesis (slice as a box)
     - 26,000
     - 13,574
   * - Slice instances as placed (no fill, decap or tap)
     - 62,000
     - 64,235 (64,704)
   * - Top instances as placed
     - 26,000
     - 27,667 (27,317)
   * - Slice cell and tap area
     - 6,850 um2
     - 8,062 um2, 62.3% of the core less the macros (8,051 um2, 62.2%)
   * - Slice outline
     - 128 x 139 um
     - 139.59 x 146.61 um
   * - Die
     - 550 x 185 um
     - 596.5 x 193.9 um (3.1:1), channels 8.0 um
   * - Setup slack, SS aged
     - 0 or more
     - slice +19.3 ps (+24.4), top +36.0 ps (+97.3), flat +7.1 ps (+11.5)
   * - Hold slack, FF
     - 0 or more
     - slice +10.0 ps (+10.5), top +5.5 ps (+11.5), flat +6.9 ps (+10.2)
   * - Hold buffers
     - 810 memory inputs x 5 in the slice
     - slice 2,614 (2,425), top 3,679 (3,459), counted by name
   * - SLVT share
     - 28% at most
     - slice 15.3% (23.1%), top 8.0% (7.5%)
   * - Static IR drop
     - 0.6% slice, 2.4% top
     - slice 0.378%, top 1.16%
   * - Power in the bench's workload, typical
     - 57.5 mW slice, 266.0 mW top (goals)
     - slice 53.4 mW (53.5), top 246.4 mW, slices included (246.6)
   * - Clock gates
     - 109 a slice, 74 at the top
     - 109 a slice, 74 at the top, behind which 5,685 of the slice's then
       6,398 flops and 4,828 of the top's 6,436 were counted at release 1.1;
       the slice now has 6,399 flops, and the gated counts were not redone
   * - Scan chains
     - one domain a chain
     - slice 4 of 1599 to 1600 flops; top 16 through the slices, 16 to
       18 of 2131 to 2132 clk_core flops, 19 of 42 clk_ts flops
   * - Slice clock insertion, SS / FF
     - published by the slice
     - 249.2 / 163.0 ps published, 251.5 / 164.0 ps flat (245.6 / 160.3,
       247.9 / 161.3)
   * - Slice registers against their top neighbours
     - within 15 ps
     - -6.5 to -3.6 ps SS, +2.9 to +5.8 ps FF (-3.0 to +1.6, +5.3 to
       +9.4)
   * - Trunk wire below the trunk layers, beyond pin stubs
     - none
     - none at either level
   * - Clock transition, every pin of every clock net, SS / TT / FF
     - 45 ps at most
     - slice 41.0 / 34.8 / 33.4 ps, top 41.5 / 37.6 / 37.3 ps
   * - Idle latency
     - 16 cycles
     - 16 cycles
   * - Throughput, spread and one flow
     - 1000, 333 per 1000 cycles
     - 1000, 333

The gating saved 9.2 mW of standard-cell power in a slice (17.3 to 8.2 mW)
and 8.2 mW at the top's own level (17.5 to 9.3 mW), close to the estimates
above, most of it in the flops' clock pins (runs/clock_gating.rst). It did
not shrink the slice. The gated trees and the hold buffers took more area
than the recirculating muxes gave back.

The instance count came out above the plan. Synthesis gives fewer cells
than estimated (46,410 a slice), but the 75 ps transition limit on the
512-bit row, the forwarding selects and the memory hold buffers add about
20,000 buffers to each placed slice. ``TRACK_WINDOW`` stays at 512, the
nearest setting to the planned slice (256 would take a third off it), and
the planned size is corrected to about 67,000 instances a slice and 38,000
at the top, 307,000 in all.

Against the earlier whole runs (slice on 17d6b57, top on 5e09f56) the top's
setup rose from +2.7 to +58.6 ps and hold fell from +19.0 / +17.9 ps to
+11.0 / +10.5 ps, for the reasons in the closure run record: the layout now
times each corner in a mode of its own, and the hold margins are derived
(Hold margin). The slice's outline lost 15 rows to keep 62% utilization
with the fewer hold buffers.

RTL freeze
----------

The RTL is frozen at commit fc9392e, the last commit that changed rtl/.
The bench passes on it, and sign-off's coverage check on commit 0acecb7
(same RTL) reads 98.7% of lines and 97.7% of branches in the slice, and
99.2% and 98.5% at the top, against 90%. The slice's outline was fixed
with it. Once the hold margins were derived, the slice carried about 3,450
fewer hold buffers and read 59.5% in the outline below, so the core lost
15 rows, to 139.59 x 146.61 um (20,465 um2), which keeps 62% and stays inside
the locked die-area goal.

Release 1.1 changed the RTL after the freeze for workload power, in commits
0831e1e (the clock gates, with release 1.0's power table and Clock gating
above as the reason) and 06b0cf4 (the gated arrays written entry by entry).
The outline stayed as it was, at 63.5% utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slice figure at the freeze
     - Value
   * - Outline (die), width x height
     - 139.59 x 150.66 um
   * - Die area
     - 21,031 um2
   * - Core
     - 1.08 um inside the die on every side, 137.43 x 148.50 um

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit message names it.
