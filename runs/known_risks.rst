Known risks
===========

The specification names four risks of the design. Each is judged here on
the layouts of release 1.1, built by ``make signoff`` of commit 00b6f77
(runs section Closing runs), with the trunk report, the flat timing of both
levels and the sign-off runs of those layouts. The lane is the lane of
release 1.0, and the top differs from release 1.0's by the trim of its lane
clock pins. The figures of release 1.0 follow in parentheses where they
differ.

Gate enables launched late
--------------------------

Each regional gate takes its clock about 130 ps after the root at the slow
corner, while the registers that launch its enable take theirs at about
480 to 520 ps. The enables still meet with wide margins at both corners
(``make trunk-report``, no exception on any gate)::

    u_clock_reset.u_gate_shadow0.u_cell setup     326.2 ps  least     0  met
    u_clock_reset.u_gate_shadow1.u_cell hold      474.8 ps  least     0  met

The least setup slack over the seven gates is 326.2 ps (slow) and 653.8 ps
(fast), the least hold slack 474.8 ps (slow) and 234.3 ps (fast). Closed.

Swap strobe across the partitions
---------------------------------

The swap strobe leaves the top's swap register and fans out to 480 active
coefficient registers in each lane. Flat timing of both levels, with every
net annotated in full (``make flat-timing``), gives::

    u_lane0                            setup     85.7 ps     480 endpoints  u_lane0/u_stage3.active[0][29]$_DFFE_PP_/D
    u_lane2                            hold      95.9 ps     480 endpoints  u_lane2/u_stage1.active[1][83]$_DFFE_PP_/D

The first line is the slow corner's least setup slack, the second the fast
corner's least hold slack, over the four lanes (76.8 and 97.7 ps in
release 1.0). Every lane switches on the same edge. Closed.

eco1 adds logic only in front of the swap register, not behind it. Flat
timing of the ECO'd top in the run of release 1.2 (``make
eco1-swap-paths``) gives every lane's least setup and hold within 0.1 ps of
release 1.1's at both corners; the least is still 85.7 ps of setup into
``u_lane0`` at the slow corner and 95.9 ps of hold into ``u_lane2`` at the
fast corner (Sagunto-TSC release 1.2, section Swap strobe into the lanes).

Pass-through against the trunk and the exchange buses
-----------------------------------------------------

The 256-bit pass-through, its ``tx_clk`` tree, the core clock trunk and the
lane exchange buses share the band above the lanes. The top routed with no
router violation, the transmit tree meets its targets (307.2 ps insertion
and 10.7 ps skew at the slow corner, against 350 and 80 ps), the exchange
into every lane meets in the flat session (least setup 66.4 ps, into
``u_lane0``, against 79.4 ps in release 1.0, since the trim puts the
``rx_clk`` pins of lanes 2 and 3, which launch into it, about 29 ps later),
and the top's sign-off meets setup and hold at every port, the
pass-through's among them, in both modes at every corner (worst of the
whole top +24.0 ps setup and +9.5 ps hold). Closed.

Multiply-add trees under the SLVT cap
-------------------------------------

The lane's sign-off meets setup with +48.9 ps at the slow corner with 9.5%
SLVT cells in its routed netlist, against the cap of 32% (``make
slvt-check``; runs section SLVT share). Synthesis maps the trees to RVT and
LVT cells, the repair after the clock tree adds SLVT where paths miss, and
the threshold swap after routing takes back what repair put on paths with
slack to spare. Closed.
