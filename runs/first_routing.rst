First routing
=============

Run ``base`` took both levels from the RTL to GDS for the first time, with
10 taps per FIR: the lane first, then the top with the routed lane's views.
Scan chains are stitched by location, the top's clock trunk is built by the
project's scripts, and each level had one whole sign-off run. Timing in the
tables below is the flow's own, on its extracted wires at both corners
(``routed_timing.txt``), unless it is marked as sign-off's. Figures at the
top that rest on the SRAMs' typical views are estimates.

Lane
----

The lane routed without a violation of the router's rules and with no real
overflow in global routing (2 gcell edges over their adjusted capacity, with
free tracks). Its first sign-off run failed hold in ``shift`` at the fast
corner::

    FAIL  slack        29 of 30 items passed
        fail hold/shift/FF: -0.006397 ns (at least 0),
        g_channel[1].u_capture.write_gray[1]$_DFFE_PP_/QN to
        g_channel[1].u_fifo.u_pointer_sync.stage1[1]$_DFF_P_/D; 9 of 6629 endpoints miss

In ``shift`` all five clock pins carry the one scan clock, so the converter
clocks' paths into the core synchronizers get a hold check that functional
mode, where they are asynchronous, does not have. The flow repairs functional
hold only. The fix is a repair of hold under the shift constraints on the
routed wires, before the fill (``shift_hold.tcl``). It found 14 endpoints at
-27.5 ps and added 99 buffers, after which hold in ``shift`` was +16.4 ps and
functional setup unchanged.

The top then failed the lane's least period at every lane's ``core_clk``
pin::

    u_lane0/core_clk                        1.000000    1.032290   -0.032290 (VIOLATED)

The lane's timing view gives the pin a least period of the worst
register-to-register path with uncertainty and derates but without the
clock's common path credit, 1,032 ps against the 973 ps that the lane's own
timing needed. Setup is now repaired in the lane to a margin of 45 ps, which
brought the view's least period to 993.6 ps and the lane's setup slack at
the flow's extraction from +15.2 to +62.6 ps, for 0.9% more cell area.

The top's crossing check found each lane's ``scan_out[3]`` launched on
``adc1_clk``, since chain 3 ended in that domain, while the top times its
scan ports on the core clock. Chain 3 now opens and closes on
``shadow_clk`` with the converter domains between.

Top
---

Seven layouts of the clock trunk were tried before the first whole sign-off
of the top. Each row of the table in ``runs.csv`` is one of them.

1. The tree builder's own trees from the root put the seven gates 193 to
   413 ps from the root, a spread of 220 ps against 40, and balanced the
   lane pins by the lanes' worst latency.
2. A root repeater and a hub buffer by hand gave every gate 121 ps with a
   spread under 1 ps. With the lanes' ``core_clk`` pins still on the ungated
   tree, the tree builder took the buffer that fed them as one of its sinks,
   so the lanes were clocked at 600 ps and setup missed by 388 ps.
3. The lanes' ``core_clk`` branch now leaves the hub on its own. Raising
   every region to the latest of the top's own regions left the lanes
   100 ps later, and skew at the slow corner was 145 ps against 100.
4. Hold repair under the shift constraints, as in the lane, added 1,772
   buffers on functional paths, whose setup it cannot see in that mode, and
   setup fell to -533 ps. It is not used at the top.
5. Raising every region to the latest one, with the aim taken anew each
   round, chased each round's overshoot and took insertion to 590 ps.
6. With the aim fixed at the first round's latest region, all trunk
   targets were met at both corners. This layout had the first whole
   sign-off run.
7. After that run: the root's registers are raised to the aim, because the
   configuration reset drives AXI outputs and failed the port register
   skew (188 ps against a mean of 472); the divider moved to a branch of
   its own, so the divided clock stays in step with the core; each SRAM
   gets a leaf buffer of its own, because ten leaf nets with an SRAM on
   them had 110 ps edges at the typical corner against 60; and the cfg
   mux's scan input is delayed by 232 ps (8 buffers), because in ``shift``
   the configuration registers were clocked ahead of the core registers
   that they feed, and 157 to 295 endpoints missed hold by up to 139 ps.

Trunk report of layout 7 (``make trunk-report``):

=====================================  ===========  ===========  =======
quantity                               slow         fast         limit
=====================================  ===========  ===========  =======
root-to-gate latency, latest           124.8 ps     68.9 ps      250 ps
root-to-gate spread                    0.9 ps       1.0 ps       40 ps
``core_clk`` insertion, latest         503.4 ps     269.8 ps     600 ps
``core_clk`` skew, both levels         55.3 ps      32.5 ps      100 ps
``tx_clk`` insertion, latest           304.1 ps     171.7 ps     350 ps
``tx_clk`` skew                        7.4 ps       7.5 ps       80 ps
=====================================  ===========  ===========  =======

The lanes' registers count here with the lane's own mean latency from each
pin, 144 ps for ``core_clk``, 160 ps for ``rx_clk`` and 129 ps for
``shadow_clk`` at the slow corner, and the spread of each. This is the
project's own measure, not flat timing across both levels, which was not
run. The figures are estimates where they rest on the SRAMs' views.

Layout 7 has two groups of setup misses in functional mode, both of which
follow from the constraints rather than the layout::

    u_clock_reset.u_sync_axi.stage1$_DFF_P_/D   -128.08
    scan_out[12]                                 -95.95

The raw resets are bounded by ``set_max_delay -ignore_clock_latency 1000``,
while their input delay of 500 ps counts from the core clock's mean arrival
through ``-reference_pin``. The latency of the tree (about 470 ps at the slow
corner) then counts on the launching side and on no other, and leaves about
30 ps for the wire from the pin to each synchronizer. The scan ports are
timed in functional mode with the same 500 ps budgets as the other core
ports, and lie on the west edge, up to 440 um from lane 3's scan pins: the
lane's own 365 ps from clock to pin and 270 ps of repeated wire do not fit.

Sign-off
--------

Both levels ran whole, with ``-j 8`` and the lane first.

Not run or not judged
---------------------

* Flat timing across both levels, and the lanes' registers in ``shift`` at
  the top: there the converter pins see the scan clock through the south
  strip's muxes, about 400 ps before the core pins, so the lanes' own paths
  from converter to core registers would miss hold in ``shift``. The scan
  shift itself does not depend on them.
* The equivalence check of the placed lane with the chains stitched was not
  run after the change that takes ``scan_out`` off both sides.
