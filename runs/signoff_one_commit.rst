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

Every other figure of this run is in runs/closure_by_corner.rst.

Second run, commit 07c7d4f: not signed off, a tool crash
--------------------------------------------------------

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF FAIL: 27 passed; failed: rtl; not applicable:        pass
           frozen, antenna, rebuilt, levels, faults, record
cre_top    SIGNOFF FAIL: 28 passed; failed: levels; not applicable:     pass
           frozen, antenna, rebuilt, faults, record
=========  ===========================================================  ===========

The run took 108 minutes. The slice's rtl check failed before it compared
anything, because its first step, the RTL read into Yosys (read_slang), was
killed by signal 11 and wrote nothing::

    ERROR rtl          0 of 1 items passed, 164 s
            error run: read_slang: yosys exited with -11: no output; ...

The top's levels check then failed only because it reads the slice's
verdict (``fail cre_slice: build/signoff/cre_slice/report.json says
FAIL``). Every other check passed at both levels, and so did every own
script, the new view check included. The same read, run again by hand with
the command line that the check wrote, finished in 2.5 minutes, and the rtl
check alone on the same commit and build (``signoff run
signoff/cre_slice.toml --only rtl``) gave ``PASS rtl 7 of 7 items passed``
(160 of 20,143 compare points on random cycles, as before). The crash is the
tool's and did not repeat, so signoff/pending lists the slice's rtl check as
a 'tool:' row, and the design is not signed off until a whole run passes.
The machine was heavily loaded while the slice's run read the RTL.

Figures lines, as reported::

    cre_slice: synth_cells=46410 die_area_um2=20465 core_area_um2=19852 cell_area_um2=7980.8
      wire_length_um=4.211e+05 power_mw=62.703 period_ns=0.952 setup_slack_ns=0.018756
      hold_slack_ns=0.011044 timed_endpoints=27292 exceptions=2 excepted_endpoints=0
    cre_top: synth_cells=23371 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=5444.4
      wire_length_um=3.1417e+05 power_mw=291.63 period_ns=0.952 setup_slack_ns=0.05855
      hold_slack_ns=0.010458 timed_endpoints=27582 exceptions=14 excepted_endpoints=88 max_delays_ns=1.428

Worst items: the slice's setup path runs from ``u_bitmap.s4_position[0]``
to the write data of bitmap memory 1 (+18.8 ps at SS aged, an estimate,
since it ends on a memory with a typical-only view); its hold path is +11.0
ps at FF. The top's worst setup is +58.6 ps and its worst hold +10.5 ps. The
goals check passed at both levels (the die area, and at the top the
throughput and latency goals too). Mutants: the slice's known four survive
(28 of 30, 18 of 20), the top's reset stretch (29 of 30, 20 of 20); this
commit has the earlier testbench.

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: chains 0 to 19, 0 of 96 bits wrong
    pass utilization 62.3% (8065 um2 of cells and taps over 12946 um2)
    check_floorplan cre_slice: pass; check_floorplan cre_top: pass
    PASS: 5 trunk nets on M5-M6 / PASS: 26 trunk nets on M6-M7
    pass flat timing func SS: 0.0057 ns      pass flat timing func FF: 0.0113 ns
    pass flat timing shift SS: 0.2674 ns     pass flat timing shift FF: 0.0113 ns
    pass clock balance u_slice0..3 SS: +7.9 to +10.3 ps from their top neighbours (limit 15.0)
    pass clock balance u_slice0..3 FF: +8.1 to +9.5 ps from their top neighbours (limit 15.0)
    PASS check-views (worst view against flat: +0.72 ps slow, -0.37 ps fast)

What moved from the first run: the slice's outline lost 15 rows, so its
utilization rose to 62.3%, its setup fell from +21.2 to +18.8 ps and its
published insertion from 221.9 to 210.7 ps at SS (a shorter tree over the
shorter core). The top lost the same 4.05 um of height (596.5 x 193.9 um).
Its strap paths gained (+43.0 to +58.6 ps worst setup). The balance of the
slices against their top neighbours came out at +8 to +10 ps, against -3 to
+3 ps in the first run: one head buffer moves the top's registers by about
18 ps, so the balance can only land within half a step of the centre, and
the shorter slice tree put it near the edge of that half step. It stays
inside the 15 ps limit at both corners.

Third run, commit 86d9979: signed off
-------------------------------------

``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout
of 86d9979 with an empty build folder, with the release bars and nothing in
signoff/pending (the 'tool:' row of the second run was taken out to try the
rtl check again). It took 42 minutes 25 seconds and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

The rtl check passed at both levels, and the record check (figures within
2% of runs/signoff.csv) passed, 18 of 18 and 19 of 19 items. No layout input
changed between 07c7d4f and 86d9979 (only the testbench, its make rules and
the pending list), and every figure of the figures lines, of the worst items
and of our own scripts equals the second run's, so the figures that the
README, the plan and the integration notes give for 07c7d4f are this run's
too.

Figures lines, as reported::

    cre_slice: synth_cells=46410 die_area_um2=20465 core_area_um2=19852 cell_area_um2=7980.8
      wire_length_um=4.211e+05 power_mw=62.703 period_ns=0.952 setup_slack_ns=0.018756
      hold_slack_ns=0.011044 timed_endpoints=27292 exceptions=2 excepted_endpoints=0
    cre_top: synth_cells=23371 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=5444.4
      wire_length_um=3.1417e+05 power_mw=291.63 period_ns=0.952 setup_slack_ns=0.05855
      hold_slack_ns=0.010458 timed_endpoints=27582 exceptions=14 excepted_endpoints=88 max_delays_ns=1.428

Mutants, with the final testbench and the design's own bench alone: slice
28 of 30 (3 more proved equivalent), 19 of 20 in control logic; top 30 of
30, 20 of 20. The slice's two survivors are 18 and 25, with written reasons
in runs/bench_survivors.rst.

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: the slice's 4 chains and the top's chains 0 to 19, 0 of 96 bits wrong each
    pass utilization 62.3% (8065 um2 of cells and taps over 12946 um2)
    check_floorplan cre_slice: pass; check_floorplan cre_top: pass
    PASS: 5 trunk nets on M5-M6 / PASS: 26 trunk nets on M6-M7
    pass flat timing func SS: 0.0057 ns      pass flat timing func FF: 0.0113 ns
    pass clock balance u_slice0..3 SS: +7.9 to +10.3 ps from their top neighbours (limit 15.0)
    pass clock balance u_slice0..3 FF: +8.1 to +9.5 ps from their top neighbours (limit 15.0)
    PASS check-views (worst view against flat: +0.72 ps slow, -0.37 ps fast)

This commit wrote no aged slow view: that came after it
(runs/top_view_check.rst) and is not part of this run.

Fourth run, commit 0dcd681: release candidate
---------------------------------------------

The same command with the release bars on 0dcd681, which adds the aged slow
views of both levels and the directed cases' own model: SIGNOFF PASS at
cre_slice (29 passed) and at cre_top (30 passed), every own script passing,
make exit 0 after 49 minutes 33 seconds. The aged view check passed within
2.03 ps (worst at ``wnd_data[63]``). Its build folder was not kept, so the
excerpts come from the fifth run.

Fifth run, commit 0120f7c: release 1.0
--------------------------------------

Commit 0120f7c has the build inputs of 0dcd681 (it adds only the fourth
run's record). CI on it passed in 12 minutes 29 seconds (runs/ci_time.rst).
``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout of
0120f7c with an empty build folder, with the release bars and nothing in
signoff/pending, took 47 minutes 12 seconds and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

Commit 0120f7c is therefore release 1.0. The record check passed, 18 of 18
and 19 of 19 items, so every figure lies within 2% of runs/signoff.csv, and
each figures line below equals the second and third runs' to the last
digit. The sign-off command's verdict lines are in runs/signoff_excerpts.txt,
and the worst setup path at SS aged and hold path at FF of each level, the
IR drop of each rail, the trunk layer report and the DRC and LVS lines are
in runs/signoff_reports.txt and runs/trunk_layers_report.txt.

Figures lines, as reported::

    cre_slice: synth_cells=46410 die_area_um2=20465 core_area_um2=19852 cell_area_um2=7980.8
      wire_length_um=4.211e+05 power_mw=62.703 period_ns=0.952 setup_slack_ns=0.018756
      hold_slack_ns=0.011044 timed_endpoints=27292 exceptions=2 excepted_endpoints=0
    cre_top: synth_cells=23371 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=5444.4
      wire_length_um=3.1417e+05 power_mw=291.63 period_ns=0.952 setup_slack_ns=0.05855
      hold_slack_ns=0.010458 timed_endpoints=27582 exceptions=14 excepted_endpoints=88 max_delays_ns=1.428

Release figures of the checks that the bars judge, with the design's own
bench alone:

=====================  ==========================  ==========================
Check                  cre_slice                   cre_top
=====================  ==========================  ==========================
Mutants, whole draw    28 of 30 (3 more proved     30 of 30
                       equivalent); survivors 18,
                       25
Mutants, control       19 of 20; survivor 94       20 of 20
Coverage, lines        98.7% (466 of 472)          99.2% (712 of 718)
Coverage, branches     97.7% (169 of 173)          98.5% (260 of 264)
rtl check              7 of 7; 160 of 20,143       6 of 6
                       compare points on 20,000
                       random cycles
DRC windows            42 of 210                   240 of 1,200
=====================  ==========================  ==========================

The survivors' reasons are in runs/bench_survivors.rst.

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: chains 0 to 19, 0 of 96 bits wrong each
    pass utilization 62.3% (8065 um2 of cells and taps over 12946 um2)
    check_floorplan cre_slice: pass; check_floorplan cre_top: pass
    PASS: 5 trunk nets on M5-M6 / PASS: 26 trunk nets on M6-M7
    pass flat timing func SS: 0.0057 ns      pass flat timing func FF: 0.0113 ns
    pass flat timing shift SS: 0.2674 ns     pass flat timing shift FF: 0.0113 ns
    pass clock insertion u_slice0..3 SS: 213.0 ps against the published 210.7 (limit 5.0)
    pass clock insertion u_slice0..3 FF: 125.6 to 125.7 ps against the published 124.7 (limit 5.0)
    pass clock balance u_slice0..3 SS: +7.9 to +10.3 ps from their top neighbours (limit 15.0)
    pass clock balance u_slice0..3 FF: +8.1 to +9.5 ps from their top neighbours (limit 15.0)
    pass view slow:      worst +0.72 ps at rtx_data[24] late rise (tolerance 5.0)
    pass view slow_aged: worst +2.03 ps at wnd_data[63] late fall (tolerance 5.0)
    pass view fast:      worst -0.37 ps at wnd_data[60] early fall (tolerance 5.0)
    PASS check-views

After the run, ``make check-pin-table`` on its build found the committed
pin table equal to the routed top's DEF, and ``make pictures`` wrote
pictures identical to the committed ones, so runs/cre_top_final.png shows
the released layout.

Sixth run, commit 4e1ed47: release 1.1 candidate, not released
--------------------------------------------------------------

The first release run of the clock-gated design (the same command, release
bars, nothing in signoff/pending) gave SIGNOFF PASS at cre_slice (29
passed) and at cre_top (30 passed), with power 53.54 and 246.79 mW against
the goals of 57.5 and 266.0 mW. Of our own scripts, the hand-off SDC check
failed on the slice's shift files (8,884 endpoints untimed in shift mode,
runs/clock_gating.rst, Shift mode), so make ended with an error after 58
minutes 14 seconds and the commit is not a release. Its figures lines::

    cre_slice: synth_cells=43640 die_area_um2=20465 core_area_um2=19852 cell_area_um2=8131.9
      wire_length_um=4.3369e+05 power_mw=53.542 period_ns=0.952 setup_slack_ns=0.025628
      hold_slack_ns=0.009212 timed_endpoints=27478 exceptions=2 excepted_endpoints=0
    cre_top: power_mw=246.79 setup_slack_ns=0.083189 hold_slack_ns=0.011581

Coverage read 100% of lines and branches at both levels. Mutants: slice 27
of 30 and 20 of 20, top 30 of 30 and 19 of 20 (runs/bench_survivors.rst).
The shift constraints of both levels were changed on b15c460. Its release
run, stopped after the slice, failed the record check: with ``scan_en`` free
the shift mode times 6,507 more endpoints (the scan enables), and the case
analysis no longer counts as an exception. 763e00a renews those two figures
of the record (``--only constrained,exceptions --record`` at each level) and
gives the top's ``scan_en`` its shift input delay, which the constrained
check had asked for.

Seventh run, commit 763e00a: stopped
------------------------------------

The release run on 763e00a gave SIGNOFF PASS at cre_slice. At cre_top the
crossing check failed in shift mode, which it now searched because
``scan_en`` is free: the two reset pins' crossings were listed for
functional mode alone. We stopped the run, and ce6eca9 lists them for both
modes. The top's crossing, slack, clock and SDC checks then passed alone on
the same build.

Eighth run, commit ce6eca9: release 1.1
---------------------------------------

``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout of
ce6eca9 with an empty build folder, with the release bars and nothing in
signoff/pending, took 53 minutes 19 seconds and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

Commit ce6eca9 is therefore release 1.1. The power goals are met: 53.542 mW
against 57.5 at the slice and 246.79 mW against 266.0 at the top. Figures
lines, as reported::

    cre_slice: synth_cells=43640 die_area_um2=20465 core_area_um2=19852 cell_area_um2=8131.9
      wire_length_um=4.3369e+05 power_mw=53.542 period_ns=0.952 setup_slack_ns=0.025628
      hold_slack_ns=0.009212 timed_endpoints=33985 exceptions=1 excepted_endpoints=0
    cre_top: synth_cells=13630 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=4886.9
      wire_length_um=2.9148e+05 power_mw=246.79 period_ns=0.952 setup_slack_ns=0.083189
      hold_slack_ns=0.011581 timed_endpoints=34244 exceptions=13 excepted_endpoints=88 max_delays_ns=1.428

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: 24 chain lines, 0 of 96 bits wrong each
    pass utilization 63.5% (8216 um2 of cells and taps over 12946 um2)
    PASS: 5 trunk nets on M5-M6 / PASS: 28 trunk nets on M6-M7
    pass flat timing func SS: 0.0119 ns      pass flat timing func FF: 0.0096 ns
    pass flat timing shift SS: 0.2994 ns     pass flat timing shift FF: 0.0096 ns
    pass clock balance u_slice0..3 SS: +8.6 to +13.4 ps (limit 15.0)
    pass clock balance u_slice0..3 FF: +11.9 to +15.0 ps (limit 15.0)
    PASS check-views (worst +1.37 ps slow, +1.86 ps aged slow, -0.49 ps fast)
    PASS check-handoff-sdc

After the run, ``make check-pin-table`` found the committed pin table equal
to the routed top's DEF, and ``make pictures`` wrote runs/cre_slice_final.png
and runs/cre_top_final.png from its build.


Ninth run, commit 8a41e92: release 1.2
--------------------------------------

``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout of
8a41e92 with an empty build folder, with the release bars and nothing in
signoff/pending, took 56 minutes 7 seconds and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

Commit 8a41e92 is therefore release 1.2. The power goals stay met: 53.615 mW
against 57.5 at the slice and 246.80 mW against 266.0 at the top. Both
routed DEFs of the run are byte for byte those of the working build that the
trunk record (runs/clock_trunk_layers.rst) read. Figures lines, as
reported::

    cre_slice: synth_cells=43640 die_area_um2=20465 core_area_um2=19852 cell_area_um2=8155.5
      wire_length_um=4.5996e+05 power_mw=53.615 period_ns=0.952 setup_slack_ns=0.014405
      hold_slack_ns=0.008917 timed_endpoints=33985 exceptions=1 excepted_endpoints=0
    cre_top: synth_cells=13630 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=4768
      wire_length_um=2.895e+05 power_mw=246.8 period_ns=0.952 setup_slack_ns=0.065447
      hold_slack_ns=0.01157 timed_endpoints=34244 exceptions=13 excepted_endpoints=88 max_delays_ns=1.428

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: 24 chain lines, 0 of 96 bits wrong each
    pass utilization 63.6% (8240 um2 of cells and taps over 12946 um2)
    PASS: 420 trunk nets on M5-M6 apart from stubs within 1.0 um of their pins, 447 leaf nets
    PASS: 374 trunk nets on M6-M7 apart from stubs within 1.0 um of their pins, 591 leaf nets
    pass flat timing func SS: 0.0006 ns      pass flat timing func FF: 0.0095 ns
    pass flat timing shift SS: 0.2593 ns     pass flat timing shift FF: 0.0095 ns
    pass clock balance u_slice0..3 SS: -8.9 to -0.4 ps (limit 15.0)
    pass clock balance u_slice0..3 FF: +0.7 to +7.3 ps (limit 15.0)
    PASS check-views (worst +1.19 ps slow, +1.92 ps aged slow, -0.48 ps fast)
    PASS check-handoff-sdc

Flat setup at SS is +0.6 ps, on the slices' own path from ``s2_row`` to the
S3 group counts read on the flow's extraction, where sign-off's slice run
reads +14.4 ps. The pictures in runs/ come from the same layouts.
After the run, ``make check-pin-table`` found the committed pin table equal
to the routed top's DEF.


Tenth run, commit 586bd51: release 1.3
--------------------------------------

``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout of
586bd51 with an empty build folder, with the release bars and nothing in
signoff/pending, took 42 minutes 30 seconds and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

Commit 586bd51 is therefore release 1.3, with the RTL of the reset and
ageing repairs (runs/reset_and_ageing.rst). The power goals stay met:
53.54 mW against 57.5 at the slice and 246.58 mW against 266.0 at the top.
Both routed DEFs of the run are byte for byte those of the working build
whose checks the run record gives. Figures lines, as reported::

    cre_slice: synth_cells=43630 die_area_um2=20465 core_area_um2=19852 cell_area_um2=7966.8
      wire_length_um=4.3457e+05 power_mw=53.54 period_ns=0.952 setup_slack_ns=0.024432
      hold_slack_ns=0.010549 timed_endpoints=33990 exceptions=1 excepted_endpoints=0
    cre_top: synth_cells=13574 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=4722.3
      wire_length_um=2.9204e+05 power_mw=246.58 period_ns=0.952 setup_slack_ns=0.097299
      hold_slack_ns=0.011513 timed_endpoints=34244 exceptions=13 excepted_endpoints=88 max_delays_ns=1.428

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: 24 chain lines, 0 of 96 bits wrong each
    pass utilization 62.2% (8051 um2 of cells and taps over 12946 um2)
    PASS: 377 trunk nets on M5-M6 apart from stubs within 1.0 um of their pins, 463 leaf nets
    PASS: 371 trunk nets on M6-M7 apart from stubs within 1.0 um of their pins, 618 leaf nets
    pass flat timing func SS: 0.0115 ns      pass flat timing func FF: 0.0102 ns
    pass flat timing shift SS: 0.2518 ns     pass flat timing shift FF: 0.0102 ns
    pass clock balance u_slice0..3 SS: -3.0 to +1.6 ps (limit 15.0)
    pass clock balance u_slice0..3 FF: +5.3 to +9.4 ps (limit 15.0)
    PASS check-views (worst +1.06 ps slow, +1.97 ps aged slow, +0.65 ps fast)
    PASS check-handoff-sdc

The record check passed at both levels against runs/signoff.csv as renewed
on 586bd51. The top's power row there kept release 1.2's 246.8 mW, since
the partial run that renewed the rest had no slice run to take the slices'
power from; the release run's 246.58 mW lies within the check's 2%. The
pictures in runs/ come from the working build, whose layouts the run
reproduced.


Eleventh run, commit b4e72b3
----------------------------

``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout of
b4e72b3 with an empty build folder, with the release bars and nothing in
signoff/pending, took 40 minutes 38 seconds and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

Commit b4e72b3 holds release 1.3's RTL and the layouts that keep the
45 ps clock transition on every clock pin at SS, TT and FF
(runs/clock_slew.rst). Commit 040ab92, after the documents' commit,
changed only comments in the clock transition steps' scripts, and the
twelfth run signed it off as release 1.4. The power goals stay met: 53.45 mW against
57.5 at the slice and 246.38 mW against 266.0 at the top. Both routed DEFs
of the run are byte for byte those of the working build whose checks the
run record gives. Figures lines, as reported::

    cre_slice: synth_cells=43630 die_area_um2=20465 core_area_um2=19852 cell_area_um2=7977.6
      wire_length_um=4.3085e+05 power_mw=53.448 period_ns=0.952 setup_slack_ns=0.019262
      hold_slack_ns=0.009977 timed_endpoints=33990 exceptions=1 excepted_endpoints=0
    cre_top: synth_cells=13574 die_area_um2=1.1564e+05 core_area_um2=26159 cell_area_um2=4722.5
      wire_length_um=2.9299e+05 power_mw=246.38 period_ns=0.952 setup_slack_ns=0.036024
      hold_slack_ns=0.005515 timed_endpoints=34244 exceptions=13 excepted_endpoints=88 max_delays_ns=1.428

Own scripts::

    check_aging: pass, late cell derate 1.1235 on data and clock (both levels, both modes)
    XCHECK PASS at both levels; scan flush: 24 chain lines, 0 of 96 bits wrong each
    pass utilization 62.3% (8062 um2 of cells and taps over 12946 um2)
    PASS: 387 trunk nets on M5-M6 apart from stubs within 1.0 um of their pins, 463 leaf nets
    PASS: 394 trunk nets on M6-M7 apart from stubs within 1.0 um of their pins, 609 leaf nets
    PASS check-clock-slew: worst 41.0 / 34.8 / 33.4 ps (slice), 41.5 / 37.6 / 37.3 ps (top) at SS / TT / FF
    pass flat timing func SS: 0.0071 ns      pass flat timing func FF: 0.0069 ns
    pass flat timing shift SS: 0.2168 ns     pass flat timing shift FF: 0.0069 ns
    pass clock balance u_slice0..3 SS: -6.5 to -3.6 ps (limit 15.0)
    pass clock balance u_slice0..3 FF: +2.9 to +5.8 ps (limit 15.0)
    PASS check-views (worst +1.02 ps slow, +1.78 ps aged slow, +0.57 ps fast)
    PASS check-handoff-sdc

The record check passed at both levels against runs/signoff.csv as renewed
by whole runs of both levels on the same layouts. The pictures in runs/
come from the working build, whose layouts the run reproduced.


Twelfth run, commit 040ab92: release 1.4
----------------------------------------

The comments of the three clock transition scripts were rewritten to state
the rule that each step keeps; no command changed. Since a stage's hash
takes its scripts' text, the run rebuilt the layout from the clock tree on.
``make -j4 signoff SIGNOFF_ARGS="-j 10 --release"`` from a clean checkout of
040ab92 with an empty build folder, with the release bars and nothing in
signoff/pending, took 40 minutes 1 second and make ended with exit 0.

=========  ===========================================================  ===========
Level      Sign-off command                                             Own scripts
=========  ===========================================================  ===========
cre_slice  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,    pass
           rebuilt, levels, faults
cre_top    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,    pass
           rebuilt, faults
=========  ===========================================================  ===========

Commit 040ab92 is therefore release 1.4. Both routed DEFs are byte for byte
those of the eleventh run, and the figures lines, the own scripts' lines
and the record check read as in the eleventh run.
