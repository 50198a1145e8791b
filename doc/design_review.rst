Forsterite-CRE design review
============================

The plan was reviewed against the Forsterite-CRE partition hand-off sheet
before design work began. Each finding below was shown with a concrete case
worked through the plan, and the plan was then fixed. R1 to R17 come from the
first review. R18 to R23 come from a second review of the fixed plan, and their
fixes are in the specification. M1 to M4 are the cases that the protocol and pipeline models found.
G1 to G5 come from the review of the clock gating that release 1.1 adds
(the plan's "Clock gating" and "Gates in the layout"), and T1 to T4 from the
review of release 1.2's clock trunk layers (the plan's "Clock trunk
layers"), and A1 to A6 from the review of release 1.3's ageing, which counts
core cycles (the plan's "Flow flags and the age sweep" and "Ageing
interval"), in the tables at the end.

Runs named in the last column are testbench runs unless they are named as a
check, flow run or sign-off step.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With rtx credits withheld and the spill queue full, 50 flows are each
       trimmed once and marked but not extracted. When credits return and no
       trim follows, their 50 requests are never sent.
     - Serious
     - An owed flag per flow and drain operations that extract up to four.
       Trims keep issuing, so cuts do not wait on the request port.
     - rtx_backpressure
   * - R2
     - After a core reset the cleared entry has base 0, so a live flow's trim
       at 0xA00010 reads as stale. A flow quiet for 2^23 sequences gets
       neither a request nor a cut on its next trim.
     - Serious
     - Anchored and seen flags per flow and an age sweep on a selectable
       time-base bit. The first trim of an unanchored flow writes a fresh
       entry with base ``s - TRACK_WINDOW + 1`` and last-cut ``s``.
     - core_reset, ageing
   * - R3
     - Slices 0 and 1 offer a request in one cycle, the merge grants slice 1,
       and slice 0's next word overwrites the waiting one. A four-word
       extraction also overruns the slice's single output flop.
     - Serious
     - A flop FIFO per slice output bus in the strip and a FIFO after the
       slice's formatter. Credits count only FIFO space.
     - cases (directed collision stream), rtx_backpressure
   * - R4
     - With one update credit left, two cutting trims on flows 2 and 6 issue a
       cycle apart and both send a window update. A flow read without a credit
       overruns the strip or is never answered.
     - Serious
     - Each operation that can send an update word takes a credit at S0, and a
       trim returns it at S2 when it does not cut.
     - wnd_backpressure
   * - R5
     - An asynchronous core reset clears ``rtx_data`` before an edge and
       ``rtx_valid`` after it, so a valid corrupt word leaves. A time-base
       reset that reaches only some Gray bits on one edge gives a mixed value
       that outlasts the filter.
     - Serious
     - A two-flop synchronizer per reset pin, a timed synchronous reset inside,
       and the port valids and ready forced low a cycle ahead.
     - core_reset, ts_reset
   * - R6
     - With straps of 16 and a receiver holding 16 words, a core reset reloads
       16 credits, 16 more pulses arrive, and 32 words go to a 16-entry
       receiver.
     - Serious
     - Integration rule: the rtx and wnd receivers are reset with
       ``rst_core_n`` and drop their words.
     - core_reset (receiver models check outstanding words against the strap)
   * - R7
     - The locked limits hold one OCV derate for all corners, so a layout with
       30 ps of unaged slack at SS passes sign-off and misses the aged
       requirement.
     - Serious
     - The SDC sets 1.05 x 1.07 late on cells at the slow corner, and our check
       reads sign-off's constraint readback at SS and fails without it.
     - The aging derate check, seen to fail on an SDC without the derate
   * - R8
     - With one feed point per bump at 50 um, the top's drop came to 2.7% at
       1.6 W/mm2 against a 2.2% share, while a slice draws about 1.9 W/mm2.
     - Serious
     - Shares of 0.6% in a slice and 2.4% at the top, and each bump modelled as
       a 16 um pad with source points on the M9 straps under it.
     - The early top-level IR run
   * - R9
     - The duplicate rule held only while a request was owed, so a repeat of a
       sequence whose request had left was undefined.
     - Minor
     - Such a sequence is marked again and requested again.
     - single_flow, cases (a repeat three cycles behind, and one still owed)
   * - R10
     - A ``TRACK_WINDOW`` other than 256 or 512 aliases the bit index across
       the 2^24 wrap.
     - Minor
     - Restricted to 256 and 512 and checked at elaboration.
     - limits (sequences across the wrap)
   * - R11
     - The latency count assumed the queue bypass without stating it.
     - Minor
     - The bypass is stated, giving 16 cycles.
     - latency
   * - R12
     - A select copy driving 24 loads slews about 150 ps at SS.
     - Minor
     - Copies sized for 75 ps, about ten loads each or buffered.
     - Sign-off timing, flow runs
   * - R13
     - Sign-off judges the 45 ps clock transition only at TT.
     - Minor
     - The SDC sets it on the clock path. Sign-off reads it at TT on the
       registers' clock pins and holds the other corners' clock pins to the
       75 ps data limit, so our clock transition check holds every pin of
       every clock net of each level to 45 ps at SS, TT and FF. The tree
       step sizes and splits clock nets for it, and the step after global
       routing adds repeaters where a route's detour would break it.
     - Clock transition check (``make check-clock-slew``, in CI and
       ``make signoff``; runs/clock_slew.rst)
   * - R14
     - The SRAM read figure comes from a typical-only view.
     - Minor
     - Marked as an estimate. S0 and S1 keep about 70 ps in hand.
     - Sign-off timing, flow runs
   * - R15
     - An ``ICGx1`` drives only about seven flops within 45 ps.
     - Minor
     - Larger gates for wide groups, and each gated net goes to the tree
       builder.
     - Flow runs, sign-off timing
   * - R16
     - Slice utilization was read as including the macros.
     - Not adopted
     - Standard-cell utilization (cells and taps over the core less the
       macros) is the usual meaning for a block with macros and the denser
       reading. Counting macros would leave the cells at about 45% and the
       die about a quarter larger. The slice estimate now includes the memory
       inputs' hold buffers.
     - Flow runs (utilization script)
   * - R17
     - The lock's cell count was asked for at the estimate itself.
     - Not adopted
     - It stays at twice each level's estimate as a ceiling, because synthesis
       settings alone move the count by half. ``TRACK_WINDOW`` is set from the
       first synthesis count.
     - Flow runs (first synthesis)
   * - R18
     - A flow cut to a window of 8 and then quiet was re-anchored with
       ``init_window``, so its next cut raised the window from 8 to 128.
     - Serious
     - A window-set flag per flow. The stored window is kept across
       re-anchoring, and ``init_window`` is used only when no window was set
       since the core reset.
     - ageing
   * - R19
     - In a busy slice owed requests starved while the request port was idle,
       because drains needed an idle issue slot and reserved request slots
       came back late.
     - Serious
     - The bounded-wait rule: a drain goes in place of a ready operation after
       eight operations have issued while a flow was owed and request slots
       were free. A 16-entry request FIFO in the slice.
     - drain
   * - R20
     - Polling a flow with reads kept it anchored until its new losses looked
       stale.
     - Serious
     - Only trims that are not stale and flow writes count as activity. The
       ageing run then showed a second way in: the sweep spared any flow with
       an operation in flight, reads included. It now spares only a write in
       S1 or activity in S2.
     - ageing (a flow read every second cycle across four sweeps)
   * - R21
     - The 8-bit pending count refused marks inside the 512-sequence window.
     - Serious
     - A 10-bit pending count, with bits 9:8 in the cut-state word, and no
       refusal rule.
     - limits
   * - R22
     - A time-base reset just after a toggle of the sweep bit counted as a
       second toggle, unanchored flows early and allowed a second cut within
       one round trip.
     - Serious
     - Sweeps are counted in core cycles from the last core reset, so a
       time-base reset, single, repeated or held low, neither adds a sweep
       nor delays one.
     - ts_reset (resets 1 to 9 ticks after a sweep, twelve resets 45 counts
       apart, and the pin held low for 540 counts)
   * - R23
     - ``ntf_ready`` could rise one cycle before the input logic left reset.
     - Serious
     - The ports stay closed until the top and every slice have left reset.
       The core_reset run also showed them closing a cycle late on assertion;
       they are now gated straight by the synchronizer's last stage.
     - core_reset (eight reset phases, a word in the first open cycle);
       every run checks that the first word is taken at edge 9 after the
       release, as the specification now gives
   * - M1
     - Protocol model: with the request port blocked, an owed flow stays
       anchored while its sender moves on, and after about 2^23 sequences its
       next trim counts as stale, with no request and no cut.
     - Serious
     - Stated as a limit: the receivers must return credits within 3 ms, and
       serial order holds while every trim is handled within
       2^23 - 2 x ``TRACK_WINDOW`` sequences of its flow's newest.
     - Protocol model (counterexample); limits (an owed flow, requests
       blocked, trimmed 2^23 + 1023 past its first trim: counted stale, base
       and pending count kept)
   * - M2
     - Pipeline model: an operation issued with no free request slot restarts
       the bounded-wait count, so while slots come free one at a time an owed
       flow was passed over 12 times against a bound of 5.
     - Serious
     - Fixed. Operations issued with no free slot neither count nor restart
       the count, which restarts only at a drain or when no flow is owed.
     - Pipeline model (passes with the rule); drain run (slots freed one at a
       time while three flows keep the slice issuing)
   * - M3
     - Pipeline model: the narrower sweep guard (a write in S1 or activity in
       S2) loses an owed bit if two sweeps come in consecutive cycles.
     - Minor
     - None needed: the accepted time base steps at most once in 3.36 core
       cycles, so sweeps are at least three cycles apart. The plan says so.
     - Pipeline model
   * - M4
     - Protocol model: a trim held behind a blocked window port for about
       7 ms anchors its flow at an old sequence.
     - Minor
     - The same limit as M1, stated as an integration rule.
     - Protocol model

Clock gating
------------

The reviewer worked a stall with a gate closed, same-flow forwarding across
a gated stage, an update three cycles behind another, each reset alone with
the gates closed and the first cycle after it, scan shift and capture, the
flag enables against every way a flag changes, and the equivalence argument.
Those cases held except as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A bitmap S3 gate holds about 290 flops, so behind it stand a head
       buffer and about 13 leaf buffers. Read literally, "from the root to
       the last buffer above the leaves" makes the nets from the tap to the
       gate and from the gate to the leaf buffers trunk, and they are not on
       M5-M6.
     - Serious
     - Open in 1.1, where the trunk ended at the tap buffers as in release
       1.0 and the tap trees, gates and subtrees were routed in the clock
       range. Closed in 1.2: every net from the root to the input of the
       last buffer or gate above the registers is trunk and runs on the
       trunk layers (plan, Clock trunk layers).
     - Trunk layer report (make check-trunk), which classifies every clock
       net. It fails on the 1.1 layout and passes on 1.2's
       (runs/clock_trunk_layers.rst)
   * - G2
     - A gate and its subtree take 60 to 90 ps. Registers behind different
       gates, and the slice's output words against the strip's gated FIFO
       entries, get that much more unshared clock path, which the derates
       price at about 17 ps for 100 ps, against +5.7 ps of flat setup slack
       at release 1.0.
     - Serious
     - ``req_data`` and ``upd_data`` stay ungated (0.1 mW). The bitmap stage
       paths and the boundary paths are read at placement and in sign-off at
       SS with the aging derate.
     - Layout runs and sign-off timing of both levels, flat timing
       (runs/clock_gating.rst)
   * - G3
     - If ``s4_store`` were in the S4 group, an operation leaving S4 with S3
       empty would leave it set. The next cycle would write its row again
       and give the S0 address mux to S4, so an operation on another flow
       would read the wrong entry.
     - Serious
     - The qualifying bits stay ungated with their reset, and the plan names
       them.
     - Every testbench run on the RTL and both netlists. The equivalence
       with release 1.0 (make equivalence-release) was proved at the top and
       gave no answer in the slice (runs/clock_gating.rst)
   * - G4
     - Masking each memory's address with its enable, as the first plan put
       it, would add a gate level and 48 loads on the S0 path.
     - Minor
     - The masking is done in the proof alone, and for the write data alone.
       The address logic is unchanged and its pins are compared in every
       cycle.
     - The proof copies of the SRAM wrappers (tests/release_equivalence),
       read by make equivalence-release
   * - G5
     - The slice's gated groups add up to 5,801 flops, not the 5,300 the plan
       gave, and the top's estimate left out the gates' own power.
     - Minor
     - Fixed in the plan (5,673 flops once the output words stay ungated,
       and the gates' power included).
     - Power check of both levels in the 1.1 sign-off run

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A tap net that drives both gates and ungated flops, or a net that the
       tree builder gives a dummy load, counts as trunk, so every flop on it
       would need a via stack to the trunk layers, and the router's clock
       range alone would not put such a net there.
     - Serious
     - The rule stays as the plan defines it, and a mixed net is trunk. The
       1.2 layouts have none: the report counts trunk nets that also drive
       register or memory clock pins (0 at both levels), and the tree
       builder added no load without an output. Each trunk net gets its own
       routing range before global routing, which the report reads back.
     - Trunk layer report on the 1.2 layouts (runs/clock_trunk_layers.rst)
   * - T2
     - The stub test looks at one wire at a time. Gates that abut, 0.566 um
       between their CLK pins, can be chained on M2 with every piece within
       0.29 um of some pin, so 15 um of trunk on M2 would pass.
     - Serious
     - The report joins the wires and vias below the trunk layers into
       connected pieces and fails every piece that touches two pins. On the
       first 1.2 layout it found 9 such joins in the slice and 34 at the
       top, all between cells within about 1.5 um of each other. The flow
       now moves clock cells apart once the tree stands, takes the trunk
       nets' guides below the trunk layers away before detailed routing,
       and routes again on the routed level any trunk net still off its
       layers (plan, Clock trunk layers).
     - Trunk layer report on the 1.2 layouts (runs/clock_trunk_layers.rst)
   * - T3
     - The plan put the stubs on M2 to M4, but at the top every via stack
       also leaves an M5 patch, and it gave the via stack's resistance for
       the slice alone.
     - Minor
     - The plan now puts stubs on every layer below the lowest trunk layer,
       as the report counts them, and gives the stack resistance of each
       level (63 ohm in a slice, 75 to 83 ohm at the top, 41 ohm from a
       slice's pin).
     - Trunk layer report at the top
   * - T4
     - The strap shares left out the 0.072 um spacing beside a wide wire:
       M5 loses about 21% of its tracks, not 13%, and M6 17 to 19%, not
       14%.
     - Minor
     - Fixed in the plan. The trunk still takes about 2.4% of the free M5
       track in a slice at most.
     - Global route congestion by layer (runs/clock_trunk_layers.rst)

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The sweep spared a flow with any write in S1, and a stale trim is one.
       Stale trims of a quiet flow that sit in S1 at two sweeps in a row keep
       it anchored for two more intervals, 7.99 ms at the default bit, by
       which a sender at the full rate has moved 9.51 million sequences, so
       its new trims read as stale.
     - Serious
     - S0 issues nothing in the cycle before a sweep either, so S1 is empty
       at every sweep, and only activity in S2 holds it. Stale trims,
       drains and reads never hold a sweep. The bench's case then showed the
       next trim, three cycles behind a stale one in S2 at the sweep, taking
       the forwarded row instead of a fresh entry, so forwarding now needs
       the flow anchored.
     - ageing (stale trims of three flows around two sweeps in a row, at
       every phase of the pipeline); the pipeline model's check that a quiet
       flow owing nothing is unanchored at its second sweep
   * - A2
     - The plan defined the sweep twice, once as a carry into bit
       ``sweep_bit + 2``, which a 21-bit count lacks at bit 19, and read as a
       toggle that gives two sweeps in consecutive cycles across a write.
       Values above 19 were left open.
     - Minor
     - One definition: the low ``sweep_bit + 2`` bits of the count all ones.
       Every sweep then falls on a count of 3 modulo 4, four cycles apart at
       least, and the register holds the value to 19.
     - ageing (``sweep_bit`` from 5 to 4 and back at three phases of the
       count); config (a write above 19 reads 19). The four-cycle spacing
       itself has no test at the ports.
   * - A3
     - The bounds were given as more than 2.00 ms and 4.77 million
       sequences, where the shortest quiet time is 2^21 + 1 cycles
       (1.997 ms) and the count is 4.76 million.
     - Minor
     - The bounds are given in cycles, 2^(``sweep_bit`` + 2) to
       2^(``sweep_bit`` + 3), with 1.997 to 3.995 ms at the default.
     - ageing (quiet times judged in cycles)
   * - A4
     - After a raise of ``sweep_bit`` from 17 to 19 a flow can be
       unanchored 0.50 ms after its activity, under the 2.00 ms of the new
       value.
     - Minor
     - Stated: across a write the old interval can apply once, and the new
       bounds hold from the first sweep under the new value.
     - Interface text, Anchoring and ageing
   * - A5
     - No lower limit for ``sweep_bit``. At bit 10 the interval is 3.9 us, so
       a flow quiet for 8 us within a 20 us round trip is cut twice.
     - Minor
     - Stated: the interval must be longer than the longest round trip
       (125 us at bit 15), and the longest quiet time under 7 ms.
     - Interface text, Anchoring and ageing
   * - A6
     - The plan's sentence on the time base read as if a time-base reset
       restarted the age count.
     - Minor
     - Reworded: ``rst_ts_n`` has no effect on the age count, the sweeps or
       any flow flag. The 20-bit cut time now wraps within the longest quiet
       time, which is harmless because it is only reported.
     - ts_reset (twelve resets 45 counts apart, and the pin held low for 540
       counts)
