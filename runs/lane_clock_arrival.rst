Lane clock-pin arrival
======================

In test mode every clock pin of a lane carries ``scan_clk``. The three core
pins take it through the root, the hub and the trunks, while the two adc pins
took it from the ``scan_clk`` pin along the south strip. The lane's own
constraints put every pin at one ideal arrival, so the lane's sign-off could
not see the difference. This record covers the change that feeds the adc pins
from each lane's core branch, the arrival windows in the lane's constraints,
and the trunk report's checks of the windows and of the clock gates'
enables (review case R23).

Failing lines
-------------

Flat timing of commit 2b8eb86 (see the flat timing record) missed hold in
``shift`` on the lanes' converter-to-core paths:

.. code-block:: text

   hold WNS   -130.1 ps (shift, slow)   -102.1 ps (shift, fast)
   worst paths: u_laneK/g_channelN.u_fifo.storage -> u_fifo.read_data and the
   Gray pointer synchronizers

Diagnosis
---------

On the baseline layout of commit 8fd6799 the adc pins of the four lanes took
the scan clock 102 to 299 ps after the root at the slow corner, and the core
pins 359 to 365 ps. Counted with the lane's own latency behind each pin, the
adc registers were clocked 133 to 330 ps (slow) and 89 to 188 ps (fast) ahead
of the core registers, which is the hold race that flat timing found. The
spread between lanes follows the distance of each adc mux from the
``scan_clk`` pin.

Fix
---

The adc muxes take the core clock on their test input in the RTL
(``u_mux_adc0`` to ``u_mux_adc7``). In functional mode nothing changes, and in
test mode the core clock is ``scan_clk``. The top's bench, mutants and
coverage (``make function-top``) and the four-state reset check
(``make reset-check``) pass with it.

In the layout the test inputs are taken off the ungated net before the trees
are built. After the trees each lane gets a branch of its own: a buffer at the
hub beside the buffer of the lanes' ``core_clk`` branch, a repeater beside the
leaf that drives the lane's ``core_clk`` pin, and a buffer in the south strip
between the lane's two muxes. The branches join the regions that are brought
to one arrival, counted at the lane's adc pins with the lane's adc latency. A
first version took the branch from beside the leaf itself, and it reached the
adc registers about 80 ps after the aim, which no delay can take back.

The lane's constraints give every clock pin its window by mode and corner as
source latency, from one file that the trunk report reads too (the numbers
stand in the Sagunto-TSC specification, section Lane clock pins). Closing the
lane against them showed four things:

* With each pin at its own measured arrival, the top's balance of a lane's
  three core pins followed the lane's own trees, which changed by up to 30 ps
  from one lane run to the next, and the lane then missed setup by 86 ps on
  its port paths. The top now brings the three core pins to one arrival,
  counted with the mean latency over all of the lane's core registers.
* Windows as wide as the top's early and late arrival (about 30 ps either
  side at the slow corner) made the lane insert 6,493 hold buffers at the
  tree and miss setup by 216 ps, because the port budgets count from a
  reference register on another pin, with no common path between the pins.
  The windows hold the midway arrival, and the top's derates stay with the
  top's and the flat timing.
* The only functional path from ``core_clk`` into an adc clock, a scan hop
  through a lock-up latch, missed setup by 11 ps once the two clocks' windows
  counted from different pins. It is bounded as a crossing in functional mode,
  with its reason beside it.
* Sign-off of the lane then missed hold in ``shift`` by 28 ps from
  ``adc_rst_n`` into the first stage of channel 0's reset synchronizer, since
  the adc pins are now clocked after the mean arrival that the port's input
  delay counts from. The flow's own shift hold step keeps the port's
  functional bound and hold exception, so it does not see the path. A trial
  that dropped both in that step mended the hold with buffers on the port's
  wire, but the lane then missed its functional bound on the port by 16 ps,
  and the top's setup miss into the lanes' ``adc_rst_n`` pins grew from
  -118 to -307 ps. The trial was taken back, and the miss is left with the
  raw resets' budgets.

The timing model and the lane's latency figures for the top are written
without the windows, since they count from the lane's pins.

Results
-------

The layouts: *baseline* is the lane and top of commit 8fd6799 as built for
that commit. *branches* is the top with the adc branches, synthesized and
placed anew with a lane of an earlier window set, and the windows of the
specification were derived from it. *lane* is the lane closed against those
windows. *rebuild* is the top built again from its synthesis with that lane,
as a whole build of the design makes it. The layouts ran at four threads,
the rebuild at two.

Arrival at the lane pins in the top, midway, lowest to highest over the four
lanes, in ps:

==============  =========  =========  =========  =========  =========  =========
pin, mode       SS,        SS,        SS,        FF,        FF,        FF,
                baseline   branches   rebuild    baseline   branches   rebuild
==============  =========  =========  =========  =========  =========  =========
core_clk func   314-320    350        335-337    176-180    196        191-193
rx_clk func     316-318    346-353    344-348    170-173    185-192    189-192
shadow_clk      336-364    329-370    322-343    179-190    172-190    176-183
func
adc pins func   58-62      59-62      58-60      30-32      30-32      30-31
core_clk shift  359-365    362        338-340    198-202    201        192-194
adc pins shift  102-299    400-423    387-414    51-150     218-226    212-228
==============  =========  =========  =========  =========  =========  =========

Core registers less adc registers of one lane in shift, with the lane's own
latencies: 133 to 330 ps before and 3 to 38 ps after at the slow corner, 89
to 188 ps before and 11 to 25 ps after at the fast corner.

======================================  ==============  ==============  ==============
trunk report                            baseline        branches        rebuild
======================================  ==============  ==============  ==============
root-to-gate latency (SS)               124.5           132.8           137.1
core_clk insertion (SS / FF)            497.2 / 269.4   520.0 / 287.4   515.5 / 288.1
core_clk skew, both levels (SS / FF)    47.7 / 31.4     68.3 / 48.5     71.2 / 45.3
gate enables, least setup (SS / FF)     350.0 / 662.0   377.9 / 676.0   348.1 / 660.7
gate enables, least hold (SS / FF)      454.4 / 229.5   442.7 / 221.7   437.7 / 221.4
lane pins in their windows (SS / FF)    23 / 20 of 40   40 / 40 of 40   24 / 38 of 40
targets missed (SS / FF)                17 / 20         0 / 0           16 / 2
======================================  ==============  ==============  ==============

Figures are in ps. The baseline is judged against the windows of this record:
its adc pins in shift leave them at every lane, and its core pins in
functional mode lie some 30 ps earlier. In the rebuild the core pins arrive
up to 14 ps before their windows at the slow corner.

===========================  ==========  ===========
lane sign-off slack          baseline    lane
===========================  ==========  ===========
setup, func, SS              +69.9       +18.6
setup, func, FF              +208.8      +170.8
hold, func, SS               +48.3       +48.7
hold, func, FF               +15.7       +10.3
hold, shift, SS              +40.4       -27.9
hold, shift, FF              +15.7       -27.3
===========================  ==========  ===========

Slack is in ps, from ``signoff run signoff/tsc_lane.toml --only
slack,electrical`` (baseline: the slack run of commit 8fd6799). The shift
hold miss is the ``adc_rst_n`` path above, 2 endpoints at each corner. The
same lane with the trial in its shift hold step passed the clocks check
(16 of 16). The electrical check finds 11 pins over the 320 ps slew limit at
the slow corner (worst ``rebuffer532/A``, 341 ps), inverters that the
placement's repair put in. The baseline's sign-off outputs hold no
electrical check to compare with.

The lane's flow ends at +2.5 ps of setup and +16.5 ps of hold with the
windows (+62.6 and +15.9 ps before), and its shift hold step mends -0.9 ps to
+14.7 ps. It carries 2,511 hold buffers against 820, and 34,397 cells
(4,775 um2) against 32,600 (4,622 um2).

Bad input
---------

A copy of the windows with the slow functional ``core_clk`` window narrowed
to 350 ± 0 ps, and a copy of the top's constraints with 700 ps of setup
uncertainty on ``core_clk``, gave on the *branches* top at the slow corner:

.. code-block:: text

   u_clock_reset.u_gate_root.u_cell setup       -278.9 ps  least     0  MISSED
   u_lane0/core_clk       321.4   376.9   349.2 ps  window  350  350  MISSED
   trunk report, slow corner: 11 targets missed

so ``make trunk-report``, which looks for ``every target met``, fails on it.
A lane pin that carries the wrong clock, a gate without an enable check or a
missing lane stops the report with an error, which no run has tried yet.

Open
----

The top does not yet hold the windows from one build to the next. The
windows come from the *branches* top, which therefore passes, but the
*rebuild* moved the core pins up to 14 ps early at the slow corner, and the
trunk report misses 16 targets there and 2 at the fast corner. The trunks are
balanced at placement estimates, which the routed wires miss by some 10 to
15 ps on each branch, and toward the latest region of the run rather than
toward the windows. Windows wide enough to take that in cost the lane more
than it has: at about 30 ps either side it missed setup by 216 ps. The
balance has to aim at the windows and be trimmed on the routed wires before
the row can close.

The lane misses hold in ``shift`` on ``adc_rst_n`` (above) and slew on 11
pins. Flat timing was not run again, since it needs the sign-off outputs of
both routed levels, so the hold race is checked here only through the
arrivals at the lane pins. The top keeps its misses on the raw reset and scan
ports (listed as pending): -165.5 ps in the rebuild against -136.0 ps in the
baseline.

The layout that went to sign-off
--------------------------------

The adc branches and the balance of a lane's three core pins went into the
final layout. The windows did not go into the lane's constraints: the lane
closed against them in none of the three layouts above (the wide windows,
the midway windows, and the midway windows with the shift hold step taking
the ``adc_rst_n`` path), so the lane is closed with its pins at one
arrival, as before. The crossing bound on the lock-up hops into the adc
clocks was also taken out of the lane's constraints. Without the windows the
hops meet on one edge, and with the bound the timing-driven placement moved
and left the lane at -15.5 ps on its coefficient inputs (against +31.3 ps
without it, the same netlist at the same thread count). The flat session
bounds the hops as crossings, since the lane's pins are apart there.

The trunk report on the top built with these changes (layout *int2*, from
the lane of the slvt swap) meets every target of the trunk and misses only
windows::

    core_clk skew, both levels                       76.0 ps  limit   100  met
    u_lane0/rx_clk         332.6   389.5   361.0 ps  window  340  360  MISSED
    u_lane2/core_clk       307.2   361.6   334.4 ps  window  340  360  MISSED
    trunk report, slow corner: 7 targets missed
    u_lane2/adc0_clk       196.2   227.1   211.7 ps  window  213  233  MISSED
    trunk report, fast corner: 1 targets missed

The core skew figure now counts the SRAMs and the root's registers (runs
section Core clock skew). The windows stay the top's target, and the row
``lane_clock_arrival`` stays open until the trunks aim at them and are
trimmed on the routed wires.
