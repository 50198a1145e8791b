Protocol and pipeline models
============================

Two small Murphi models check the parts of Forsterite-CRE where requests meet
on one flow: the flow protocol's messages, and the slice pipeline that reads a
flow's state in S0 and writes it back in S4. Both are checked with Rumur by
``make model``, which compiles each checker with ``-O2 -mcx16``, runs it on
two threads and fails on any error or on a run longer than five minutes. The
target runs outside CI. The sources are ``model/murphi/flow_protocol.m`` and
``model/murphi/slice_pipeline.m``.

Each model is cut to the smallest size at which requests collide, so every
constant below is far smaller than in the design. Where a number of the
design is scaled down, the model keeps its proportion to the other numbers
that matter for that check.

Flow protocol model
-------------------

The model holds one flow of a slice in full: its entry (bitmap, base, pending
count, window, last-cut sequence and the four flags), the slice's operation
queue, the request and update ports with their credits and receivers, the
flow's sender, the age sweep and the core reset. Other flows appear only as
words that take request or update credits. Each rule is one whole message,
so a trim runs steps 1 to 5 of Forsterite-CRE interface (Trim
notification) in one step, and
the pipeline's timing is left to the second model. A sweep can come between
any two rules, also between two operations of the queue, because the slice
counts core cycles for it whatever the traffic does. The time base has no
part in ageing, so the model leaves it out.

Every sequence is held relative to the newest one the sender has sent. A
packet sent moves all stored sequences down by one and rotates the bitmap to
match, which changes nothing the protocol can see but keeps the state space
small. Ghost fields follow the same quantities in unwrapped integers: how far
the base and the last-cut sequence are from the newest sequence, and which
sequences are owed by their distance back. Checking the serial-order rules
against these ghosts is what catches a flow that has drifted half the serial
space.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Model
     - Design
   * - ``TRACK_WINDOW``
     - 4
     - 512
   * - Serial space
     - 32
     - 2^24
   * - Notifications of the flow, other flows' words
     - 3, 1
     - unbounded
   * - Flow writes or reads, core resets
     - 1, 1
     - unbounded
   * - Queue, request credits, update credits
     - 2, 2, 1
     - 64, straps, straps
   * - Sequences sent per sweep
     - 2
     - up to 2.4 million at bit 19
   * - Oldest notification at issue
     - 7 sequences
     - see finding 4

A notification names one of the last five sequences sent, so it can land
inside the window, past it or before the base. The sender sends at most two
sequences per sweep, so that, as in the design, a quiet flow stays within
serial order across the two sweeps that age it.

The model checks these properties:

* The bitmap, read through the base and ``TRACK_WINDOW``, holds exactly the
  sequences that are owed in true order, and the pending count and owed flag
  follow it.
* Each trim is placed stale, inside or past the window as true order places
  it, and cuts exactly when true order says the round trip has ended, so a
  notification before the last-cut sequence never cuts.
* An extraction takes only owed sequences and leaves none older behind, so
  the requests of one extraction leave oldest first. The request path is
  first in, first out, so extractions keep their order.
* No credit returns beyond its grant, and no read response comes without a
  read.
* Liveness: from every state, once the inputs and the sweeps stop,
  the slice can reach a state with nothing owed and nothing in flight, given
  only that the receivers return their credits.

The model leaves out flow writes and reads beyond one, counter reads, global
writes and reads, the stale and dropped counts, the cut time, the merges and
spill queues (each is first in, first out), and more than one flow in full.
Round-robin drain order between flows is covered by the pipeline model.

Slice pipeline model
--------------------

The second model runs one rule per ``clk_core`` cycle with the stages S0 to
S4 of the plan, two flows and these tables: the row memory and the state
memory (single-ported, read in S0, written in S4), the anchored, seen and
owed flag vectors, the request FIFO with its reservations, the update FIFO
with its credits, the registered drain pick and its round-robin pointer, and
the bounded-wait count. The environment chooses in each cycle whether a
notification reaches the queue head, whether the top takes a request or an
update word, and whether the next cycle is the one before a sweep, which the
slice's age count knows a cycle ahead.

It has only the stalls and bypasses that the plan states: S0 issues nothing
in a cycle in which S4 writes, in the cycle before a sweep or in the sweep
cycle, an operation on a flow in S1 or S2 is held, and one exactly three
cycles behind takes S4's row and state through the forwarding mux. S1 is
therefore empty at every sweep. A sweep unanchors each anchored flow with
neither seen nor owed set, except one with an active trim in S2, which sets
seen after the sweep. A trim takes an update credit in S0 and returns it in
S2 when it does not cut. An operation reserves ``min(EXTRACT, free)``
request slots in S0 and returns the unused ones in S4.
A drain issues on the registered pick when no operation is ready, or in place
of one when the count has reached its limit, and needs a free request slot.

The row and state are cut down to what the pipeline passes along: a
two-bit row with its pending count, and a last-cut sequence in a serial space
of four, so that whether a trim cuts depends on what it read. A trim may be
marked stale, which makes it extract only and not count as activity.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Model
     - Design
   * - Flows
     - 2
     - 256 per slice
   * - ``TRACK_WINDOW``, serial space
     - 2, 4
     - 512, 2^24
   * - Request slots per operation, request FIFO
     - 1, 2
     - 4, 16
   * - Update FIFO
     - 1
     - 8
   * - Operations before a forced drain
     - 2
     - 8
   * - Notifications, sweeps
     - 4, 2
     - unbounded
   * - Cycles between sweeps
     - 3 or more
     - 4 or more

The model checks these properties:

* Every read sees the latest write of its flow. In S1 the row and state that
  an operation works on must equal the result of the youngest earlier
  operation of the same flow still in the pipeline, or the memory word when
  there is none, which is the flow's state in program order.
* No memory port is read and written in one cycle, and no forwarding select
  is set without a source.
* No request or update word is written into a full FIFO, so none is lost.
  Requests come only from set bits, which the read check keeps current, so
  none is duplicated.
* A sweep unanchors a flow only when no activity of it has issued since the
  previous sweep and no operation in flight will leave it owed, and an owed
  flow is always anchored.
* S1 is empty at every sweep. A flow that has been quiet across one whole
  sweep and owes nothing is unanchored at the next, whatever stale trims or
  drains of it are in flight. Its quiet time starts in the cycle in which its
  last active trim is in S2.
* A flow alone issues every third cycle: two trims of one flow with nothing
  else issuing, waiting or holding credits in between issue exactly three
  cycles apart.
* An owed flow is passed over by at most ``DRAIN_AFTER x FLOWS + 1``
  operations of other flows issued in slots where it could have drained. The
  one extra is the cycle in which the drain pick has not yet seen the flow.
* Liveness: from every state the pipeline can drain every owed flow and
  empty, given that notifications and sweeps stop and the top takes words.

The model leaves out flow writes, flow and counter reads, base advance,
window arithmetic, the stale and dropped counts, the operation queue beyond
its head, and the slice's output flops and strip FIFOs. Four notifications
do not reach the bounded-wait limit, so that check was also run with ten
notifications, without sweeps and stale trims (see Runs).

Decisions
---------

The models had to fix these points, which the specification should state.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Decision
     - Where
   * - The owed flag is written as "bits remain" after every extraction, and a
       flow write clears it with the row.
     - Forsterite-CRE interface, Trim notification and Flow write and read
   * - A repeat of an owed sequence marks nothing but still runs the cut
       compare and is activity.
     - Forsterite-CRE interface, Trim notification
   * - A flow write drops the owed bits but not requests already sent, which
       still reach the receiver.
     - Forsterite-CRE interface, Flow write and read
   * - A drain whose pick is held by the interlock waits, and the pick is not
       passed over.
     - Forsterite-CRE plan, Drains
   * - When the count is due but no drain can issue (pick held or no free
       request slot), the ready operation issues and the count stays due.
     - Forsterite-CRE plan, Drains
   * - The anchored flag is read in S0 and not forwarded. A forwarded
       operation whose flow was unanchored in between makes a fresh entry and
       ignores the forwarded row.
     - Forsterite-CRE plan, Pipeline
   * - Setting seen in S2 takes precedence over a sweep in the same cycle.
     - Forsterite-CRE plan, Flow flags and the age sweep
   * - S0 issues nothing in the cycle before a sweep or in the sweep cycle,
       and a sweep is held only by an active operation in S2, not by reads,
       drains or stale trims. The model assumes sweeps at least three cycles
       apart (finding 3).
     - Forsterite-CRE plan, Flow flags and the age sweep
   * - A notification must issue within about half the serial space of its
       flow's newest sequence (finding 4).
     - Forsterite-CRE interface, Anchoring and ageing

Findings
--------

Finding 1: an owed flow never ages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As specified, a sweep keeps a flow anchored while its owed flag is set. With
the request port blocked, a flow that still owes a request stays anchored for
as long as the port stays blocked, while its sender moves on. After about
2^23 sequences (7 ms at line rate in minimum frames) its next trim reads as
stale: no mark, no request and no cut.

The counterexample (the model with the owed condition put back into the
sweep, 2,313,704 states, 30 s):

#. A trim anchors the flow, cuts and takes one request credit. A word of
   another flow takes the second, and the receiver holds both.
#. Two sweeps pass, and the quiet flow, which owes nothing, is unanchored.
#. A second trim, six sequences old, anchors the flow again, marks its
   sequence and finds no request credit, so the flow is owed.
#. The flow sends on across four more sweeps. At each it is quiet but owed,
   so it stays anchored, and its base falls 17 sequences behind.
#. A trim of the newest sequence lies 17 past the base, beyond half the
   serial space of 32, and is counted as stale.

The model now unanchors a quiet flow at a sweep whatever its owed flag, and
drops and counts what it still owes. Bench test: hold ``rtx`` credits, trim a
flow at ``s``, let three sweeps pass with ``sweep_bit`` set low, then trim it
at ``s + 0x900000``. Expect a fresh entry (one request once credits return,
one window update) and the dropped count up by one.

Finding 2: the bounded-wait count restarts too easily
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first specified, the slice counted operations issued "in a row" while a
flow was owed and request slots were free, so an operation issued while no
slot was free restarted the count. When the top takes request words slowly, free slots come
and go, and other flows' trims can take every free slot while the count never
reaches eight. The owed flow then waits for as long as the stream lasts,
although slots keep freeing up.

The counterexample (the model with the restart put back, an open stream of
notifications and no sweeps, 10,032,483 states, 95 s):

#. A trim of each flow takes a request slot, and the top holds both words,
   so the two-entry FIFO is full. A second trim of flow 0 finds no slot, and
   flow 0 is owed.
#. The top takes a word and a trim of flow 1 takes the freed slot. This
   repeats once, and the count reaches two, so a drain is due.
#. Before the next free slot, a trim of flow 0 issues with no slot free and
   restarts the count.
#. Steps 2 and 3 repeat. Flow 0 is passed over twelve times, against a limit
   of five.

The model counts only operations issued while a slot is free, and restarts
the count only at a drain or when no flow is owed. With ten notifications it
then stays within the limit. The specification and the slice's issue control
now follow that rule. Bench test: make one flow owed with ``rtx``
credits held, then return one credit for every second issue while trims of
two other flows and of the owed flow itself keep the slice issuing. Expect
the owed request within nine issues made while a slot was free.

Finding 3: the sweep guard needs spacing and an empty S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only an active operation in S2 holds a sweep, so a flow that is only polled,
drained or sent stale trims still ages. Holding the sweep for every operation
in flight would keep such a flow anchored. The narrow guard is safe because
an active operation sets seen in S2 and writes the owed flag in S4 before the
next sweep can come. With sweeps in consecutive cycles the model finds a trim
that marks a bit without a free slot, has its seen flag cleared by a sweep
while in S3, and loses its owed bit at a second sweep while in S4 (355,961
states, 2 s). The model keeps sweeps at least three cycles apart and also
passes with two (3,013,085 states). The slice's age count puts them at least
four apart.

The guard also needs S1 to be empty at a sweep, which is why S0 issues
nothing in the cycle before one. A trim in S1 has read the anchored flag but
not yet reached S2. If a write in S1 held the sweep, a stale trim there would
keep a quiet flow anchored, and stale trims at every sweep would keep it
anchored for as long as they come. If it did not, the trim's anchoring in S1,
which wins over a sweep in the same cycle, would do the same. A trim in S1
that is not stale does no harm either way, because its anchoring wins and it
sets seen a cycle later. We let S0 issue in the cycle before a sweep in two
copies of the model, one with each guard, and allowed that harmless case in
the second. Both fail the quiet-flow check after 9,343 states: a trim
anchors the flow, the first sweep clears its seen flag, and a stale trim
issued in the cycle before the second sweep keeps the flow anchored past it.
With the quiet-flow check left out, the second copy finds nothing else
(3,390,717 states).

Finding 4: a notification held back too long
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Serial order is sound only while a notification is compared with a base that
is less than half the serial space behind it. A notification that waits in
the queue behind a blocked window port (about 7 ms at line rate in minimum
frames) can anchor a flow that has aged out at an old sequence, after which
the flow's current trims read as stale until it ages out again, up to 4.00 ms
later at the default ``sweep_bit`` and a 1.05 GHz core clock. The model
allows a notification to wait at most seven sequences of its flow. The
interface should state this as a limit on how long the window receiver may
hold its credits.

Runs
----

The first two rows are ``make model`` on this machine, on two threads. The
third is the bounded-wait run described under the pipeline model. Other jobs
shared the machine, and the pipeline model's run took between 67 and 118 s
from one ``make model`` to the next, so the times are only a guide.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``flow_protocol``
     - 1,656,230
     - 5,944,075
     - 23 s
     - pass
   * - ``slice_pipeline``
     - 2,955,113
     - 8,458,617
     - 67 s
     - pass
   * - ``slice_pipeline``, ten notifications, no sweeps or stale trims,
       liveness left out
     - 21,771,101
     - 52,567,257
     - 129 s
     - pass

Each check was seen to fail on a copy with a rule broken. The copies are not
kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule broken
     - Failure
   * - Protocol: last-cut set to the notification, without the window
     - second cut inside one round trip
   * - Protocol: extraction newest first
     - extraction skips an older owed sequence
   * - Protocol: no drains
     - liveness violated
   * - Pipeline: forwarding removed
     - read does not see the latest write of its flow
   * - Pipeline: interlock on S1 only
     - read does not see the latest write of its flow
   * - Pipeline: S0 issues in a write cycle
     - memory port read and written in one cycle
   * - Pipeline: interlock on S1 to S3
     - one flow alone does not issue every three cycles
   * - Pipeline: sweep not held by S2
     - a flow active since the last sweep is unanchored
   * - Pipeline: S0 issues in the cycle before a sweep
     - operation in S1 at a sweep
   * - Pipeline: S0 issues in the cycle before a sweep and a write in S1
       holds it, with the S1 check left out
     - a quiet flow that owes nothing outlasts its second sweep
   * - Pipeline: sweeps in consecutive cycles
     - a flow that will owe requests is unanchored
   * - Pipeline: update credit not returned in S2
     - liveness violated
   * - Pipeline: no drains
     - liveness violated
