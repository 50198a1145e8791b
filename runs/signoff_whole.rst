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
  model started from zeros, but not in sign-off's run, which starts every
  register and memory word from random values: there the reads hit flows
  that were never written, whose random state makes S4 owe, so survivors
  105 and 107 still stand in the top's draw.

The top's mutants went from 27 to 29 of 30 (all) and from 17 to 18 of 20
(control). The slice's draw keeps its four survivors (see the README).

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
