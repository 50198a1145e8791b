CI time
=======

CI aims at 30 minutes. Each check below is ``.ci/run`` in a fresh clone with
an empty HOME and an empty build folder, alone on the machine, which runs
``make -j4 ci``: lock, design, bench and coverage at both levels, the
reference-model cases, the mutants of each level beside the layout, the
layout of both levels to GDS with the stage gates, the floorplan and trunk
checks, the early sign-off and the aging check, equivalence of both
netlists, the scan flush and the four-state reset check.

Where the time goes
-------------------

On 1cc06a1 CI took about 33 minutes. The top's mutation check was its
longest step, at 1,712 s with three jobs, against 687 s for the slice's,
which also had three. Both start at once, beside the layout.

With five jobs for the top's mutants and two for the slice's (1ce71cf), the
top's check took 1,226 s and the slice's 955 s, but CI still took 32 min
17 s. The end of the run was then the chain behind the layout: the
equivalence proofs of both levels finished about 21 minutes in, and the scan
flush and the four-state reset check ran after them, one after the other,
for the last 11 minutes. The reset check reads only the synthesized
netlists, so it now runs beside the layout, and the scan flush runs beside
the equivalence proofs.

=======  ============================================================  ============
Commit   Change                                                        CI time
=======  ============================================================  ============
1cc06a1  three jobs for each level's mutants                           about 33 min
1ce71cf  five jobs for the top's mutants, two for the slice's          32 min 17 s
adf6511  the reset check beside the layout, the scan flush beside the  33 min 8 s
         equivalence proofs
0120f7c  the directed cases on their own model at -O0                  12 min 29 s
ce6eca9  release 1.1: clock gating, four more directed cases           11 min 56 s
8a41e92  release 1.2: the whole trunk on the trunk layers, two sweep   16 min 39 s
         cases
586bd51  release 1.3: reset and ageing cases                           6 min 37 s
b4e72b3  the clock transition check and the clock steps of the layout  8 min 20 s
040ab92  release 1.4: comments only since b4e72b3                      10 min 13 s
=======  ============================================================  ============

On adf6511 the mutants ended at 899 s (slice) and 1,197 s (top), the
equivalence proofs about 17 minutes in and the scan flush beside them, and
CI passed in 33 minutes 8 seconds. The tail had become the directed cases
(``make cases``), whose build of the whole bench at -O2 ran as one compiler
process for over 16 minutes. That build grew with the testbench's new
phases.

The cases now build their own model at -O0 (0dcd681): 98 s to build and
18 s to run beside a sign-off run, while the bench and the mutants keep
sign-off's -O2 build.

On 0120f7c (the same build inputs as 0dcd681), CI passed in 12 minutes
29 seconds, within its 30 minutes. Both levels reached GDS about 5 minutes
in, the equivalence proofs ended at 9 minutes and the slice's mutants at
483 s. The top's mutants, at 744 s with five jobs, are again the longest
step and end the run.

The top's mutants took 744 s here against 1,197 s on adf6511, with the same
five jobs. We did not trace that difference. The earlier checks ran on
other machines, and their load was not recorded.

No check was dropped or shortened.

On ce6eca9 (release 1.1), in a fresh clone with an empty HOME, alone on the
machine after the release run, CI passed in 11 minutes 56 seconds
(``ci: every step passed``). No check was dropped or shortened.

Release 1.2 added about 4 minutes to the slice's detailed routing, where
every trunk pin now climbs to the trunk layers, and the two sweep cases to
the bench, so CI grew from 11 min 56 s to 16 min 39 s on 8a41e92, still
inside the 30 minutes.

On 586bd51 (release 1.3), in a fresh clone with an empty HOME, alone on the
machine after the release run, CI passed in 6 minutes 37 seconds (``ci:
every step passed``), against 16 min 39 s on 8a41e92. No check was dropped
or shortened. The slice's first detailed routing took 56 s in this run and
81 s in the release run, where release 1.2's took 270 s; we did not look
further into the rest of the difference.

On b4e72b3, in a fresh clone with an empty HOME, alone on the
machine after the release run, CI passed in 8 minutes 20 seconds (``ci:
every step passed``), against 6 min 37 s on 586bd51. The clock transition
check, twelve timer sessions after the layout, joined CI in this release
(``PASS check-clock-slew``), and the layout gained the step after global
routing; we did not time the steps apart. No check was dropped or
shortened.

On 040ab92 (release 1.4), in a fresh clone with an empty HOME, alone on the
machine after its release run, CI passed in 10 minutes 13 seconds (``ci:
every step passed``), against 8 min 20 s on b4e72b3, whose scripts differ
from it only in comments. We did not trace the difference. No check was
dropped or shortened.
