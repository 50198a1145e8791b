Clock balance across the hierarchy
==================================

The top balances its own registers against the slices' published insertion
delay, so that a word crossing the slice boundary sees the two ends clocked
within 15 ps of each other. Sign-off times the top through the slice's
timing views and counts only the top's own registers, so we judge the
balance in our flat session (``make flat-timing``), with both final
netlists and their extracted parasitics. For every slice it compares the
mean arrival at the slice's registers with the mean arrival at the top
registers that send to it or take from it, and the arrival at the slice's
clock pin plus the published insertion with the arrival at its registers.

Views without wires
-------------------

The first flat runs read the slice's views as 166 ps of insertion at SS.
The view session had extracted the slice but never loaded the result, so
the views were timed with no wire delay. The view script now writes the
SPEF and reads it back before ``write_timing_model``. The published
insertion rose to 223.2 ps at SS (166.1 typical, 133.8 fast), and the top
rebuilt on those views met flat timing where it had missed by 2.85 ps.

Balancing the top's registers
-----------------------------

Our tree script adds head buffers above the top's register tree until the
slices' estimated arrival and the registers' agree within the limit. Each
buffer moves the registers by about 18 ps.

=========================================  ============  ===============  ===============
Attempt                                    Head buffers  Estimate (ps)    Flat, SS (ps)
=========================================  ============  ===============  ===============
Stop within 15 ps, derated estimate        4             within 15        +20.0 to +22.1
Stop within 15 ps, no derates (822a01c)    4             +6.7 to +10.1    +20.0 to +22.1
One more while the latest comes nearer     5             -8.2 to -11.6    +2.9 to +5.4
=========================================  ============  ===============  ===============

The estimate at the tree puts the slices' clock pins 8 to 13 ps earlier
than extraction does, so a balance that looks centred at the tree comes
out late by that much. The rule now adds a buffer while the worst slice is
more than half a step late and no slice would become more than the limit
early. The tree step's log shows the five rounds::

    [INFO FLW-0048] block clocks (ps): u_slice0 172.2 + 223.2 against 386.4 (+8.9), u_slice1 171.8 + 223.2 against 384.9 (+10.1), u_slice2 171.7 + 223.2 against 386.6 (+8.3), u_slice3 171.4 + 223.2 against 387.9 (+6.7)
    [INFO FLW-0048] block clocks (ps): u_slice0 172.2 + 223.2 against 404.7 (-9.4), u_slice1 171.8 + 223.2 against 403.2 (-8.2), u_slice2 171.7 + 223.2 against 404.9 (-10.1), u_slice3 171.4 + 223.2 against 406.2 (-11.6)

Result
------

Flat timing of the rebuilt top (``make flat-timing``)::

    pass flat timing func SS: 0.0095 ns
    pass clock balance u_slice0 SS: +5.4 ps from its top neighbours (limit 15.0)
    pass clock insertion u_slice0 SS: 225.4 ps against the published 223.2 (limit 5.0)
    pass clock balance u_slice3 SS: +2.9 ps from its top neighbours (limit 15.0)
    pass flat timing func FF: 0.0110 ns
    pass clock balance u_slice2 FF: +8.7 ps from its top neighbours (limit 15.0)
    pass clock insertion u_slice0 FF: 134.7 ps against the published 133.8 (limit 5.0)
    pass flat timing shift SS: 0.2675 ns
    pass flat timing shift FF: 0.0110 ns

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Balance, SS                 +20.0 to +22.1 ps   +2.9 to +5.4 ps
Balance, FF                 +16.4 to +18.7 ps   +7.4 to +8.7 ps
Insertion, SS               225.5 ps            225.4 to 225.5 ps
Flat setup, func SS         +9.5 ps             +9.5 ps
Flat hold, func FF          +18.0 ps            +11.0 ps
==========================  ==================  ==================

The worst setup path lies inside the slices (a bitmap memory's write
data), and the worst hold end is a scan input inside slice 3. Across the
boundary the worst paths at SS are the strip's operation register into
``u_slice0/u_ingress.in_word[4]`` (283.9 ps) and slice 0's
``u_output.upd_data[50]`` into the strip's update FIFO (115.0 ps). At FF the
worst boundary hold is 74.8 ps, into ``u_slice3/u_ingress.in_word[4]``.

The balance is judged at SS and FF only, and the check is seen to fail
(the earlier rows above, with ``clock_balance`` listed as pending). Our
balance rests on the tree step's placement estimate being 8 to 13 ps early,
which held on this layout; a layout where it does not can pass at the tree
and fail here, and the check will then show it.

Strap inputs after the fifth buffer
-----------------------------------

Sign-off's timing on the rebuilt top (``--only slack,clocks,electrical,corners,drc``)
then failed setup at SS by 6 ps on two static inputs::

    fail setup/func/SS: -0.00596 ns (at least 0), strap_rtx_credits[3] to u_rtx_port.credits[3]$_DFF_P_/D; 2 of 13640 endpoints miss, by 0.01084 ns in all

The path carries six hold buffers (262 ps at SS) in front of the credit
register. The layout times both corners in one session, where vclk_core
gets the fast corner's mean arrival (248 ps) as its early latency, so the
hold check at the slow corner asks the straps for about 170 ps more delay
than sign-off does, one corner a session. The fifth head buffer made that
gap larger. The routed repair that the slice already had now runs on the
top as well, and sign-off's timing on the result passes (``--only
slack,clocks,electrical``, commit 0acecb7):

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Setup, func SS              -6.0 ps         +2.7 ps
Hold, func FF               +17.9 ps        +17.9 ps
Flow's final WNS            -8.65 ps        0
==========================  ==============  ==============

The same DRC run found no M4.W.3 marker on the 240 windows it checked, so
the 0.12 um memory straps cleared that rule at the top. The hold padding
of static inputs at the slow corner stays as a known cost of timing both
corners in one session.
