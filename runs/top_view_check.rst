Top views against flat timing
=============================

The chip team times the top through its LEF and Liberty views, so we check
that those views say what flat timing of the same ports says. ``make
check-views`` reads the top's slow, aged slow and fast Liberty and builds a flat session
for each corner, as ``make flat-timing`` does (both final netlists, the top's
SPEF and each slice's SPEF on its instance, parasitics before constraints).
The session reads the same constraints as the views (flow/cre_top/views.sdc),
so it is timed without derates, like the views.

For every functional input (``ntf_*``, ``rtx_credit``, ``wnd_credit``,
``strap_*``) it compares the setup and hold tables against ``clk_core`` with
the flat figure, rising and falling. For every functional output it compares
the clock-to-output table, the late one at slow and the early one at fast.
The scan ports, the resets and the clocks are left out. Each table is read at
the flat session's slews on the two pins and, for an output, at the port net's
capacitance with the constraints' 5 fF load.

Run
---

We ran it on a previous routed build of both levels, not rebuilt here. The
top's views came from that build's ``6_final.odb`` through
flow/scripts/views.tcl, one corner a session, as ``make handoff`` writes
them.

How the views count
-------------------

Our first figures, worked by hand at slow, counted from the clock edge and
so took in the driving cells that the constraints put on every input. The
setup and hold of ``ntf_data[5]`` and the clock-to-output of ``rtx_data[5]``
came out 3 to 4 ps off the views, by the delay of those cells (6.9 ps on
``ntf_data[5]``, 3.2 ps early and 4.2 ps late on ``clk_core``). The view's tables start at
its pins and are indexed by the slew there, so the check now measures from the
port pins. The residue is below 0.8 ps.

Result
------

Of the 129 ``ntf`` inputs, 41 drive nothing (the unused fields of the
notification word) and have no arc in either view. Only such an input may
lack an arc. Any other port without an arc, a line of the view that does not
parse, or a run that stops fails the check.

=====  ===========================  ========  ==================================
Group  Ports (inputs, outputs)      Corner    Worst difference, view less flat
=====  ===========================  ========  ==================================
ntf    129 (41 unused), 1           slow      +0.75 ps, ``ntf_data[10]`` setup fall
rtx    1, 65                        slow      +0.70 ps, ``rtx_data[33]`` late fall
wnd    1, 65                        slow      +0.69 ps, ``wnd_data[28]`` late fall
strap  16, 0                        slow      +0.11 ps, ``strap_rtx_credits[6]`` hold rise
ntf    129 (41 unused), 1           fast      +0.47 ps, ``ntf_data[10]`` setup fall
rtx    1, 65                        fast      -0.42 ps, ``rtx_data[56]`` early rise
wnd    1, 65                        fast      -0.43 ps, ``wnd_data[59]`` early rise
strap  16, 0                        fast      +0.08 ps, ``strap_wnd_credits[0]`` setup fall
=====  ===========================  ========  ==================================

The tolerance is 5 ps, below the 8 ps hold uncertainty and well above this
residue.

A wrong view
------------

tests/views/scale_port_arcs.py made a copy of the slow view with every table
of ``ntf_data[5]`` scaled by 1.2, and the check was pointed at it
(``VIEW_CHECK_DIR``)::

    FAIL view slow ntf: 129 inputs (41 drive nothing and have no arc), 1 outputs, 354 figures, worst +14.69 ps at ntf_data[5] hold rise, tolerance 5.0 ps
    pass view slow rtx: 1 inputs, 65 outputs, 134 figures, worst +0.70 ps at rtx_data[33] late fall, tolerance 5.0 ps
    pass view slow wnd: 1 inputs, 65 outputs, 134 figures, worst +0.69 ps at wnd_data[28] late fall, tolerance 5.0 ps
    pass view slow strap: 16 inputs, 0 outputs, 64 figures, worst +0.11 ps at strap_rtx_credits[6] hold rise, tolerance 5.0 ps
    pass view fast ntf: 129 inputs (41 drive nothing and have no arc), 1 outputs, 354 figures, worst +0.47 ps at ntf_data[10] setup fall, tolerance 5.0 ps
    pass view fast rtx: 1 inputs, 65 outputs, 134 figures, worst -0.42 ps at rtx_data[56] early rise, tolerance 5.0 ps
    pass view fast wnd: 1 inputs, 65 outputs, 134 figures, worst -0.43 ps at wnd_data[59] early rise, tolerance 5.0 ps
    pass view fast strap: 16 inputs, 0 outputs, 64 figures, worst +0.08 ps at strap_wnd_credits[0] setup fall, tolerance 5.0 ps
    FAIL check-views

The setup tables of that port lie near zero, so scaling moved them by less
than a picosecond. The hold tables, near 80 ps, moved by 15 ps. A copy with a
line that does not parse, an empty file, a missing file and a copy without the
hold arc of ``ntf_valid`` each failed too.

Aged slow view
--------------

The hand-off carries an aged slow view of each level, ``cre_slice_slow_aged``
and ``cre_top_slow_aged``, with the 7% aging of the hand-off sheet's timing
targets on every cell delay and no OCV, so that the level above adds its own
derates as it does for the other views.

The first aged view was written from the slow libraries with the aging as a
late cell-delay derate. The view writer leaves set_timing_derate out of what
it writes (an upstream report says so), and on the 86d9979 layout the check
caught it: the constraint arcs of the inputs moved, but every clock-to-output
arc kept its unaged value, 42 to 43 ps below flat aged timing::

    FAIL view slow_aged ntf: 129 inputs (41 drive nothing and have no arc), 1 outputs, 354 figures, worst -42.50 ps at ntf_ready late rise, tolerance 5.0 ps
    FAIL view slow_aged rtx: 1 inputs, 65 outputs, 134 figures, worst -43.38 ps at rtx_data[63] late rise, tolerance 5.0 ps
    FAIL view slow_aged wnd: 1 inputs, 65 outputs, 134 figures, worst -42.35 ps at wnd_valid late rise, tolerance 5.0 ps
    pass view slow_aged strap: 16 inputs, 0 outputs, 64 figures, worst +0.19 ps at strap_wnd_credits[0] setup fall, tolerance 5.0 ps
    FAIL check-views

The aged views are now written from aged copies of the slow libraries, made
at build time by ``scripts/age_liberty.py`` (every cell_rise and cell_fall
table times 1.07, transitions and constraint tables left as they are, as a
cell-delay derate leaves them), the top's session reading the slice's aged
view. The check times the aged view against a flat session at SS with every
cell delay derated by 1.07, early and late. On the same layout::

    cell delays derated by 1.07
    pass view slow_aged ntf: 129 inputs (41 drive nothing and have no arc), 1 outputs, 354 figures, worst +2.00 ps at ntf_ready late fall, tolerance 5.0 ps
    pass view slow_aged rtx: 1 inputs, 65 outputs, 134 figures, worst +1.90 ps at rtx_valid late rise, tolerance 5.0 ps
    pass view slow_aged wnd: 1 inputs, 65 outputs, 134 figures, worst +2.03 ps at wnd_data[63] late fall, tolerance 5.0 ps
    pass view slow_aged strap: 16 inputs, 0 outputs, 64 figures, worst +1.00 ps at strap_rtx_credits[6] hold fall, tolerance 5.0 ps
    PASS check-views

The aged view's clock-to-output of ``ntf_ready`` reads 541.4 ps at the least
slew and load, against 506.9 ps in the slow view; the slice's aged mean
insertion is 224.8 ps and the top's 407.4 ps. The scaler stops on a value
that is not a number, a statement or group left open and a file with no
delay table; it failed on a copy whose table held a word.

The aged view's worst difference, 2.0 ps, is larger than the slow view's
(0.72 ps in the 07c7d4f run). The aged view runs in ``make check-views``,
and so in ``make signoff``, beside the slow and fast ones, from the run on
0dcd681 on; the run on 86d9979 wrote no aged view.

Where the aged view's extra 1.3 ps comes from
---------------------------------------------

On the release build (commit 0120f7c) we ran scripts/check_views.tcl once
more on the aged view, with one change made for the experiment and not
committed: the flat session read the aged libraries of build/aged_libs,
which the view was written from, in place of the kit's slow libraries, and
set no derate. The view then agreed with flat timing as closely as the
unaged slow view does::

    pass view slow_aged ntf: ... worst +0.76 ps at ntf_ready late fall, tolerance 5.0 ps
    pass view slow_aged rtx: ... worst +0.78 ps at rtx_data[24] late rise, tolerance 5.0 ps
    pass view slow_aged wnd: ... worst +0.78 ps at wnd_data[53] late fall, tolerance 5.0 ps
    pass view slow_aged strap: ... worst +0.17 ps at strap_wnd_credits[0] setup fall, tolerance 5.0 ps

So the view writer adds nothing for the aging. The extra 1.3 ps lies between
the two ways of aging the cells: scaled delay tables give clock-to-output
times up to 1.3 ps later than the kit's tables with a 1.07 derate on each
finished cell delay. The likely cause is the delay calculator, which fits
each driver's model to its delay table, so a scaled table also changes the
wire delay behind the driver, while a derate scales only the cell's own
delay. We did not separate the two further. The difference is positive at
the worst port of each group, so the aged view is the later, and for the
chip's setup the safer, of the two. The committed check keeps the derated
flat session, since sign-off ages its timing by derates.

Not checked
-----------

The typical view, the scan ports, the resets and the clocks are not compared.
The fast view's late clock-to-output and the slow view's early one are not
compared either. We did not look at whether any of the compared ports' worst
paths cross a slice, where the slice's own views would add their error.
