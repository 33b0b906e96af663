Trunk report
============

``make trunk-report`` measures the top's clock trunk on the routed database,
one corner to a session: the latency from the root to each regional gate,
the arrival spread of the registers in each region, core_clk insertion and
skew over the top's registers and the lanes' clock pins (each pin carried to
its registers by the lane's own figures from its timing view), and tx_clk.
It fails unless every target is met at both corners.

Figures of the routed top of commit 2b8eb86, the layout of the top's last
whole sign-off run:

===============================  ========  ========  =======
figure                           slow      fast      limit
===============================  ========  ========  =======
root-to-gate latency, latest     124.8 ps                250 ps
root-to-gate spread              0.9 ps                  40 ps
core_clk insertion               503.4 ps  269.8 ps  600 ps
core_clk skew, both levels       55.3 ps   32.5 ps   100 ps
tx_clk insertion                 304.1 ps  171.7 ps  350 ps
tx_clk skew                      7.4 ps    7.5 ps    80 ps
===============================  ========  ========  =======

Every gate of the hub stands within 1 ps of the others: u_gate_root
124.4 ps, u_gate_estimator 123.9, u_gate_capture 124.0, the four shadow
gates 124.7 to 124.8, and the ungated trunk cell 124.8.

The flat clock report counts every register of both levels and finds a
larger skew (437 ps at the slow corner, see the flat timing record), so the
two reports disagree on what lies inside the lanes.

Bad input
---------

A copy of the lane's clock-pin figures with the core_clk pin 200 ps later
inside the lane (``clock_pins_slow.txt``, 343.4 ps in place of 143.4 ps) gave
``core_clk insertion 670.9 ps MISSED``, ``core_clk skew 235.5 ps MISSED`` and
``trunk report, slow corner: 2 targets missed``, so the target's check for
``every target met`` fails on it.
