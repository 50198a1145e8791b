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

Release 1.2
-----------

Both survivors that release 1.1 left to the bench, top 107 and slice 1, now
fail a directed case. The RTL and the draw are those of release 1.1.

Owed flag of flow 209 (top 107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two things kept ``owed_high_flow`` from catching 107, and we found them one
after the other. We first ran the case in the simulator on a copy of the
issue unit whose write of flag 209 was inverted, and traced the flags and the
request space in the waves. Slice 0 takes the case's trims one every two
cycles, because each trim's write-back takes an issue slot, so about 45
trims still sat in its queue when the bench had offered the last word. The
case's 100-cycle wait ran out before they issued. The credits came back, and
the trims of flows 344 (local flow 209) and 348 issued with a request slot
free each, so each took its sequence at once. Flow 344 was never owed, and a
flag set by mistake only brings drains that find nothing (238 of them in that
run), which send no word. The case now holds the credits for 300 cycles after
the last word, longer than a full queue of 64 takes to issue even at one
every three cycles. The trim of flow 344 then issues with no slot free and
leaves one sequence owed.

That copy failed the case, but 107 still survived the top's check on
5e7903a, because the draw's mutant is a different fault. The sign-off run's
mutated netlist shows it: the mutant inverts the flag's held value, and the
flag's flop sits behind the owed gate of group 13 (local flows 208 to 223),
so every write-back of another flow of that group flips flag 209. A second
copy that does the same reproduces the survival in the waves. The trim of
flow 348 (local flow 210) flipped the flag to 0 right after flow 344's trim
set it. Once credits returned, the drain of flow 348 flipped it back to 1,
and the next drain took flow 344's sequence.

Flow 348 is now trimmed first, while slots are free, and flow 34c (local flow
211) is written after flow 344's trim. That write is the group's only
write-back between the trim and the drain, and a flow write leaves nothing
owed, so no later drain flips the flag back. The design drains flow 344 once
credits return, at seeds 1 to 8. The draw's mutant, run in sign-off's own
mutant bench, and both copies at seeds 1 to 4 never send its request::

    ERROR cycle 7649: owed_high_flow: outputs still owed after 6000 cycles
    ERROR cycle 7649: owed_high_flow: flow 836 still owed 1 requests

The first copy also fails ``sweep_flags_high`` below: the flow write of local
flow 209 writes back a pending count of zero, the copy sets the flag, each
empty drain sets it again, and the flow stays anchored through the sweeps::

    ERROR cycle 704: read response 4d110d100a0d1002, expected 4d110d1000000000

Sweep term of flag 253 (slice 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts ``sweep_now`` in the unanchor term of one flag. We found
which one in the sign-off run's mutated netlist: the mutant's select bit
reaches a flop that group 15's anchored gate clocks and that the flow-bit-0
mux reads beside flag 252, so it is local flow 253. With the term inverted,
a sweep never clears that flag, and the flag is cleared instead whenever
another flow of its group anchors while it is quiet. ``gated_flag_group``
drives only flows 01b and 01f (local flows 6 and 7 of slice 3), and a copy
with flag 253's term inverted passes it.

``sweep_flags_low`` and ``sweep_flags_high`` take the 256 flows of slice 0,
128 each. Sweep bit 5 toggles about every 108 cycles. Each gate group's 16
flows are written in one burst, one write every two cycles, and read back at
once, and after the last group every flow is read again. A faulty flag that
a group mate's write clears after a toggle fails the first read. A faulty
flag that no sweep clears fails the second, where every flow has been quiet
across two toggles and must read back unanchored with its own window. The
pacing keeps the slice's queue short, so both reads land well clear of the
second toggle. The flows are split over two cases because each case uses all
256 read tags, which the reference model takes once a case.

We made 17 copies, each inverting the term of one flag: flags 0, 17, 34 and
so on to 255 (one in each group and at each position within a group), and
253. Every copy fails its case at seeds 1 to 5. At seed 1, flags 17 and 153
failed at the first reads and the others at the second. The drawn mutant,
run in sign-off's own mutant bench, fails ``sweep_flags_high`` at flow 3f4
(local flow 253). The design passes both cases at seeds 1 to 8, and the
reference model's comparison of the cases run passes all 24 cases on the
design and fails ``sweep_flags_high`` on the drawn mutant.

Figures
~~~~~~~

Each check ran with sign-off's command (``signoff run ... --only
bench,mutants -j 3``), on 5e7903a with the sweep cases and the longer credit
wait, and on 57e572e with the group mate's write as well:

================  ===================  ==================  ==================
Mutation check    Release 1.1          5e7903a             57e572e
                  (4e1ed47)
================  ===================  ==================  ==================
Slice, all        27 of 30 (1, 19,     28 of 30 (19, 27)   28 of 30 (19, 27)
                  27)
Slice, control    20 of 20             20 of 20            20 of 20
Top, all          30 of 30             30 of 30            30 of 30
Top, control      19 of 20 (107)       19 of 20 (107)      20 of 20
================  ===================  ==================  ==================

On 57e572e the cases run is the run that catches both, as the checks' mutant
tables give them::

    1,all,caught,test=cases,"rtl/cre_slice_issue.sv:407: u_issue.sweep_now inverted in ...
    107,control,caught,test=cases,"rtl/cre_slice_issue.sv:434: u_slice0.u_issue.owed[209] inverted in ...

The slice's report still notes survivors 19 and 27 and nothing else. At the
slice two mutants of each draw were proved equivalent and redrawn, and 96
was set aside by rule, as in release 1.1. At the top one of each draw was
proved equivalent (15 and 101).

The new phases cost about 1,800 cycles of simulated time, all in the cases
run: 191 ns for the longer credit wait of ``owed_high_flow`` and about
760 ns for each sweep case. We ran the top's bench build five times on each
set of cases, alternately, while other work loaded the machine to about 8:

==========================  ==================  ==================
Cases run                   8fd668c             57e572e
==========================  ==================  ==================
Cases                       22                  24
Simulated time              11,627 ns           13,342 ns
Wall time, five runs        0.97 to 1.13 s      1.13 to 1.60 s
==========================  ==================  ==================

In the bench checks of 57e572e the twelve runs took 8.4 s in all at the
slice and 9.6 s at the top, inside the 40 s of the bench rule. That is far
below the 28.6 s recorded for release 1.1, and we did not look into why.

Survivors 19 and 27 stand, for the reasons given for 1.0's 18 and 25. The
new cases drive slice 0 alone. The slice's check puts the mutated slice in
all four places and the top's mutants lie in ``u_slice0``, so the draws are
served, but a fault of one flag in slices 1 to 3 is caught only where other
runs happen to use that flow. We copied only flag 209's owed flag, in its
two forms. The empty drains that a false owed flag brings also take an issue
slot from a ready operation once in nine issues, which no case measures.
Gate-level runs and coverage were not run here.

Release 1.3
-----------

The bench's runs for release 1.3 (one-edge core resets with words waiting,
time-base resets repeated and held, stale trims at two sweeps in a row,
``sweep_bit`` writes at three phases of the count) and the RTL changes of
that release moved the draw. The checks of the working tree on 3a91309's RTL
with the bench of 1d127d9, before the release run, read:

================  ===================  ==================
Level             Whole draw           Control logic
================  ===================  ==================
``cre_slice``     29 of 30             20 of 20
``cre_top``       30 of 30             20 of 20
================  ===================  ==================

The one survivor, slice 25, is release 1.0's 25 again: a bit of the fresh
base in S1 stuck at 0 takes the base-advance path, which writes the same
entry. Release 1.2's survivor 19 lay on the S1 write term of the sweep
guard, which release 1.3 removes. Coverage read 100% of lines and
branches at the slice. Gate-level runs passed at both levels on the final
netlists of the working build.
