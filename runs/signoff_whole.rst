Whole sign-off of both levels
=============================

Both levels were rebuilt from a clean clone and signed off with the whole
command, the slice first, since the top's ``levels`` check reads the
slice's verdict. The pending list was empty for both runs.

=========  ========  =====================================================
Level      Commit    Verdict
=========  ========  =====================================================
cre_slice  8507be7   SIGNOFF PASS: 27 passed; not applicable: frozen,
                     antenna, rebuilt, levels, goals, faults, record
cre_top    046a826   SIGNOFF PASS: 29 passed; not applicable: frozen,
                     antenna, rebuilt, faults, record
=========  ========  =====================================================

The top's run is on a later commit than the slice's. The commits between
them change the testbench (one more limits case), the stage gate, the
design review and tools/README.rst, and no RTL, constraint or layout
script, so the slice's GDS and RTL are the ones the top reads.

What changed since the last whole runs
--------------------------------------

The last whole runs (commit f68dcbf) left the slice open on gate-level
runs and mutants, and the top failing on 5,829 M4.W.3 markers and on
configuration entries. Since then:

- The memory grid of the slice went back to 0.12 um M5 straps, at 0.54 um
  (runs/slice_ir_grid.rst). The top's DRC deck finds no M4.W.3 marker.
- The slice's views carry its extracted wires, and the top's tree adds a
  fifth head buffer, so flat timing meets and the clock balance passes
  (runs/top_clock_balance.rst).
- The top got the routed repair stage, which took its strap inputs from
  -6.0 ps to +2.7 ps at SS.
- New bench cases took the slice's mutants from 24 to 28 of 30.

Figures
-------

==============================  ==================  ==================
Figure                          cre_slice           cre_top
==============================  ==================  ==================
Setup, func SS aged             +21.5 ps            +2.7 ps
Hold, func FF                   +19.0 ps            +17.9 ps
Static IR drop, VDD / VSS       0.378% / 0.370%     1.19% / 0.84%
Power (workload, TT)            62.8 mW             292.0 mW
Mutants, all / control          28 of 30, 18 of 20  27 of 30, 17 of 20
Coverage, lines / branches      98.7% / 97.7%       99.2% / 98.5%
DRC windows checked             45 of 224           240 of 1200
==============================  ==================  ==================

The worst items of each run and the verdict lines are in
runs/signoff_excerpts.txt. Not covered by these runs: the DRC deck's other
windows (a different ``--seed`` draws them), and a full proof of 161
compare points of the slice's drop-count logic, which sign-off's rtl check
rests on 20,000 random cycles.
