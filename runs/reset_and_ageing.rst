Core reset pulse and ageing under time-base resets
==================================================

Release 1.3 mends two faults of release 1.2's RTL and lays both levels out
again. The testbench cases that show them, and the layout runs that
followed, are recorded here.

A core reset low at a single edge
---------------------------------

With words waiting at both output ports, a pulse on ``rst_core_n`` that
one rising edge samples low sent a word of all zeros on ``rtx_*`` and
``wnd_*`` at edge 4. The synchronizer's last stage is low for one cycle only
after such a pulse, while the datapath reset and the credit flag follow a
cycle behind it, so the credit port's valid flop set again at edge 3 with
its data cleared. The new ``core_reset`` case gives eight such pulses at
different phases of the fall and the rise, with trims at one a cycle and
prompt credits, and on release 1.2's RTL it failed at every one:

.. code-block:: text

   ERROR cycle 4769: one-edge reset 0, edge 4: port open, ntf_ready 0 rtx_valid 1 0000000000000000 wnd_valid 1 0000000000000000
   ERROR cycle 4769: one-edge reset 0, edge 4: malformed word 0000000000000000 on rtx
   ERROR cycle 4769: one-edge reset 0, edge 4: malformed word 0000000000000000 on wnd
   one-edge resets with words waiting: 8 edges with a port open, 16 malformed words, receivers dropped 8 rtx and 8 wnd words at edge 1

The valid flop now also takes the datapath reset, and the case passes: no
port is open from edge 2 to edge 8 and every word is well formed. The word
that each port still moves at edge 1 is dropped by the receivers, as the
interface's integration rule now says.

Ageing under time-base resets
-----------------------------

Release 1.2 took a sweep from a +1 step of the accepted time base that
toggled bit ``sweep_bit``, and set every seen flag at a jump. Resets of the
time base less than 2^``sweep_bit`` counts apart, or the pin held low, gave
no toggle at all, so a quiet flow stayed anchored and its later trims were
taken as stale. The two new ``ts_reset`` cases, at ``sweep_bit`` 6, failed
on release 1.2's RTL:

.. code-block:: text

   ERROR cycle 5744: time base reset every 47 ticks: flow 110 reads anchored 1 after 8 quiet sweeps, expected 0
   ERROR cycle 5822: time base reset every 47 ticks: flow 110 sent 0 window updates for its trim past half the range, expected 1
   ERROR cycle 5839: time base reset every 47 ticks: slice 2 stale count rose from 89 to 90 with the trim of flow 110
   ERROR cycle 7690: time base held in reset: flow 115 reads anchored 1 after 7 quiet sweeps, expected 0
   ERROR cycle 7768: time base held in reset: flow 115 sent 0 requests for its trim past half the range, expected 1

The age sweep now counts core cycles from the last core reset, every
2^(``sweep_bit`` + 2) cycles, and the time base plays no part in it (plan,
Flow flags and the age sweep). The review of that change (A1 to A6 in the
design review) found that a stale trim in S1 at a sweep held a quiet flow
for another interval, so S0 now also skips the cycle before a sweep and
only activity in S2 holds one. Both cases, the R22 case next to them and
the review's stale-trim case pass. The pipeline model, with the new stall
and guard, passes a new check that a quiet flow owing nothing is unanchored
at its second sweep, and fails it with the old S1 term.

The first bench of the new rule placed sweeps one edge late (edge 7 plus
whole intervals). The review's stale-trim case failed at one phase of one
slice, a probe showed the flags change at edge 6 plus whole intervals, and
the interface now says so.

Layout
------

Both levels were laid out again from synthesis. The trunk layer report
failed on the first layouts:

.. code-block:: text

   cre_slice
   FAIL: clknet_1_0_0__07090_ joins pins clkbuf_1_0_0__07090_/Y, clkbuf_2_3__f__07090_/A below M5 (M4 0.08, M3 0.04, M2 0.56 um)
   FAIL: clknet_5_5_0_clock_tap_4 joins pins clkbuf_5_5_0_clock_tap_4/Y, clkbuf_6_5__f_clock_tap_4/A below M5 (M3 0.05, M2 0.09 um)
   cre_top
   FAIL: clknet_1_0__f__07221_ has 0.15 um on M5 at (380.74 33.60)-(380.76 33.76), 1.77 um from its pin
   FAIL: clknet_1_0__f__07222_ has 0.12 um on M4 at (382.75 35.57)-(382.87 35.59), 1.88 um from its pin

The slice's joins were between buffers 0.43 um apart and abutting, two of
33 clock cells that the spacing step had left near another of their trunk
nets, because the legalizer pushed them back or their rows were full. The
top's two buffers sat under the M6 strap pair, and their way up ran 1.8 um
along M4. Routing the nets again alone left the same faults in three
rounds. Routing them again with the 2,092 nets that had wire within 2 um of
their pins made it worse, 13 nets off in the slice, most of them M4 hops
between two M5 vias, and that change was dropped. What cleared it:

- The spacing step runs up to six passes. On the final slice the cells
  still near another of their trunk nets went 27, 16, 7, 9 and 0.
- A trunk net still off its layers after routing alone moves the clock cell
  at the fault to the nearest free sites, 0.5 um or more away and two rows
  or more from the second move. At the top a buffer moved 0.5 um, then
  another row, and a clock gate 3.7 um along its row; each net then routed
  on its layers.
- In the slice's full rows no free site lay within 10 um, and the repair
  after the tree had pushed a buffer back against its driver. The ECO
  mirrors such a cell in place, which takes its input pin to the far side
  of the cell, and the net then routed on its layers.

The forwarding fix (A1) changed the netlist once more, so the final
layouts are the third of the new RTL. Their ECO logs read::

   cre_slice  trunk ECO round 1: 2 trunk nets off M5-M6: clknet_leaf_1_clock_tap_4, clknet_0__07082_
              trunk ECO round 2: 1 trunk nets off M5-M6: clknet_0__07082_
              trunk ECO round 2: clkbuf_leaf_3__07082_ mirrored to R180 for clknet_0__07082_
              trunk ECO round 3: 0 trunk nets off M5-M6
   cre_top    trunk ECO round 1: 0 trunk nets off M6-M7

Sign-off's slow-corner slew check then failed at the top: the tree had put
a BUFx2 on four BUFx12f inputs near ``u_spill_b``, 76.1 ps against the
75 ps that sign-off holds the slow corner's pins to. The flow's own report
had shown it since the tree (75.1 ps against the 45 ps clock limit), which
no step repaired, since repair leaves clock nets alone. The tree step now
gives such a buffer the next larger size, and the net reads 55.3 ps.

One attempt on the way is worth keeping in mind. With the slew step's
legalization run unconditionally, the slice's repair after the tree took a
different course: it rebuilt the logic behind ``op_valid`` without its port
buffer and left a BUFx2 on a 20 um net at 151 ps. The stage reports, which
estimate the wires from placement, did not show it, and only the final
extraction and sign-off's electrical check did. The legalization now runs
only when a buffer changed, and the slice's routed DEF is byte for byte the
one before the step.

Results
-------

The release run on 586bd51 gave SIGNOFF PASS at both levels, and every own
script passed (runs/signoff_one_commit.rst, tenth run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (8a41e92)
     - Release 1.3 (586bd51)
   * - Setup, SS aged: slice / top / flat
     - +14.4 / +65.4 / +0.6 ps
     - +24.4 / +97.3 / +11.5 ps
   * - Hold, FF: slice / top / flat
     - +8.9 / +11.6 / +9.5 ps
     - +10.5 / +11.5 / +10.2 ps
   * - Instances as placed, slice / top
     - 66,647 / 27,935
     - 64,704 / 27,317
   * - Hold buffers, slice / top
     - 2,445 / 3,864
     - 2,425 / 3,459
   * - SLVT share, slice / top
     - 14.7% / 6.5%
     - 23.1% / 7.5%
   * - Slice utilization
     - 63.6%
     - 62.2%
   * - Power, slice / top
     - 53.6 / 246.8 mW
     - 53.5 / 246.6 mW
   * - Trunk below the trunk layers beyond stubs, slice / top
     - none / none
     - none / none
   * - Clock balance, SS / FF
     - -8.9 to -0.4 / +0.7 to +7.3 ps
     - -3.0 to +1.6 / +5.3 to +9.4 ps
   * - Mutants, slice / top
     - 28 of 30, 20 of 20 / 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 / 30 of 30, 20 of 20

The slice's SLVT share rose with the new netlist, and stays well inside the
28% limit. What went unchecked: the four-cycle spacing of sweeps and the
exact edge of a sweep have no test at the ports; the DRC deck ran on the
sign-off runs' own sampled windows only.
