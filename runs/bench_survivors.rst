Mutant survivors after the whole sign-off
=========================================

The last sign-off on commit 7dc7ec0 left four survivors in the slice's draw
(18 and 25 of all, 91 and 94 of control) and one in the top's (23). We went
back to the specification for each, settled what it left open where an
integrator or the power figures depend on it, and ran the mutation check at
each level on the final testbench (``signoff run ... --only bench,mutants``).

Core reset stretch (top 23)
---------------------------

With ``delayed[1]`` of the core reset's stretch stuck at 0, the top's reset
ends a cycle earlier. The ports then open a cycle earlier and a credit pulse
at edge 6 after the release is counted. The specification left that cycle
free, and the integrator needs it, so it now gives the edges after a core
reset as measured on the RTL, with edge 1 the first edge that samples
``rst_core_n`` high:

=========================================  ============================
Event                                      Edge
=========================================  ============================
``rtx_credit`` and ``wnd_credit`` counted  7 and later
``ntf_ready`` first high                   after edge 8 (first word at 9)
``rtx_valid`` and ``wnd_valid``            low through edge 8
Global read taken at edge 9 answered       15
Trim taken at edge 9, first request        25
=========================================  ============================

Every run checks the first word's edge after each core reset it applies
(power-up, the eight reset phases, resets in traffic, one-edge pulses, and a
core reset released while the time base is held). The core_reset run checks that a
credit pulse at edge 6 is lost and one at edge 7 counted, and the ts_reset
run that a time-base reset alone leaves ``ntf_ready`` high in every cycle
while a word is offered each cycle. In the simulator the mutant fails every
run at the power-up reset, and in the top's mutation check the latency run
is the first to catch it. A copy of the top whose ports close during a
time-base reset fails the ts_reset run.

Stale counter bit 13 (slice 91)
-------------------------------

The limits run now sends 8,200 stale trims over eight flows of slice 0. A
stale trim still writes its entry back, and the write-back cycle takes an
issue slot, so the slice takes one every two cycles and the phase adds
16 us of simulated time (about 16,800 cycles). The run goes from 10 us to
26 us, and the mutant is caught by the limits run.

The cost was measured, not guessed. Profiles of a run (sampled, and
instructions counted with callgrind) put more than 95% of the time in the
slices' own sequential code of the Verilator model. The largest part is the
find network's per-bit arrays, at about 210,000 instructions for each slice
and cycle. The testbench, scoreboard and receivers take under 1%, and
nothing waits or polls in a costly way. The build flags are sign-off's own.
The model runs at 2 to 3 us of simulated time a second (about 2,100 to 3,300
cycles), so the stale phase costs about 5 to 6 s. The earlier estimate of
8 s came from a machine under load, at 1.6 us/s. The bench cannot make the
model cheaper without changing the RTL, so the phase stays at its minimum
length.

=================================================  ==========  ==========
Bench runs                                         limits      all runs
=================================================  ==========  ==========
0094128, ``make bench``, machine under load        6.2 s       41.1 s
This branch, sign-off's build, top's bench check   8.1 s       26.6 s
This branch, sign-off's build, slice's mutants     9.6 s       28.6 s
This branch, sign-off's build, top's mutants       10.7 s      36.7 s
=================================================  ==========  ==========

The first and last rows ran while another whole sign-off used the rest of
the machine (load 15 on 15 cores), the first at 1.5 to 1.8 us/s. The totals
are the sum of the runs' wall times as Verilator reports them. On a machine
with room the runs take 27 to 29 s, well inside the 40 s of the bench rule,
but a fully loaded machine takes them to 37 s. The top's bench check (second
row) ran before the global read check was added to the ts_reset run, which
adds a few cycles.

Idle memory enable (slice 94)
-----------------------------

With the enable stuck on, every flow memory reads in idle cycles. No port
shows it, because every read's data is used only in the cycle after an
issue, and every issue reads again. The specification now states when the
flow memories are enabled, which is what the power figures assume. The
design's bench may not look inside the design, and a netlist run would not
find the names, so ``make check-memory-enables`` binds a checker into every
slice's issue unit and runs the workload and drain runs in the simulator. It
passes on the RTL (no idle read in 3,052 and 5,782 read cycles) and fails on
the mutant, while the bench passes. The survivor stands in the draw, since
only the design's bench counts there.

Fresh base bit 0 (slice 25)
---------------------------

For a fresh entry of an even sequence the mutant takes a base one below
``s - TRACK_WINDOW + 1``, so the offset reads 512 and the S1 logic takes the
base-advance path. That path writes the same base, rotates by the same
amount and marks the same place, and the bits it clears lie in a fresh row,
which is empty, so nothing is dropped. Flow writes always take that path,
and a flow read of an unanchored flow masks the base. No input sequence
shows a difference at the ports, but the proof did not finish within
sign-off's minute.

Sweep guard's S1 write term (slice 18)
--------------------------------------

The S1 term of the sweep guard only matters for a drain, since trims and
flow writes in S1 anchor their flow anyway. A drain of a flow that owes
nothing reaches S1 only after an earlier operation on that flow emptied it
in the cycle before the drain issued. If a toggle comes in that cycle, the
design keeps the flow anchored and the mutant unanchors it. The first is
the outcome of the toggle ordered before the earlier operation, the second
of the toggle ordered after it. The specification now says that this order
is free, so no port can tell the two apart, and the survivor stands.

Results
-------

==============================  ======================  ======================
Mutation check                  Survivors on 7dc7ec0    This branch
==============================  ======================  ======================
Slice, all                      18, 25                  28 of 30 (18, 25)
Slice, control                  91, 94                  19 of 20 (94)
Top, all                        23                      30 of 30
Top, control                    none                    20 of 20
==============================  ======================  ======================

The bars are 26 of 30 and 14 of 20. Only the design's bench took part. Not
run here: gate-level runs, coverage and the other sign-off checks, which the
next whole run takes.

The whole runs on 86d9979 and 0dcd681, and the release run on 0120f7c
(release 1.0, runs/signoff_one_commit.rst), gave the same mutant figures
with the release bars: slice 28 of 30 (survivors 18 and 25, three more
proved equivalent) and 19 of 20 (survivor 94), top 30 of 30 and 20 of 20.

Release 1.1
-----------

The gated RTL moved the draw. The whole run before the release on the
gated RTL left slice survivors 1, 19, 24 and 27 of the whole draw and 94 of
the control draw, and the top survivor 107 of the control draw. Three
directed cases followed (tests/cases):

- ``slot_window_bits`` passes flow writes with window bits 13 and up
  through issue slot 2, and catches 24 (bit 37 of slot 2's word stuck at 0).
- ``update_fifo_full`` fills slice 0's update FIFO to its last entry with
  window credits withheld, and catches 94 (the gate enable of update FIFO
  entry 2 stuck at 0).
- ``gated_flag_group`` keeps a quiet flow anchored while another flow of its
  16-flow gate group anchors, in four bursts at different phases of the
  sweep. On a hand-made mutant that inverts the sweep term of every flag it
  fails at every seed we tried (1 to 8). Survivor 1 inverts that term for a
  single flag, which the case does not reach, and it still survives. We did
  not trace which flow its bit belongs to.

``owed_high_flow`` drains local flow 209 of slice 0 after the request path
has filled with credits withheld, for top survivor 107 (that flow's owed
flag inverted when written). It passes but does not catch 107 on our
hand-made version of the mutant either: the flow's request still left, and
the reason was not traced.

Survivors 19 and 27 are 1.0's 18 and 25 in the new draw (the S1 write term
of the sweep guard, and a bit of the fresh base in S1), with the reasons
above. The release run on 4e1ed47 (runs/signoff_one_commit.rst, sixth run) gave:

==============================  ========================================
Mutation check                  Release 1.1
==============================  ========================================
Slice, all                      27 of 30 (survivors 1, 19, 27; 2 proved
                                equivalent)
Slice, control                  20 of 20 (2 proved equivalent, 96 set
                                aside by rule)
Top, all                        30 of 30
Top, control                    19 of 20 (survivor 107)
==============================  ========================================
