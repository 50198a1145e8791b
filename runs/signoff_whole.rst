Whole sign-off of both levels
=============================

Both levels were signed off with the whole command from a clean clone on
the routed layouts of the frozen RTL, the slice first, since the top's
``levels`` check reads the slice's verdict. The pending list was empty for
both runs.

=========  ========  =====================================================
Level      Commit    Verdict
=========  ========  =====================================================
cre_slice  17d6b57   SIGNOFF PASS: 27 passed; not applicable: frozen,
                     antenna, rebuilt, levels, goals, faults, record
cre_top    5e09f56   SIGNOFF PASS: 29 passed; not applicable: frozen,
                     antenna, rebuilt, faults, record
=========  ========  =====================================================

The top's run is on a later commit than the slice's. The commits between
them add the find-network sweep to the testbench and a run record, and
change no RTL, constraint or layout script, so both runs judge the same RTL
and GDS. Every figure in runs/signoff.csv came out equal to that of the
previous whole runs (slice on 8507be7, top on 046a826).

What changed since the previous whole runs
------------------------------------------

Only the testbench changed, to answer the surviving mutants:

- A time-base read after 8,192 ticks (in the time-base reset run) catches
  bit 13 of the accepted time.
- A check that the drain wait count restarts while nothing is owed catches
  the drain-count survivor.
- A sweep in the limits run reaches every rank, group and place of slice
  3's find network and checks that each flow's requests leave oldest first,
  which catches the find-network survivor.
- The lone owed flows of the drain run are preceded by reads that leave the
  slices' S4 stage owing nothing. This catches the owed-flag survivors on a
  model started from zeros, but not in sign-off's run, whose registers and
  memories start at all ones, so survivors 105 and 107 still stood in the
  top's whole run.

The top's mutants went from 27 to 29 of 30 (all) and from 17 to 18 of 20
(control). The slice's draw keeps its four survivors (see the README).

Owed-flag survivors after the whole runs
----------------------------------------

A trace of survivor 105 from an all-ones start showed the cause. A lone
flow's first trim takes the fresh-entry path but still reads its flow's
memory word, which was never written and holds all ones. The slice then
idles, and S1 keeps evaluating the last word in its issue buffer, a read of
an anchored flow, whose pending count comes from the memory's read
register. That register still holds the power-up word, so the idle S4 shows
a pending count of 1023 and owes. With the write enable inverted, the
lone flow's owed flag follows that idle S4, the flow is drained, and
nothing differs at the ports. Power-up contents are allowed here, since a
flow's state only counts once it is anchored, so this is a gap in the test
and not in the design.

The drain run now anchors local flows 0 to 252 of every slice by flow
writes before their lone trims (commit 71065f6), so every word that a lone
trim reads holds a pending count of 0. The mutation check alone on commit
5a23f06 (``signoff run signoff/cre_top.toml --only bench,mutants``) then
caught both:

==========================  ==================  ==================
Top's draw                  Whole run, 5e09f56  5a23f06
==========================  ==================  ==================
All                         29 of 30            29 of 30
Control                     18 of 20            20 of 20
Survivors                   23, 105, 107        23
==========================  ==================  ==================

The slice's mutation check alone on 5a23f06 keeps the same four survivors
as its whole run (28 of 30 and 18 of 20). A second whole run of the slice,
on commit 2d75b42 with the final testbench and without ``--record``, gave
SIGNOFF PASS again (28 passed), with the same mutants and coverage. The top
has had no whole run on the final testbench.

Figures
-------

==============================  ==================  ==================
Figure                          cre_slice           cre_top
==============================  ==================  ==================
Setup, func SS aged             +21.5 ps            +2.7 ps
Hold, func FF                   +19.0 ps            +17.9 ps
Static IR drop, VDD / VSS       0.378% / 0.370%     1.19% / 0.84%
Power (workload, TT)            62.8 mW             292.0 mW
Mutants, all / control          28 of 30, 18 of 20  29 of 30, 18 of 20
Coverage, lines / branches      98.7% / 97.7%       99.2% / 98.5%
DRC windows checked             45 of 224           240 of 1200
==============================  ==================  ==================

The worst items of each run and the verdict lines are in
runs/signoff_excerpts.txt. Not covered by these runs: the DRC deck's other
windows (further draws are in runs/drc_review.rst), and a full proof of 161
compare points of the slice's drop-count logic, which sign-off's rtl check
rests on 20,000 random cycles.
