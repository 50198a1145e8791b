Hand-off constraints by mode
============================

Until now ``make handoff`` copied the layout's final SDC of each level, and
that was all the chip team got by way of constraints. It is the functional
mode only, at the slow corner only, with the multicycles that the layout puts
on the scan inputs, no case analysis on ``scan_en``, and a ``vclk_core``
latency measured at global route (404.5 ps at the top, where the routed
top's SPEF gives 395.5 ps). Our sign-off constraints in
constraints/ can't stand in for it either, because the port budgets source
the sign-off command's own Tcl file from its install folder to measure that
latency, and a chip team has no such folder.

Fix
---

``make handoff`` now writes twelve files, ``LEVEL_MODE_CORNER.sdc`` for both
levels, both modes and the slow, typical and fast corners. Each is written in
a session of its own (scripts/handoff_sdc.tcl). It reads the routed database
with the corner's libraries and the hand-off SPEF, sets what the sign-off
command sets for that mode and corner (the corner role, ``SCAN_EN`` 0 in
functional mode, the tree built), reads the mode's sign-off constraints and
writes them back out with write_sdc. The latency, the derates and the case
analysis then stand in the file as values. A ``set_units -time ps
-capacitance fF`` line is added after ``current_design``, because write_sdc
writes numbers in the session's units without naming them. Why there is a file
per corner is said in Forsterite-CRE integration notes, Constraints by mode.

``make check-handoff-sdc`` reads each file once in sta, in a session that
holds the hand-off netlist, SPEF and slice views and the kit's libraries of
that corner, and nothing else (scripts/check_handoff_sdc.tcl). It fails on a
line that sources a file, runs a proc or reads the environment, on an error
or warning while reading, on a port or endpoint that check_setup finds
unconstrained, and on negative slack.

Run
---

On the release 1.0 build (the layout of commit 0120f7c), copied to a cache
folder of its own, with this branch at 081b830. Every stage hash of both
levels matched the copied stamps, so no layout stage ran, and ``make
handoff`` took one minute. The aged slice view, written again with 4 threads
in place of 8, came out identical to the release's, as did every other
Liberty view and LEF. The whole check took about seven minutes::

    read cre_slice_func_slow.sdc: 837 commands, no error or warning
    check_setup clean: every port and endpoint constrained
    cre_slice func slow setup: +6.4 ps
    cre_slice func slow hold: +22.6 ps
    ...
    read cre_top_func_fast.sdc: 989 commands, no error or warning
    check_setup clean: every port and endpoint constrained
    cre_top func fast setup: +276.7 ps
    cre_top func fast hold: +11.3 ps
    ...
    PASS check-handoff-sdc

Every file was read without error or warning and left no port or endpoint
unconstrained. The sign-off figures in the table come from the release run's
own sessions on its own extraction.

==========  =====  ========  ===========  =========  =================  =================
Level       Mode   Corner    Latency, ps  Commands   Setup, ps          Hold, ps
                                                     (sign-off)         (sign-off)
==========  =====  ========  ===========  =========  =================  =================
cre_slice   func   slow      227.5        837        +6.4 (+18.8)       +22.6 (+22.5)
cre_slice   func   typical   161.9        836        +258.7 (+262.6)    +17.9 (+17.8)
cre_slice   func   fast      129.4        836        +338.1 (+340.7)    +11.3 (+11.0)
cre_slice   shift  slow      227.5        837        +7580.1 (+7586.0)  +22.6 (+22.5)
cre_slice   shift  typical   161.9        836        +7729.4 (+7732.6)  +17.9 (+17.8)
cre_slice   shift  fast      129.4        836        +7796.6 (+7798.5)  +11.3 (+11.0)
cre_top     func   slow      395.5        990        +59.0 (+58.6)      +27.3 (+26.8)
cre_top     func   typical   285.9        989        +213.1 (+211.8)    +19.0 (+18.8)
cre_top     func   fast      231.6        989        +276.7 (+275.5)    +11.3 (+10.5)
cre_top     shift  slow      395.5        988        +267.4 (+270.3)    +27.3 (+26.8)
cre_top     shift  typical   285.9        987        +348.1 (+349.8)    +19.0 (+18.8)
cre_top     shift  fast      231.6        987        +385.4 (+386.5)    +11.3 (+10.5)
==========  =====  ========  ===========  =========  =================  =================

Where the figures part from sign-off
------------------------------------

The slice's setup at the slow corner reads 12.4 ps below sign-off's, on the
same path (``u_bitmap.s4_position[0]`` to the write data of the bitmap memory
``g_bitmap[1]``). The data arrives 12.1 ps later, and the net loads along
it are 3 to 4% larger (3.13 against 3.05 fF on the first net). The hand-off SPEF
comes from the layout's extraction, and sign-off extracts again with its own
tool. To tell the SPEF from the constraints, we pointed the check once at a
folder where the two SPEF files were sign-off's slow-corner extraction and
everything else the hand-off's. The slice then read +18.8 ps setup and
+22.5 ps hold, as sign-off does, and the top +59.9 and +26.8 ps. The top's
remaining 1.3 ps lies on an input port path (``strap_rtx_credits``), and it
is the latency. The mean arrivals on the two extractions differ by up to
1.6 ps (at SS the slice's 227.5 ps against 225.9 ps, the top's 395.5 ps
against 396.8 ps), and sign-off's later ``vclk_core`` edge at the top takes
1.3 ps from an input.

We also compared each file with the constraints as the sign-off sessions read
them, numbers aside. They hold the same commands, apart from the latency
value, the register that chain 19's ports count from (the two tools pick
different ones near the mean), and the derates that sign-off's top session
also puts on the slice's memories, which the top does not contain.

Bad inputs
----------

We pointed the check (``HANDOFF_SDC_CHECK_DIR``) at a copy of the hand-off
with three faults. ``cre_slice_func_slow.sdc`` had ``source
/opt/signoff/sdc.tcl`` after its units line, which this machine can resolve,
``cre_top_func_fast.sdc`` named the port ``rtx_credits`` for ``rtx_credit``,
and ``cre_top_shift_typical.sdc`` was missing::

    FAIL cre_slice func slow: line 8 is not self-contained (source): source /opt/signoff/sdc.tcl
    FAIL cre_top shift typical: no file /tmp/badsdc/cre_top_shift_typical.sdc
    FAIL cre_top func fast: 3 warnings while reading cre_top_func_fast.sdc
    unconstrained: rtx_credit
    FAIL cre_top func fast: 1 unconstrained ports, endpoints or clocking faults
    FAIL check-handoff-sdc: 3 files failed

In the first version only the read caught the misspelt port. sta reports a
name that matches nothing as a warning, and check_setup, asked only for
unconstrained endpoints, found none, because the port's paths end on
registers that other paths constrain. The check now asks check_setup for
ports without delays as well, so the fault shows twice. A
session run without sta on the path wrote no verdict, and that file failed
too.

Not checked
-----------

The sign-off command still reads the constraints in constraints/ and was not
run on the new files. The files were read only in sta, not in another timing
tool, and the typical files are timed but compared with nothing beyond the
table above. Chain 19's lines name a register pin of the netlist, so they
fail in a session that has only the top's Liberty view, and that case was not
tried. The check runs in ``make signoff`` from release 1.1 on, and not in CI.

Release 1.1
-----------

On the first release run of the clock-gated design (4e1ed47) the check
failed on the slice's shift files, 8,884 endpoints untimed, all of them
behind a clock gate: ``scan_en`` was held at 1 by case analysis, which held
the gates' test enables too, and the timer then found no path through a gate
(runs/clock_gating.rst, Shift mode). Sign-off's own shift checks had passed
on the same constraints, so the gap showed only here. The shift constraints
now leave ``scan_en`` free.

On 4e1ed47 every functional file of both levels passed. We then read the
slice's shift files with ``scan_en`` free by hand, in the same kind of
session: +6,758 ps of setup at SS and +9.6 ps of hold at FF, with every
endpoint timed. In the release run of 1.1 (ce6eca9) all twelve files
passed (``PASS check-handoff-sdc``), with these worst slacks:

===========  ==============  ==============  ==============  ==============
Level        func setup SS   func hold FF    shift setup SS  shift hold FF
===========  ==============  ==============  ==============  ==============
cre_slice    +12.5 ps        +9.6 ps         +6,758.3 ps     +9.6 ps
cre_top      +82.2 ps        +11.8 ps        +299.4 ps       +11.8 ps
===========  ==============  ==============  ==============  ==============

The slice's setup on the hand-off SPEF stays below sign-off's (+25.6 ps), as
at release 1.0.
