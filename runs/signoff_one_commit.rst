One build, one commit
=====================

The whole sign-off is one command from a clean checkout of one commit with
an empty build folder: ``make -j4 signoff SIGNOFF_ARGS="-j 10 --record"``.
It rebuilds both levels to GDS, runs the sign-off command at the slice and
then at the top, and then our own scripts (aging derate, four-state reset
check, scan flush, floorplan and scan, trunk layers, flat timing with the
clock balance). The design counts as signed off only when both levels give
SIGNOFF PASS and every own script passes.

First run, commit 7dc7ec0: not signed off
-----------------------------------------

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,    FAIL
           rebuilt, levels, faults, record
cre_top    SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    not run
           rebuilt, faults, record
=========  ===========================================================  ===========

The run took 98 minutes and ended with make's error. The goals check now
reads PASS at both levels (the die area against the locked outline), where
it read N/A before.

Figures lines, as reported::

    cre_slice: synth_cells=46410 die_area_um2=21031 core_area_um2=20408 cell_area_um2=7944.3
      wire_length_um=4.1512e+05 power_mw=62.713 period_ns=0.952 setup_slack_ns=0.021166
      hold_slack_ns=0.01033 timed_endpoints=27292 exceptions=2 excepted_endpoints=0
    cre_top: synth_cells=23371 die_area_um2=1.1806e+05 core_area_um2=26159 cell_area_um2=5543.5
      wire_length_um=3.1628e+05 power_mw=291.75 period_ns=0.952 setup_slack_ns=0.043012
      hold_slack_ns=0.011465 timed_endpoints=27582 exceptions=14 excepted_endpoints=88 max_delays_ns=1.428

Worst items: the slice's setup path runs from ``u_flow.s2_window[9]`` to
``u_flow.s3_window[0]`` (+21.2 ps at SS aged) and its hold path between two
``u_bitmap.rotate_copy`` registers (+10.3 ps at FF). The top's setup path is
the strap input ``strap_rtx_credits[5]`` to ``u_rtx_port.credits[5]``
(+43.0 ps) and its hold path is inside a strip's update FIFO (+11.5 ps). The
mutation check left the slice's four known survivors (18, 25, 91, 94) and the
top's survivor 23.

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS: op_credit req_valid upd_valid known in all 421 cycles
    XCHECK PASS: ntf_ready rtx_valid wnd_valid known in all 421 cycles
    chain 0 to 19: 0 of 96 bits wrong (scan flush, both levels)
    PASS: 5 trunk nets on M5-M6 / PASS: 27 trunk nets on M6-M7
    FAIL utilization 59.5% (8031 um2 of cells and taps over 13503 um2), not 62 +- 2
    pass flat timing func SS: 0.0041 ns      pass flat timing func FF: 0.0107 ns
    pass flat timing shift SS: 0.2783 ns     pass flat timing shift FF: 0.0107 ns
    pass clock balance u_slice0..3 SS: -3.0 to -0.2 ps from their top neighbours (limit 15.0)
    pass clock balance u_slice0..3 FF: +0.7 to +3.0 ps from their top neighbours (limit 15.0)

Two faults, by class:

- Slice utilization. The slice's outline was sized for 62% with the hold
  buffers of the 20 ps margin in. The derived margins (plan: Hold margin)
  took 3,450 of those buffers out, and the cells and taps fell from 8,288 to
  8,031 um2, which is 59.5% of the same core. The outline is corrected to
  the requirement: the core loses 15 rows (4.05 um), to 535 rows, and the
  slice becomes 139.59 x 146.61 um (20,466 um2, inside the locked 21,100).
  The top's outline follows the slice's abstract and loses the same
  height.
- The floorplan check stopped at the slice's failure and never checked the
  top, since its make rule left the loop at the first failing level. Both
  levels are now checked and the rule fails at the end.

Every other figure of this run is in runs/closure_by_corner.rst. The second
run follows below.
