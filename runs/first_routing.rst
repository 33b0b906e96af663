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

Ten layouts of the top were routed. Each is a row of ``runs.csv``.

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

Trunk report of the final layout, 10 (``make trunk-report``):

=====================================  ===========  ===========  =======
quantity                               slow         fast         limit
=====================================  ===========  ===========  =======
root-to-gate latency, latest           124.5 ps     68.2 ps      250 ps
root-to-gate spread                    0.5 ps       0.5 ps       40 ps
``core_clk`` insertion, latest         497.2 ps     269.4 ps     600 ps
``core_clk`` skew, both levels         47.7 ps      31.4 ps      100 ps
``tx_clk`` insertion, latest           297.5 ps     169.9 ps     350 ps
``tx_clk`` skew                        9.7 ps       5.8 ps       80 ps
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

Static drop
-----------

With the bumps as sources, the first two whole runs of the top read a static
drop above the top's share of 1.7%::

    fail drop/VDD: 2.3134 % (at most 1.7), 16.2 mV at u_coef_table.u_table_high.u_macro (237.316, 118.272)
    fail drop/VSS: 2.5493 % (at most 1.7), 17.8 mV at u_coef_table.u_table_high.u_macro (237.316, 117.888)

The table pair stands 18 um from a vdd bump, and the whole middle of the SRAM
band sat at 16 to 18 mV, so the drop lay in the thin M8 and M9 straps
(0.4 ohm a square at sign-off) rather than near the cells. A 4 um strap is
above the layers' 2 um limit (PDN-0107), and a third strap between two
others was not drawn, so each rail now has two 2 um straps 6 um apart on M8
and M9, both under the pad, with the sources on both (layout 8). VSS then
passed and VDD fell to 1.97%, at a few clock buffers of the transmit tree in
the row above the corner of lane 2's capture pair::

    fail drop/VDD: 1.9716 % (at most 1.7), 13.8 mV at clkbuf_2_3__f__1591_ (294.138, 140.67)

Only six pins lay above 11.5 mV, midway between the vdd straps of M8 and
M9, so the current there runs along M7 for some 23 um. With the M7 straps
doubled to 1.088 um (layout 9) the static drop fell to 1.15% on the worse
rail, within the share, but the deck found the straps too wide::

    fail rule/M7.W.2: 79 of 'Max. horizontal width of M7 : 640nm' at (219.30, 85.68) in sagunto_tsc ...; stock blocks have none

Layout 10 keeps the 0.544 um straps and places them every 5.4 um in place of
10.8 um, which is the same metal in straps of a legal width. They take 11%
more of M7's tracks, and the top routed with no violation.

Sign-off
--------

Both levels ran whole with ``-j 8`` (the lane also with ``-j 4``), the lane
first. The lane's final run, on its layout ``routing-3``::

    SIGNOFF PASS tsc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.069937 hold_slack_ns=0.015729 ... power_mw=11.864

=========================  =======================  =======================
top run                    failed checks            setup / hold at sign-off
=========================  =======================  =======================
layout 6                   structure, slack,        -155 / -139 ps
                           crossings, clocks,
                           coverage, mutants, ir,
                           levels, record
layout 7                   slack, ir                -122 / -53 ps
=========================  =======================  =======================

In the run on layout 7, everything that the layout decides passed but the
static drop: drc (the deck on 159 of 792 windows), lvs, routing, placement,
grid, clocks, crossings, electrical and power. The slack misses are the two
constraint faults above and, in ``shift``, three reset inputs whose hold
needs the delay that the functional bound forbids::

    fail hold/shift/SS: -0.053143 ns (at least 0), core_rst_n to u_clock_reset.u_sync_core.stage1$_DFF_P_/D; 3 of 6543 endpoints miss

The third whole run, on layout 8 and with ``--record``, failed only where
the pending list had rows that no longer failed (levels and record, which
it passed), besides the open slack and drop. The fourth, on layout 9,
passed the drop and failed the deck's M7.W.2. The fifth, on layout 10, is
the one recorded in ``runs/signoff.csv``.

Not run or not judged
---------------------

* The trunk report counts the lanes' registers by the lane's own mean
  latency from each pin, measured with the lane alone. The root's divider
  is left out of its skew, since the plan puts it at the root ahead of the
  regions: clocked at 87 ps against about 460 to 500 ps for every other core
  register. On layout 7 it stood at 78 ps and the latest register at about
  515 ps, which matches the flat skew of 437 ps over all core registers
  (runs section Flat timing). Counting it as a core register is at odds
  with the plan's root, and the choice is open.
* In ``shift`` at the top, the lanes' converter pins see the scan clock
  through the south strip's muxes, about 460 ps before the core pins, so the
  lanes' own paths from converter to core registers miss hold there (flat
  timing). The lane's sign-off times every pin at one arrival and cannot see
  it. The scan shift itself does not depend on these paths.
* Hold repair under the shift constraints runs in the lane only. At the top
  it needs both modes in one repair.
* The equivalence check of the placed lane with the chains stitched, with
  ``scan_out`` taken off both sides, gave EQUIVALENT with ``scan_en`` at 0;
  the chains themselves are covered by the scan shift simulation, which
  passed on both levels and failed, as it must, on a copy with one flop
  skipped (``chain 3: 130 of 256 bits wrong after 834 cycles; the pattern
  comes back after 833``, on an earlier lane).
