Forsterite-CRE interface
========================

Forsterite-CRE takes trimmed-packet notifications from the receive pipeline,
marks each lost sequence in its flow's retransmit bitmap, sends selective
retransmit requests and cuts the flow's window at most once per round trip.
This page gives everything that is seen at the ports and in the registers,
with enough detail to verify the block from it. The plan gives the pipeline,
memories, floorplan and clocking behind it.

All times are in cycles of ``clk_core`` unless a unit is given. Sequences are
24-bit serial numbers. Bit fields are written ``[high:low]``; reserved bits are
ignored on input and driven as zero on output.

Top-level ports
---------------

Every port sits on the south edge of the die. Inputs are sampled and outputs
are driven on the rising edge of ``clk_core`` unless the table says otherwise.

=========================  =====  =====  ==========================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ==========================================
``clk_core``               in     1      core clock, 1.05 GHz (0.952 ns)
``clk_ts``                 in     1      time-base clock from the MAC, 312.5 MHz,
                                         asynchronous to ``clk_core``
``rst_core_n``             in     1      core reset, asserted low, asynchronous
``rst_ts_n``               in     1      time-base reset, asserted low, asynchronous
``ntf_valid``              in     1      notification word offered
``ntf_data``               in     128    notification or configuration word
``ntf_ready``              out    1      a word is taken when valid and ready are
                                         both high
``rtx_valid``              out    1      one retransmit request word this cycle
``rtx_data``               out    64     retransmit request word
``rtx_credit``             in     1      one pulse returns one request credit
``wnd_valid``              out    1      one window update or read response
``wnd_data``               out    64     window update or read response word
``wnd_credit``             in     1      one pulse returns one window credit
``strap_rtx_credits``      in     8      credits granted by the request receiver
``strap_wnd_credits``      in     8      credits granted by the window receiver
``scan_en``                in     1      scan shift enable, 0 in functional mode
``scan_in``                in     20     scan chain inputs
``scan_out``               out    20     scan chain outputs
=========================  =====  =====  ==========================================

The straps are static. They are loaded into the port credit counters in the
cycle in which the core reset ends, and a change while the core runs has no
effect until the next core reset.

Notification port
~~~~~~~~~~~~~~~~~

``ntf_valid``/``ntf_ready`` is an ordinary valid/ready handshake. A word is
transferred in every cycle in which both are high. ``ntf_ready`` comes from a
flop and does not depend on ``ntf_valid`` in the same cycle. The sender keeps
``ntf_valid`` and ``ntf_data`` stable while ``ntf_ready`` is low. ``ntf_ready``
is low while any part of the core is in reset (see Resets).

Back-pressure reaches ``ntf_ready`` from the port credits through the spill
queues and the slices. Words are processed in the order received, so one slice
that has no room stops the stream for all of them.

Credit ports
~~~~~~~~~~~~

``rtx_valid`` and ``wnd_valid`` are high for exactly one cycle per word. A
port sends a word only while its credit counter is above zero, and each word
takes one credit. Each cycle in which ``rtx_credit`` or ``wnd_credit`` is
high returns one credit, so a line held high for n cycles returns n. A credit
may return in the same cycle that a word leaves. The counters are eight bits wide and start from the straps, so a
receiver grants at most 255 words. A strap of zero keeps that port silent
until credit pulses arrive, and each lets one word leave.

Integration rules: the receivers of ``rtx_*`` and ``wnd_*`` must be reset with
``rst_core_n`` and drop the words they hold, together with a word taken at
edge 1 after a pin low at a single edge (see Edges after a core reset), and
each must return credits within 3 ms of taking a word. The core reloads its counters from
the straps at the end of a core reset, so a receiver that kept its words could
be sent more than it has room for.

Notification word
-----------------

``ntf_data[127:124]`` holds the kind. The other fields depend on it.

=====  ===================  ===================================================
Kind   Name                 Fields used
=====  ===================  ===================================================
1      trim notification    ``flow``, ``seq``
2      global write         ``addr``, ``value``
3      global read          ``tag``, ``addr``
4      flow write           ``flow``, ``seq``, ``window``
5      flow read            ``tag``, ``flow``, ``select``
6      counter read         ``tag``, ``flow`` (only ``flow[1:0]``, the slice)
other  unknown              none; the word is dropped and counted
=====  ===================  ===================================================

==========  =============  ====================================================
Field       Bits           Meaning
==========  =============  ====================================================
``kind``    ``[127:124]``  as above
``tag``     ``[119:112]``  returned unchanged in the read response
``flow``    ``[105:96]``   flow index 0 to 1023
``seq``     ``[87:64]``    sequence of the trimmed packet, or the anchor of a
                           flow write
``window``  ``[63:48]``    window in packets, flow write
``select``  ``[40]``       field group of a flow read
``addr``    ``[39:32]``    global register address
``value``   ``[31:0]``     global write data
==========  =============  ====================================================

A flow lives in slice ``flow[1:0]`` at local index ``flow[9:2]``, so
consecutive flow indices spread over the four slices.

Output words
------------

Every output word carries its type in ``[63:60]``.

Retransmit request (``rtx_data``, type 2):

==========  ===========  ===================================
Field       Bits         Meaning
==========  ===========  ===================================
type        ``[63:60]``  2
flow        ``[41:32]``  flow index
seq         ``[23:0]``   sequence to retransmit
==========  ===========  ===================================

Window update (``wnd_data``, type 1), sent once for each cut:

==========  ===========  ====================================================
Field       Bits         Meaning
==========  ===========  ====================================================
type        ``[63:60]``  1
flow        ``[57:48]``  flow index
window      ``[47:32]``  the window after the cut, in packets
seq         ``[23:0]``   sequence of the notification that caused the cut
==========  ===========  ====================================================

Read responses (``wnd_data``) carry the request's tag in ``[59:52]`` and data
in ``[51:0]``:

=====  ===============  =======================================================
Type   Answer to        Data
=====  ===============  =======================================================
3      global read      ``[31:0]`` register value, zero for an unmapped address
4      flow read, 0     ``[51:36]`` window, ``[35:12]`` last-cut sequence,
                        ``[11:2]`` pending count, ``[1]`` anchored, ``[0]`` owed
4      flow read, 1     ``[51:28]`` base sequence, ``[27:8]`` cut time,
                        ``[0]`` window set
5      counter read     ``[47:24]`` stale count, ``[23:0]`` dropped count
=====  ===============  =======================================================

For an unanchored flow a flow read returns zero in every field but the window
and the window-set flag. The window field then holds the window that the
flow's next fresh entry would take (see Anchoring).

Global registers
----------------

=======  ==================  =====  =======  ====================================
Address  Name                Width  Reset    Meaning
=======  ==================  =====  =======  ====================================
0x00     ``init_window``     16     256      window of a fresh entry, packets
0x01     ``min_window``      16     8        a cut never goes below this
0x02     ``md_shift``        3      1        a cut takes off ``window >> md_shift``
0x03     ``sweep_bit``       5      19       sweeps come every 2^(``sweep_bit`` + 2)
                                             core cycles; a value above 19 reads
                                             and acts as 19
0x04     ``unknown_count``   16     0        words of unknown kind, read only,
                                             wraps
0x05     ``time_now``        20     --       the accepted time-base count, read
                                             only
=======  ==================  =====  =======  ====================================

A write to a read-only or unmapped address is ignored. Only the bits of each
register's width are stored, and the rest read as zero.

A global write takes effect only after every operation taken before it has
finished in its slice. The stream stops behind the write until then, so every
later word sees the new value. A global read returns its answer at the top and
is not ordered against the slices' window updates; the order between it and
other words on ``wnd_*`` is free.

Flow state
----------

Each flow has, in its slice:

================  =====  ======================================================
State             Bits   Meaning
================  =====  ======================================================
bitmap            512    bit ``seq mod TRACK_WINDOW`` is set while a request for
                         ``seq`` is owed (``TRACK_WINDOW`` bits are used)
base              24     oldest sequence the bitmap tracks
pending count     10     number of set bits, 0 to ``TRACK_WINDOW``
window            16     packets
last-cut          24     a notification before it causes no cut
cut time          20     ``time_now`` at the last cut
anchored          1      the state above is valid
seen              1      activity since the last sweep
owed              1      the bitmap holds a bit that no request has taken
window set        1      the stored window is valid, kept across re-anchoring
================  =====  ======================================================

``TRACK_WINDOW`` is 512 (allowed values 256 and 512). The tracked sequences are
``base`` to ``base + TRACK_WINDOW - 1``.

Serial order
~~~~~~~~~~~~

For sequences ``a`` and ``b``, ``a`` precedes ``b`` when ``(b - a) mod 2^24`` is
between 1 and 2^23 - 1. For a notification of sequence ``s`` the offset is
``d = (s - base) mod 2^24``:

* ``d < TRACK_WINDOW``: inside the window;
* ``TRACK_WINDOW <= d <= 2^23``: past the window;
* ``d > 2^23``: before the base (stale).

Trim notification
~~~~~~~~~~~~~~~~~

A notification of sequence ``s`` on an anchored flow is handled in this order:

1. Stale: when ``s`` is before the base, the slice's stale count goes up by
   one and steps 2 to 4 are skipped.
2. Base advance: when ``s`` is past the window, the base becomes
   ``s - TRACK_WINDOW + 1``. Owed bits that leave the window are cleared, the
   dropped count goes up by their number, and the pending count falls by it.
3. Mark: bit ``s mod TRACK_WINDOW`` is set and the pending count rises by one.
   A bit that is already set is a repeat of an owed sequence and changes
   nothing here, though the repeat still takes part in step 4 and counts as
   activity. A sequence whose request has already left is marked again and is
   requested again.
4. Cut: when ``s`` does not precede the last-cut sequence, the window becomes
   ``max(min_window, window - (window >> md_shift))``, the last-cut sequence
   becomes ``s`` plus the window before the cut, the cut time becomes
   ``time_now``, and one window update carries the new window.
5. Extraction: up to four owed sequences are taken, oldest (nearest the base)
   first, as far as the request slots reserved for the operation allow. Their
   bits are cleared, the pending count falls by their number, and one request
   leaves for each. The flow's owed flag is then set when bits remain.

Step 5 also runs for a stale notification.

Anchoring and ageing
~~~~~~~~~~~~~~~~~~~~

After a core reset every flow is unanchored and no window is set. The first
trim notification of an unanchored flow writes a fresh entry and is then
handled as above, so it is marked, requested and cuts:

* bitmap empty, pending count 0;
* base ``s - TRACK_WINDOW + 1``, last-cut ``s``;
* window: the stored window when the window-set flag is on, else
  ``init_window``;
* anchored, window set.

A flow goes back to unanchored when it has been quiet across two sweeps.
Sweeps come every 2^(``sweep_bit`` + 2) core cycles. They are counted from
the last core reset and take effect at each edge ``e`` for which ``e - 6`` is
a positive multiple of the interval, with edges numbered as in Edges after a
core reset. At each sweep every anchored flow with neither seen nor
owed set is unanchored, and then every seen flag is cleared. Quiet means no
activity, and only two things are activity: a trim notification that is not
stale, and a flow write. Flow reads, counter reads and stale notifications
are not. The stored window survives re-anchoring: a flow cut to a small
window and then quiet starts again from that window, not from
``init_window``.

A quiet flow that owes nothing is therefore unanchored more than
2^(``sweep_bit`` + 2) and at most 2^(``sweep_bit`` + 3) core cycles after its
last activity, to within the pipeline's depth. At the default bit 19, with
the core clock at 1.05 GHz, that is 1.997 to 3.995 ms. Even at the full line
rate in minimum frames (about 1.19 billion packets a second at 800 Gb/s) a
flow moves at most 4.76 million sequences in that time, below
2^23 - ``TRACK_WINDOW``, so serial order stays sound. The time base plays no
part in ageing, so ``rst_ts_n``, single, repeated or held low, has no effect
on the sweeps or on any flow flag.

``sweep_bit`` must keep the longest quiet time, 2^(``sweep_bit`` + 3) cycles,
under 7 ms, so with a core clock below 595 MHz it must be lowered. The
interval must also be longer than the longest round trip of the network,
since a flow unanchored within a round trip is cut again by its next trim.
At 1.05 GHz the interval is 125 us at bit 15 and 0.5 ms at bit 17.

A flow that owes requests stays anchored however long it is quiet. A trim
that waits behind a blocked port, or owed bits that wait behind a blocked
request port, therefore keep old sequences alive. Serial order stays sound
only while every trim is handled within 2^23 - 2 x ``TRACK_WINDOW``
sequences of its flow's newest one, which at the full line rate is about
7 ms. That is why the receivers must return credits within 3 ms.

A write of ``sweep_bit`` is not itself a sweep. The count from the core reset
goes on, and the next sweep comes at the first edge that fits the new
interval, so within one new interval of the write. Two sweeps are never less
than four cycles apart. After a raise of ``sweep_bit`` a flow can be
unanchored one old interval after its last activity, and the new bounds hold
from the first sweep under the new value.

Flow write and read
~~~~~~~~~~~~~~~~~~~

A flow write anchors the flow as a fresh entry with sequence ``s`` and the
given window: the bitmap is cleared (its owed bits count as dropped), base
``s - TRACK_WINDOW + 1``, last-cut ``s``, cut time ``time_now``, window set.
It is activity and sends nothing, and it does not recall requests that have
already left.

A flow read sends one type-4 response with the state after every earlier word
of that flow. It changes nothing and is not activity.

A counter read sends one type-5 response with the slice's stale and dropped
counts, each 24 bits and wrapping. Like a flow read it is ordered with the
slice's other operations, so the counts include exactly the words of that
slice taken before it. Both are cleared by a core reset only.

Drains
~~~~~~

Back-pressure on the request port never stops notifications, so cuts never
wait for it. Owed sequences wait in the bitmap instead, and drain operations
empty them. A drain takes the first owed flow at or above the one after the
last flow drained, in ascending local index, wrapping to the lowest, and runs
step 5 on it. A slice issues a drain in an issue slot with no other operation
ready. It also issues one in place of a ready operation once eight
operations have issued with a request slot free while some flow was owed.
An operation that issues with no request slot free is not counted and does
not start the count again. The count starts again at a drain and whenever
no flow is owed, so an owed flow's request leaves within nine issues made
with a slot free. A drain whose pick is interlocked waits, and its pick
is not passed over. When a drain is due but cannot issue, the ready
operation issues and the drain stays due.

Where requests meet
-------------------

================================================  ============================================
Case                                              Outcome
================================================  ============================================
Two notifications of one flow, back to back or    Handled strictly in arrival order; the second
three cycles apart                                sees every change made by the first.
A drain and a notification on one flow            Either may go first. Every owed sequence is
                                                  requested exactly once, and the request order
                                                  within one extraction is oldest first.
A flow write or read against a notification       Arrival order on ``ntf_*``.
A global write against queued traffic             Every earlier word finishes with the old value
                                                  and every later one sees the new value.
A global read against window updates              Order free.
A sweep against operations of its flow still in  Order free within the pipeline's depth. A
the pipeline                                      flow that an operation in flight leaves
                                                  quiet and owing nothing may be unanchored at
                                                  that sweep or at the next one.
Two slices at one merge in one cycle              Order free between slices (round robin); the
                                                  words of one slice, and so of one flow, keep
                                                  their order.
Requests of one flow                              Leave in extraction order.
Window updates of one flow                        Leave in arrival order of their notifications.
Read responses from one slice                     Leave in arrival order of the reads, among that
                                                  slice's window updates.
================================================  ============================================

Throughput and latency
----------------------

With credits returned promptly:

* notifications spread over the slices are accepted at one a cycle;
* notifications of a single flow are accepted at one every three cycles;
* an uncontended notification's first retransmit request leaves at most 18
  cycles after the cycle in which it is taken (16 in this design).

Resets
------

Each reset pin is synchronized in its own domain by two flops and acts
synchronously inside. A reset takes effect two to three cycles after its pin
falls.

A pin that is low at a single rising edge of its clock is a full reset. The
internal reset then lasts at least four cycles and has every effect listed
below. A shorter pulse may be missed or taken as a full reset, because the
synchronizer resolves it to one value, but it never resets part of the
logic.

At power-up every flop starts at an unknown value, so the ports are unknown
until both reset pins have been low for three edges of their clocks. The
clocks must run while the reset pins are low.

Edges after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The cycles below are counted in rising edges of ``clk_core``, where edge 1 is
the first edge at which ``rst_core_n`` is sampled high. A pin that rises
within the setup and hold window of an edge may be taken at that edge or at
the next one. The count is the same after a pulse low at a single edge, and
it does not depend on ``rst_ts_n``. After such a pulse each port can still
move one word at edge 1. A word taken on ``ntf_*`` there is lost in the
reset, and the receivers drop a word sent there. The ports are low from
edge 2.

==========================================  =====================================
Event                                       Edge
==========================================  =====================================
``rtx_credit`` and ``wnd_credit`` counted   7 and later; a pulse at an earlier
                                            edge is lost, because the counters
                                            still load the straps
``ntf_ready`` first high                    rises just after edge 8, so the first
                                            word is taken at edge 9
``rtx_valid`` and ``wnd_valid``             low through edge 8, and free from
                                            then on
==========================================  =====================================

Every queue is empty when the ports open, so the first output word answers a
word taken at edge 9 or later. In this design a global read taken at edge 9
is answered on ``wnd_*`` at edge 15, and a trim taken at edge 9 sends its first
request at edge 25 (the 16 cycles of the latency above).

Core reset alone (``rst_core_n``):

* ``ntf_ready``, ``rtx_valid`` and ``wnd_valid`` go low one cycle before any
  logic behind them enters reset, and stay low until the top and every slice
  have left reset, so no port moves a word while the logic behind it is in
  reset. The first cycle with the ports open accepts a word.
* Every queue is emptied and words in flight are lost. Every flow is
  unanchored and its window set flag cleared. The global registers and the
  counters return to their reset values. The port credit counters are loaded
  from the straps.
* The time base keeps running.

Time-base reset alone (``rst_ts_n``):

* The count restarts at zero, and every bit moves on one ``clk_ts`` edge, so
  the core accepts a clean jump to zero. Cut times stamped afterwards count
  from zero.
* The core keeps working, and ageing, which counts core cycles, goes on
  unchanged (see Anchoring and ageing). No port closes, so ``ntf_ready`` stays high
  through the reset unless back-pressure lowers it, and credits and
  output words move as before.

Time base
---------

``clk_ts`` drives a 20-bit counter, which crosses to ``clk_core`` only as a Gray
code through two-flop synchronizers. The core accepts a value after it has been
stable for two core cycles. ``time_now`` counts in 3.2 ns steps and wraps after
3.36 ms.

Slice ports
-----------

The slice ``cre_slice`` is placed four times (``u_slice0`` to ``u_slice3``). Every
input is captured in a flop inside the slice and every output leaves from one.

========================  =====  =====  =============================================
Port                      Dir    Width  Meaning
========================  =====  =====  =============================================
``clk_core``              in     1      core clock
``rst_core``              in     1      synchronous reset, asserted high
``op_valid``              in     1      one operation this cycle
``op_data``               in     64     operation word
``op_credit``             out    1      one pulse returns one operation credit
``req_valid``             out    1      one request word this cycle
``req_data``              out    64     request word, as ``rtx_data``
``req_credit``            in     1      one pulse returns one request credit
``upd_valid``             out    1      one update or response word this cycle
``upd_data``              out    64     word as on ``wnd_data``
``upd_credit``            in     1      one pulse returns one update credit
``now_time``              in     20     accepted time-base count
``cfg_slice_id``          in     2      slice number, ``flow[1:0]`` of its flows
``cfg_init_window``       in     16     global register
``cfg_min_window``        in     16     global register
``cfg_md_shift``          in     3      global register
``cfg_sweep_bit``         in     5      global register, already limited to 19
``scan_en``               in     1      scan shift enable
``scan_in``               in     4      scan chain inputs
``scan_out``              out    4      scan chain outputs
========================  =====  =====  =============================================

The slice grants 64 operation credits, one for each entry of its queue, and
returns one when an operation issues. It starts with 8 request credits and 8
update credits, one for each entry of the top's strip FIFOs that take its
words.

Operation word (``op_data``):

==========  ===========  ======================================================
Field       Bits         Meaning
==========  ===========  ======================================================
op          ``[63:62]``  0 trim, 1 flow write, 2 flow read, 3 counter read
select      ``[61]``     field group of a flow read
tag         ``[60:53]``  read tag
flow        ``[52:45]``  local flow index, ``flow[9:2]``
window      ``[39:24]``  flow write
seq         ``[23:0]``   trim and flow write
==========  ===========  ======================================================

Memory enables
--------------

Each slice holds six flow memories (four for the bitmap, one for the
window and cut state, one for the base and pending count). Every one of them is
enabled in a cycle in which S0 issues an operation or a drain, which reads all
six at the operation's flow, and in a cycle in which S4 writes an entry back.
In every other cycle their enables are low, and the power figures assume so.
A counter read also reads a flow word, which it does not use. The notification
queue and the spill queues are enabled only for the reads and writes they
make.

Scan
----

Every flop is on a scan chain in ``shift`` mode. ``scan_en`` is 0 in functional
mode. The top's ``scan_in[4k+j]`` and ``scan_out[4k+j]`` are chain ``j`` of slice
``k``; chains 16 to 18 hold the top's ``clk_core`` flops and chain 19 its
``clk_ts`` flops. ASAP7's scan flop has only an inverted output, so a chain may
invert the pattern it shifts. The chain lengths and their inversion are given
in the plan once the chains are stitched.
