Top views against flat timing
=============================

The chip team times the top through its LEF and Liberty views, so we check
that those views say what flat timing of the same ports says. ``make
check-views`` reads the top's slow and fast Liberty and builds a flat session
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

Not checked
-----------

The typical view, the scan ports, the resets and the clocks are not compared.
The fast view's late clock-to-output and the slow view's early one are not
compared either. We did not look at whether any of the compared ports' worst
paths cross a slice, where the slice's own views would add their error.
