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

Trim on the routed wires, a fourth attempt
------------------------------------------

On the top built by ``make signoff`` of commit 7800798, at eight threads, the
trunk report met every target but the windows of the four ``core_clk`` pins and of the
``rx_clk`` pins of ``u_lane2`` and ``u_lane3``. The core pins were 0.2 to
2.0 ps early in functional mode and 2.4 to 4.2 ps in shift at the slow
corner. The two rx pins were 12 to 18 ps early at the slow corner and 1 to
5 ps at the fast corner. A stage ``5_5_clock_trim`` (``flow/scripts/clock_trim.tcl`` of commit
f5ab12d) trimmed them on the routed database after the threshold
swap. It was run at four threads on that layout's ``5_4_vt_swap.odb``, and
the finish and the trunk report after it.

No added buffer is small enough for the core pins, which want about 10 ps.
A ``BUFx12f``, the fastest, puts ``u_lane0/core_clk`` at 362.2 ps at the
slow corner, past its window. The stage therefore took the leaves of the
core pins from ``BUFx24`` to ``BUFx4`` (+10.0 to +10.7 ps foreseen at the
slow corner, +2.6 to +3.2 ps at the fast) and put a ``BUFx12f`` beside each
of the two rx pins (+26.4 and +27.2 ps, +14.1 and +14.5 ps). The slew at the core pins rose
from 19 to 43 ps at the slow corner. On the routed wires the pins came
within 2.9 ps of the foreseen arrival at the slow corner and within 2.0 ps
at the fast corner.

Midway arrival in ps, before and after, from the trunk report:

==================  ============  ============  ============  ============
pin                 func, SS      shift, SS     func, FF      shift, FF
==================  ============  ============  ============  ============
window              340-360       352-372       186-206       191-211
u_lane0/core_clk    339.8  349.5  349.6  359.3  190.8  193.9  194.2  197.3
u_lane1/core_clk    339.7  351.5  349.5  361.3  190.7  195.3  194.1  198.7
u_lane2/core_clk    339.3  346.4  349.0  356.1  190.7  192.0  194.1  195.4
u_lane3/core_clk    338.0  346.7  347.8  356.5  189.6  192.0  193.0  195.4
window              340-360       352-372       178-198       183-203
u_lane2/rx_clk      324.3  353.5  334.1  363.3  174.2  190.3  177.6  193.7
u_lane3/rx_clk      328.2  357.1  337.9  366.9  176.9  192.6  180.3  196.0
==================  ============  ============  ============  ============

No other lane pin moved by more than 0.1 ps.

======================================  ==============  ==============
trunk report                            before          after
======================================  ==============  ==============
core_clk insertion (SS / FF)            518.1 / 283.9   521.1 / 286.4
core_clk skew, both levels (SS / FF)    55.4 / 42.4     58.5 / 45.0
lane pins in their windows (SS / FF)    28 / 36 of 40   40 / 40 of 40
targets missed (SS / FF)                12 / 4          0 / 0
======================================  ==============  ==============

The latest register is now behind the rx pins (``lanes_rx_clk``, 521.1 ps),
which accounts for the rise in insertion and skew.

=====================  ===================  ===================
flow's slack (ps)      setup                hold
=====================  ===================  ===================
func, SS               +20.06 / +20.06      +36.69 / +36.69
func, FF               +241.66 / +236.98    +13.76 / +13.76
shift, SS              +4551.40 / +4551.40  -8.95 / -8.94
shift, FF              +4763.74 / +4763.74  -0.84 / -0.83
=====================  ===================  ===================

Before and after the trim, from ``5_5_clock_trim.txt``; the final report's
``routed_timing.txt`` reads +20.06 and +13.76 ps as before. The shift hold
misses were there before the trim. On the paths through the lane ports the
trim moved setup into the lanes at the slow corner from +22.3 to +31.1 ps,
hold into the lanes at the fast corner from +33.4 to +30.4 ps, and setup
out of the lanes from +30.8 to +30.4 ps. The worst paths of the top are
inside it and did not move, so no hold was repaired.

The stage took 194 s, most of it in the trials, about 20 for each of the
six pins. The incremental route of the ten changed nets ended clean, with no
antenna fault. Against the final DEF before the trim, it also moved the
wires of 53 other nets near the pins, six of them clock nets, among them
the ``shadow_clk`` nets and the ``rx_clk`` nets of ``u_lane0`` and
``u_lane1``. A second run gave the same database. A copy of the windows with the
slow functional ``core_clk`` nominal at 500 ps made it put a ``BUFx4`` at
each core pin and stop:

.. code-block:: text

   u_lane0/core_clk    339.8 >  379.7 ... insert BUFx4_ASAP7_75t_R, out of its window
   func slow: the trim made a setup miss
   shift fast: the trim made a hold miss
   [ERROR FLW-0946] clock trim: a lane pin out of its window or a new miss

There the added 39 ps cost functional setup 22 ps at the slow corner
(-2.04 ps) and shift hold 4.7 ps at the fast corner.

In ``make signoff`` of commit f5ab12d, with the stage in ``make
route-top``, from a clean clone at eight threads, the stage made the same
six trims and both levels ended in SIGNOFF PASS (the top at +24.0 ps of
setup and +8.2 ps of hold, against +10.2 ps without the trim). The trunk
report met every target at both corners. Flat timing, however, failed at
the fast corner in functional mode:

.. code-block:: text

   hold   WNS     -5.0 ps   TNS       -8.1 ps
     min      -5.0  u_lane1/u_stage3.shadow[0][75]$_SDFFE_PP0P_/QN -> u_lane1/u_stage3.active[0][75]$_DFFE_PP_/D
     min      -1.5  u_lane1/u_stage1.shadow[1][70]$_SDFFE_PP1P_/QN -> u_lane1/u_stage1.active[1][70]$_DFFE_PP_/D
     min      -1.2  u_lane1/u_stage2.shadow[0][110]$_SDFFE_PP0P_/QN -> u_lane1/u_stage2.active[0][110]$_DFFE_PP_/D
     min      -0.5  u_lane2/u_stage3.shadow[0][75]$_SDFFE_PP0P_/QN -> u_lane2/u_stage3.active[0][75]$_DFFE_PP_/D

The same paths held +0.7, +4.2, +4.4 and +1.3 ps without the trim. They
launch on the lane's ``shadow_clk`` pin and capture on its ``core_clk`` pin.
In lane 1 at the fast corner ``shadow_clk`` arrives at 184.3 ps, and the
trim took ``core_clk`` from 190.7 to 195.3 ps, with the slower edge of the
smaller leaf on top. The windows allow it, since their nominal arrivals
differ from pin to pin (at the fast corner 196 ps for ``core_clk`` and
181 ps for ``shadow_clk``), while the lane is closed with its pins at one
arrival. A trim that only follows the windows can therefore take hold
margin from the lane's paths between pins, and the stage cannot see them.

The stage was taken out of the flow again, and the release is built
without it. It would need to hold each lane's pins to one another as well
as to the windows, for example by trimming ``shadow_clk`` with
``core_clk``, and flat timing would have to pass on the result.

Trim with the shadow pin, a fifth attempt
-----------------------------------------

Before the stage came back, flat timing of the release layouts (``make
signoff`` of commit 7800798) was read by register group inside each lane,
with the lanes' registers split by name into shadow sets, active sets, the
other stage registers and the rest. At the fast corner the hold between
groups was:

==================================  =======  =======  =======  =======
least hold, fast corner (ps)        lane 0   lane 1   lane 2   lane 3
==================================  =======  =======  =======  =======
shadow sets to active sets          5.6      0.7      1.3      9.2
rest to shadow sets (the loads)     33.8     39.7     38.9     31.2
active sets to stage registers      24.6     23.3     39.0     34.2
==================================  =======  =======  =======  =======

The shadow-to-active transfers are the only ones within a few ps. They
launch on ``shadow_clk`` and capture on ``core_clk``, so ``shadow_clk`` may
move later against ``core_clk`` by up to some 30 ps, but not earlier. The
stage (commit 00b6f77) now trims a lane's ``core_clk`` only together with a
trim of its ``shadow_clk``, or with none, chosen so that ``shadow_clk``
gains 0.5 to 8 ps on ``core_clk`` at the fast corner, and it fails when
the routed result leaves a lane's lead outside -0.3 to 12 ps (flow README,
section Lane clock trim).

Two more faults of the first stage came out on the way. A trial that puts
in a buffer removes the detailed wires of the nets that it changes, and the
undo does not restore them, so the final route took up nets that no trim
had chosen. In one trial run the ``shadow_clk`` pin of lane 0 came out
+7.2 ps at the fast corner against +0.8 ps foreseen. The trials now run in a
session of their own that writes a plan, and a second session applies it
to the saved database. Routed, resized leaves still differ from their
trials by up to 2.5 ps on ``core_clk`` and 4 ps on ``shadow_clk``, so the
plan keeps a planned ``core_clk`` pin a tenth of its tolerance inside its
windows and any other trimmed pin 30%.

On the release layouts' ``5_4_vt_swap.odb``, at eight threads, the plan and
the route took 154 s and 17 s:

==================  =========================  ======================  ==================
pin                 trim                       foreseen (SS / FF, ps)  lead (SS / FF, ps)
==================  =========================  ======================  ==================
``u_lane0/core``    ``BUFx24`` to ``BUFx3``    +3.7 / -1.4             -2.8 / +1.5
``u_lane0/shadow``  none
``u_lane1/core``    ``BUFx24`` to ``BUFx4``    +10.6 / +3.2            +1.0 / +1.9
``u_lane1/shadow``  ``BUFx12f`` to ``BUFx8``   +9.0 / +3.9
``u_lane2/core``    ``BUFx24`` to ``BUFx4``    +10.0 / +2.6            +3.7 / +3.1
``u_lane2/shadow``  ``BUFx12f`` to ``BUFx5``   +9.6 / +3.3
``u_lane2/rx``      ``BUFx12f`` beside pin     +26.4 / +14.1
``u_lane3/core``    ``BUFx24`` to ``BUFx4``    +10.7 / +3.0            +1.5 / +4.8
``u_lane3/shadow``  ``BUFx12f`` to ``BUFx10``  +8.2 / +3.8
``u_lane3/rx``      ``BUFx12f`` beside pin     +27.2 / +14.5
==================  =========================  ======================  ==================

The lead is the routed move of ``shadow_clk`` less that of ``core_clk``.
Every pin ended inside its windows, the nearest being ``u_lane0/core_clk``
in ``shift`` at the slow corner (352.5 ps against 352 to 372 ps). On those
layouts, after the finish:

==========================================  ==============  ==============
check                                       without trim    with trim
==========================================  ==============  ==============
lane pins in their windows (SS / FF)        28 / 36 of 40   40 / 40 of 40
trunk report, targets missed (SS / FF)      12 / 4          0 / 0
core_clk skew, both levels (SS / FF)        55.4 / 42.4     58.4 / 45.0
top sign-off, setup / hold (``slack``)      +24.0 / +10.2   +24.0 / +9.5
flat timing, func fast hold                 +0.7            +2.5
flat timing, func slow setup / hold         +24.0 / +17.1   +24.0 / +25.2
flat timing, shift fast / slow hold         +0.7 / +16.5    +2.5 / +25.2
==========================================  ==============  ==============

The worst flat hold is still ``u_lane1/u_stage3.shadow[0][75]`` into
``active[0][75]``, now at +2.5 ps. The top's sign-off slack comes from
``signoff run signoff/sagunto_tsc.toml --only slack`` on the trimmed
layout, and flat timing from ``make flat-timing`` on its outputs with the
release lane's.

In ``make signoff`` of commit 00b6f77, from a clean clone at eight threads,
the stage planned and applied the same nine trims, and the arrivals after
it equal those above to the digit. Both levels passed sign-off, the trunk
report met every target at both corners and flat timing passed in both
modes at both corners with the figures of the table. The row
``lane_clock_arrival`` was taken out of ``signoff/pending``, and release
1.1 is made from those layouts.
