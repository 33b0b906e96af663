Flat annotation
===============

The flat sessions time the routed top with its four routed lanes from the
sign-off outputs of both levels. Each level is extracted alone, so a net
that crosses a lane pin has two halves: the top's wire from its driver to
the pin, in the top's SPEF, and the lane's wire from its port to its loads,
in the lane's SPEF.

Miss
----

The sessions read each lane's SPEF under its instance (``-path u_laneK``)
and then the top's SPEF. The timer does not join the two halves of a
boundary net, so every net across a lane pin, among them the swap strobe,
the exchange buses, the lane outputs and the lanes' clock pins, lacked the
wire on one side of the pin. On the sign-off outputs of commit 8fd6799, as
on the earlier layouts, the session printed::

    unannotated drivers: 36, partially annotated: 1548
    FAIL: more than 20 drivers without full parasitics (see .../annotation_func_slow.txt)

It allowed 20 such drivers, on the belief that tie cells and constant nets
at the lane pins carry no wire.

Fix
---

``scripts/join_spef.py`` writes one SPEF of the whole design for each
corner before the sessions run (``make flat-timing``). The top's header,
ports and nets are kept. Every lane net is written once for each instance,
with its name and its instances under the instance path (``u_lane0/...``).
A lane net on a port is joined with the top's net on that lane pin into one
D_NET: the lane's port node becomes the top's node of the instance pin, the
lane's internal nodes are numbered on from the top's, and the total
capacitance is the sum of the parts. A top net on several lane pins takes
the lane part of each of them.
The script fails on units that differ, a lane pin without a port net in the
lane, a lane net that would join two top nets, or a line it cannot read.

The session reads this one SPEF, and fails on any warning while reading it,
on a driver without parasitics and on a partly annotated driver
(``report_parasitic_annotation``). A driver whose net has no load at all
carries no wire to extract, and is counted apart: the unused carry and sum
outputs of 32 adder cells and the four unread address inputs
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``).

Results
-------

On the sign-off outputs of commit 8fd6799 (run ``base``), the join gave
28,755 top nets, 147,568 lane nets in four instances and 1,548 joined nets.
Both sessions of each mode printed::

    unannotated drivers: 0, partially annotated: 0, drivers of nets without a load: 36

The sign-off extraction writes the same SPEF for every corner, so the slow
and fast sessions differ only in their libraries.

=============================  ==================  ==================
figure, func, slow corner      halves apart        one joined SPEF
=============================  ==================  ==================
unannotated drivers            36                  0 (36 without load)
partially annotated drivers    1,548               0
setup WNS                      -132.4 ps           -154.8 ps
swap strobe setup              +74.8 ps            +76.2 ps
exchange into lanes, setup     +34.8 ps            -10.9 ps
latest lane register (late)    504.6-520.7 ps      525.2-542.1 ps
=============================  ==================  ==================

Both columns are flat sessions on the sign-off outputs of commit 8fd6799,
the left one with the session as it was before the join. In the left
column each lane clock pin's net lacked the lane's wire from the pin to its
first clock buffer, both as delay and as load on the top's driver, so every
lane's registers looked about 20 ps early.

With the lane's wire beyond the pin, the exchange into lanes 0 and 3 misses
setup at the slow corner, -2.5 and -10.9 ps. The worst path launches on
``u_lane0``'s ``rx_clk`` (521.8 ps late arrival), crosses the top through
thirteen repeaters (561 ps) and ends in ``u_lane3`` behind its input buffer
and two hold buffers (145 ps), captured on ``core_clk`` (431.5 ps)::

    1302.5 v u_lane3/input242/Y (BUFx2_ASAP7_75t_R)
    1354.6 v u_lane3/hold4570/Y (HB2xp67_ASAP7_75t_R)
    1411.6 v u_lane3/hold4571/Y (HB2xp67_ASAP7_75t_R)
     -10.9   slack (VIOLATED)

The launching ``rx_clk`` registers are clocked 9 to 10 ps later than the
lane's view says, and the capturing ``core_clk`` registers about 4 ps later
(see the core clock skew record), so the top's own timing with the lanes'
views saw some 6 ps more slack on these paths.

Bad input
---------

A copy of the joined slow SPEF without the D_NET of ``net22885`` (the swap
strobe into ``u_lane0``) made the functional session fail::

    unannotated drivers: 1, partially annotated: 0, drivers of nets without a load: 36
      unannotated: load_slew22896/Y
    FAIL: 1 drivers without full parasitics (see .../annotation_func_slow.txt)

A copy of the lane's SPEF without the D_NET of its ``coef_swap`` port made
the join fail before any session::

    join_spef: u_lane0:coef_swap on top net net22885 has no port net in the block
    ...
    join_spef: 4 boundary nets could not be joined

and so did a lane instance that the top lacks (``--instances u_lane0
u_lane1 u_lane2 u_lane9``)::

    join_spef: no top net reaches a pin of u_lane9

The join of the unchanged outputs, run again, wrote a file identical to the
first.
