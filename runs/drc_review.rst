DRC on further window draws
===========================

The sign-off DRC on ASAP7 runs the flow's KLayout deck on a sample of 10 um
windows: 45 of the slice's 224 and 240 of the top's 1,200. The whole sign-off
runs judge one draw. An earlier top run found M4.W.3 markers that the slice's
own draw had missed, so we ran the DRC check alone on further draws of the
same routed layouts (commit 841f3cb, unchanged since the whole runs), with
`--only drc` and the sign-off command's `--seed` option, which draws other
windows.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Verdict
     - Markers in stock-broken rules (not judged)
     - Time
   * - cre_slice
     - seed 2
     - 45 of 224
     - PASS, 3 of 3 items
     - 52,307 in 13 rules
     - 1,151 s
   * - cre_slice
     - seed 3
     - 45 of 224
     - PASS, 3 of 3 items
     - 49,929 in 13 rules
     - 1,088 s
   * - cre_top
     - seed 2
     - 240 of 1,200
     - PASS, 3 of 3 items
     - 321,029 in 14 rules
     - 4,812 s

With the whole runs' own draws, the slice has now been checked on three draws
and the top on two. The draws may overlap, so this covers at most 135 of the
slice's windows and 480 of the top's, and the rest of each die is still
unchecked. A full pass over the top's 1,200 windows would take about five
hours on this machine at six cores, and was not run.

Released layouts
----------------

The layouts of release 1.0 (commit 0120f7c) differ from those above, so we
drew windows again on the release run's own build, with the same command
(``signoff run signoff/LEVEL.toml --only drc --seed N``, each into a folder
of its own). Every draw passed, with no marker outside the rules that stock
blocks break.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows each
     - Verdict
     - Markers in stock-broken rules (not judged)
     - Time each
   * - cre_slice
     - release run, seeds 2 to 9
     - 42 of 210
     - PASS, 3 of 3 items, every draw
     - 52,863 to 55,647 in 11 to 13 rules
     - 409 to 622 s
   * - cre_top
     - release run, seeds 2 to 5
     - 240 of 1,200
     - PASS, 3 of 3 items, every draw
     - 301,418 to 316,467 in 15 rules
     - 1,704 to 2,121 s

The draws may overlap, and the command does not say which windows it drew,
so the nine draws of the slice cover at most all of its 210 windows and the
five of the top at most all of its 1,200. If each draw were independent and
uniform, nine draws would reach about 87% of the slice's windows and five
about 67% of the top's. The rest of each die is unchecked by the deck.
