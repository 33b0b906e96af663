1.1 GHz grade closure
=====================

The 1.1 GHz grade runs every 1.0 GHz clock at 909 ps and ``cfg_clk`` at
1.818 ns, with release 1.2's function and release 1.1's outline, pins and
floorplan (Sagunto-TSC architecture, section 1.1 GHz grade). Both levels are
built from the flow scripts and constraints of release 1.2 in the layout
variant ``g1100``. This record covers the runs that decided the grade's
settings, with the failing paths, their cause and the fix.

Start
-----

The plan's deficits at 909 ps were the lane's timing view (about 90 ps short
at ``core_clk``), the top's estimator product (about -67 ps), the exchange and
the swap strobe into the lanes in flat timing, and ``scan_in`` into the lanes
in functional mode.

The grade's constraints are the levels' own, read after a short file of
settings (``constraints/grade_1100.sdc``): the period, the lane's port budget
of 605 ps each way from the measured exchange of 331 ps, the swap strobe's
split of 385 ps to the top and 494 ps to the lane from its measured path
(both derived in ``signoff/tsc_lane_1100.toml``), and the scan inputs' setup
in functional mode left untimed. Without the settings the constraints give
the 1.0 GHz grade's figures: the lane's synthesis from them gave the
release netlist byte for byte, and a sign-off of the release lane rebuilt
from them gave ``SIGNOFF PASS`` with every recorded figure equal.

Lane
----

Synthesis at 909 ps (the lane's RTL is unchanged by eco1) gave 30,079 cells
and 4,228.0 um2, 3.7% over the release netlist's 4,076.2 um2, and estimated
the clock missed by 25 ps. The lane's floorplan utilization is 57.5%, the top
of its band of 56% +/- 1.5, so that netlist would leave the band. The grade's
lane starts from the release netlist, and the levers keep its cell area.

======  ==================================================  =========  =========  ======  ===========
run     change                                              setup      hold       slvt    view at
                                                                                          core_clk
======  ==================================================  =========  =========  ======  ===========
1       lvt flops (same footprints) and an lvt clock         +29.4 ps   +14.7 ps   15.9%   913.9 ps
        tree, repair margin 45 ps
2       repair margin 65 ps                                  -17.9 ps   +15.0 ps   6.4%    889.3 ps
3       ``scan_in`` setup untimed in ``func``                -35.7 ps   +14.7 ps   5.6%    900.9 ps
4       pins from release 1.1's DEF, the rvt tree of the     -33.0 ps   +14.6 ps   6.5%    909.0 ps
        1.0 GHz grade
6       port buffers kept as they are in the shift hold      +42.7 ps   +14.6 ps   21.4%   893.0 ps
        step, the swap keeps the view 15 ps under 909 ps
======  ==================================================  =========  =========  ======  ===========

Setup and hold are the flow's routed figures after the threshold swap, at
the slow and fast corners; the view is the least period of the lane's timing
view at ``core_clk``, which the top checks against 909 ps. Run 5 repeated
run 4 with an option of the hold repair that changed nothing.

Run 1 met setup, but the view asked 914 ps. The view takes no common path
credit, so it reads about 34 ps above the lane's own worst path, as at
1.0 GHz (994.5 ps at +38.6 ps). A repair margin of 65 ps took the view to
889 ps.

Runs 2 to 4 then missed setup on port paths, first ``scan_in`` and then
``coef_data`` and ``s1_peer``:

.. code-block:: text

   coef_data[103] (in)                        796.63
   input57/Y (HB1xp67_ASAP7_75t_R)  9.92 fF  +120.51  slew 230.60
   hold4087/Y (HB2xp67_ASAP7_75t_R)          +111.05
   u_io.coef_data_q[103]$_DFF_P_/D           1028.22  required 995.23  slack -33.00

The port buffer was a ``BUFx2`` up to detailed routing. The shift mode hold
step, which reads only the shift constraints, turned it into a hold cell
that drives the port's whole wire, and a second hold cell followed. At
1.0 GHz a port keeps 335 ps inside the lane, and such a path fitted; at
909 ps it keeps 274 ps. In the grade the step keeps the port buffers as they
are (``SHIFT_HOLD_KEEP``), and the hold delay goes in beside the registers.

The lvt clock tree of run 1 had its three core pins at 129, 185 and 147 ps
mean latency (release 1.1: 144, 160, 139 ps). Port budgets count from the
mean arrival, so the input registers on ``core_clk`` lost about 40 ps, and
the top's lane clock windows moved by up to 25 ps. The grade keeps the rvt
tree; run 6 has 145, 159 and 143 ps, and its windows lie within 4 ps of
release 1.1's.

Run 1 also moved 303 pins by up to 1.2 um, since the pin placer follows the
placement, and sign-off's ``frozen`` check failed on them. From run 4 on the
pins are read from release 1.1's routed DEF and fixed
(``flow/scripts/frozen_pins.tcl``), at both levels.

Top
---

The grade's top is synthesized at 909 ps from eco1's patched copy, with the
grade's lane as a black box: 11,287 cells and 25,417.8 um2 (release 1.2's
reference synthesis at 1.0 GHz: 10,934 cells, 25,235.3 um2), and the
estimate meets the clock. The estimator's product, which the plan expected
to miss by about 67 ps, met at every layout below.

==========  ================================================  =========  =========
run         change                                            setup      hold
==========  ================================================  =========  =========
1           lane run 1; constraints of the 1.0 GHz grade at   -28.4 ps   +14.7 ps
            909 ps
2           lane run 6, the scan inputs' setup untimed in      stopped    stopped
            ``func``, pins from release 1.1, shift hold
            buffers on ``dac_out``
3           ``tdd_rx_en`` with the scan inputs' shift hold     -18.1 ps   +11.5 ps
            margin, the trunk's aim from the ``core_clk``
            window
3, ECO      one functional hold buffer taken out on            +0.8 ps    +11.5 ps
            ``tdd_rx_en``
4           lane run 8 (section Lane without the floorplan     -4.5 ps    +14.6 ps
            stage's sizing)
5           run 3 with a half step of the lanes' branch        -14.6 ps   +13.9 ps
5, ECO      one functional hold buffer taken out on            +10.0 ps   +13.9 ps
            ``tdd_rx_en``
==========  ================================================  =========  =========

Setup and hold are the flow's routed figures in ``func`` at the slow and
fast corners.

Run 1 missed setup only on ``scan_in`` into the lanes (G5), and shift hold
on the pass-through outputs, by up to 31 ps at the slow corner: in shift the
pass-through's second stage is clocked before the scan clock's mean
arrival, from which the outputs' budget counts. The outputs now take delay
buffers beside their pins in the top's shift hold step, as the raw resets
and the pass-through inputs do (265 of the 296 buffers of that step in run
3); each keeps over 75 ps of functional setup at 909 ps.

Run 2 missed setup on ``tdd_rx_en`` into ``u_align.rx_capture`` by 27.8 ps.
The register stands beside the root gate and is clocked 80 ps before the
mean arrival, so the pin keeps 246 of its 329 ps, and the path held two
functional hold buffers and four shift hold buffers (115 ps at the slow
corner). Its clock trim then stopped the run: the lanes' ``core_clk`` pins
had come 10 to 15 ps before their windows, and moving one of them took its
``shadow_clk`` 1 ps out of its window at the fast corner.

.. code-block:: text

   u_lane2/shadow_clk  342.5 >  375.4  ...  179.3 >  195.0  ahead BUFx3_ASAP7_75t_R, out of its window
   [ERROR FLW-0946] clock trim: a lane pin out of its window or a new miss

Run 3 gave ``tdd_rx_en`` the scan inputs' margin of 10 ps (three shift hold
buffers, -18.1 ps), and took the trunk's aim from the ``core_clk`` window,
so that the lanes' branch is delayed to it with the other regions. The
branch's delay comes in steps of about 30 ps, and the lane pins then lay up
to 14 ps after their windows, where the trim cannot take them back (next
section). The setup ECO stage (``flow/scripts/setup_eco.tcl``) then took out
one functional hold buffer on the path, where hold in both modes left room:

.. code-block:: text

   u_align.rx_capture$_DFF_P_/D  setup -18.14 ps, hold room 14.84 ps after the margin, takes out hold12410 (30.8 ps at the slow corner)
   u_align.rx_capture$_DFF_P_/D  shift hold 61.22 ps at the slow corner
   u_align.rx_capture$_DFF_P_/D  shift hold 13.58 ps at the fast corner

Run 5 repeats run 3 with a finer step for the lanes' clock branch (next
section). Its setup ECO took out one functional hold buffer on the same
path, from -14.6 ps to +10.0 ps in the flow:

.. code-block:: text

   u_align.rx_capture$_DFF_P_/D  setup -14.62 ps, hold room 13.50 ps after the margin, takes out hold12414 (29.5 ps at the slow corner)

The trunk report of run 5 meets every target of the specification's trunk
table: root to gate 131.0 ps with a spread of 0.6 ps, ``core_clk``
insertion 533.4 ps and skew 50.8 ps over both levels, ``tx_clk`` 287.5 and
5.8 ps, and every gate enable (setup at least 250.4 ps, hold at least
466.4 ps). Run 3 had 535.3 ps, 49.7 ps and 290.5 ps.

Lane clock windows
------------------

The grade's windows are release 1.1's moved by the grade lane's mean
latency behind each pin (``scripts/lane_windows.py``): at most 4 ps, since
the grade's lane keeps the 1.0 GHz grade's tree. Three attempts at the top
did not hold them all:

* Run 2: the trunk as in release 1.2, with the lanes' branch setting the aim.
  The four ``core_clk`` pins came 8 to 14 ps before their windows at the
  slow corner, and the clock trim could move a ``core_clk`` pin only with
  its ``shadow_clk``, which then left its own window.
* Run 3: the aim taken from the ``core_clk`` window. One delay buffer took
  the lanes' branch from 486 to 520 ps against an aim of 503 ps, and the
  trunk report counts 26 pins out of their windows over both modes and
  corners (6 ``core_clk``, 14 ``rx_clk``, 6 ``shadow_clk``), each late, by
  at most 13.1 ps (``u_lane3/rx_clk``).
* Run 5: a remainder between a quarter and three quarters of a step takes a
  ``BUFx12f`` instead (``TRUNK_HALF_STEP_REGIONS``), which took the branch
  to 501 ps. 12 pins stay out of their windows, by at most 9.2 ps:

  .. code-block:: text

     u_lane0/rx_clk         331.6   390.8   361.2 ps  window  340  360  MISSED   (func, slow)
     u_lane0/core_clk       318.2   377.2   347.7 ps  window  351  371  MISSED   (shift, slow)
     u_lane1/shadow_clk     355.2   415.3   385.2 ps  window  316  376  MISSED   (func, slow)

  Each lane's ``rx_clk`` pin arrives about 20 ps after its ``core_clk``
  pin (``u_lane0``: 340.7 and 361.2 ps in ``func`` at the slow corner),
  both windows are 20 ps wide, and the ``shift`` window lies 12 ps after the
  ``func`` one, so no one arrival of the branch meets all of them. The clock
  trim moved the ``core_clk`` and ``shadow_clk`` pins of lanes 2 and 3 later
  and left the ``rx_clk`` pins. ``u_lane1``'s ``shadow_clk`` registers are
  clocked 28 to 41 ps after the other lanes' (trunk report, slow corner).

The windows stay open in ``signoff/pending``. The trunk's own targets are
met, and flat timing of both levels is the check of the lanes inside the
top.

Sign-off
--------

``make signoff`` of commit 55af250 rebuilt both levels from a clean clone
and signed them off, the lane (run 6) and the top (run 5 with the ECO), with
release 1.2's three levels in the same call (Sagunto-TSC release 1.3; log
excerpts in the run record Release runs). Each run compared its figures with
``runs/signoff.csv``, whose grade rows were written from lane run 6 and top
run 3 (``record``, 18 of 18 in both):

.. code-block:: text

   SIGNOFF PASS tsc_lane_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sagunto_tsc_1100 (not signed off): 30 passed; open: bench; not applicable: antenna, rebuilt, faults
   OPEN  bench        24 of 25 items passed
           fail clock/tx_clk: period_ns is 0.909; the runs applied 1.0 ns
   slack min_period/func/SS 0.016039 ns (at least 0), u_lane0/core_clk
   slack setup/func/SS 0.014298 ns (at least 0), scan_lockup_18_0/Q to u_passthrough.second_stage[21]$_DFF_P_/SI

=====================================  ===================  ===================
figure                                 lane                 top
=====================================  ===================  ===================
setup, hold (worst mode and corner)    +48.3 ps, +14.4 ps   +14.3 ps, +12.9 ps
lane view at ``core_clk``, slow        893.0 ps             slack +16.0 ps
port registers from their mean         12.5 ps              6.7 ps (``cfg_clk``
arrival (at most 45.5 ps)                                   9.9 ps of 90.9)
static IR drop, VDD and VSS            0.139%, 0.113%       1.157%, 1.189%
power                                  13.2 mW              108.2 mW
mutants (all, control)                 93.3%, 95%           86.7%, 95%
lines and branches covered             100%, 100%           99.9%, 99.7%
=====================================  ===================  ===================

The workload run of the bench applied 909 ps to ``core_clk`` and the adc
clocks, but 1.0 ns to ``tx_clk``, since the locked bench drives that clock
with fixed phases; the top's power counts the pass-through at 1.0 GHz. The
release runs of both levels (``--release``) ran on the same layouts: the
lane's passed (``SIGNOFF PASS tsc_lane_1100: 29 passed``), and the top's
failed on the same bench item, since a release run takes no row of
``signoff/pending``.

The crossing check takes the scan inputs, whose setup the grade leaves
untimed in ``func``, as a crossing of their own into the lanes' scan
inputs; ``signoff/sagunto_tsc_1100.toml`` lists it with the reason.

Project checks
--------------

The same call ran the grade's project checks (``make checks-1100``) on the
same layouts and sign-off outputs:

======================================  ==========================================
check                                   result
======================================  ==========================================
scan shift, lane and top                4 and 20 chains pass; the broken copies
                                        fail (one chain of 4, one of 20)
trunk report                            every trunk target met; 12 lane clock pin
                                        windows missed (section Lane clock
                                        windows): fail
flat timing, ``func``, slow             setup -8.7 ps on ``tdd_rx_en``, hold
                                        +9.8 ps: fail
flat timing, ``func``, fast             setup +148.6 ps, hold +3.9 ps
flat timing, ``shift``, slow and fast   pass; hold +9.8 and +0.0 ps
clock report                            ``core_clk`` 581.8 ps insertion and
                                        56.0 ps skew over both levels, 32.5 to
                                        48.4 ps in a lane (16.8 to 21.2 ps at the
                                        fast corner); ``tx_clk`` 319.4 ps; the
                                        flat and trunk figures agree within
                                        7.1 ps
swap strobe into each lane              least setup 151.3 ps (slow, ``u_lane0``),
                                        least hold 112.8 ps (fast, ``u_lane2``)
four-state reset check                  pass in every order; the broken copy
                                        fails
floorplan check                         lane 57.6%, over its band by 0.1 point:
                                        fail; the top's check did not run in
                                        the call (below)
SLVT check                              lane 21.4%, top 1.1%, whole design 17.8%
``make views-1100``                     every group within 20 ps at both levels;
                                        the fast view as the slow one fails
======================================  ==========================================

The floorplan check's recipe stopped at the lane's failure, so the top's
half did not run in the call. Its command, run alone afterwards on the same
layout, passed (52.3%, every item, with its self-test), and the recipe now
runs both levels and fails at the end if either fails. ``make views-1100``
ran after the call in the same checkout.

The exchange into the lanes, which the plan expected at about -25 ps, has
no path among the misses: the lanes' port budgets of 605 ps and the top's
layout at 909 ps close it. The swap strobe gained 66 ps over release 1.2
into ``u_lane0`` at the slow corner.

The flat miss on ``tdd_rx_en`` is the one path of run 5 under zero:

.. code-block:: text

   u_lane2/u_stage1.shadow[1][36]$_SDFFE_PP0P_/CLK     555.8   (the port's reference clock)
   tdd_rx_en (in)                                     1116.1   input delay 550.0
   input_hold24069/Y (BUFx2_ASAP7_75t_R)              1319.8
   u_align.rx_capture$_DFF_P_/CLK                     1359.2   required 1311.1   slack -8.7

In flat timing the ports' reference is the mean arrival over every
``core_clk`` register, the lanes' included, which lies later than the
top's own; the top's sign-off keeps ``tdd_rx_en`` at +14.3 ps or more. Run
5's half step took the lanes' clock branch from 520 to 501 ps, and with it
the flat miss from -22.0 ps (run 3) to -8.7 ps. The
flat hold margin in ``shift`` at the fast corner is 0.0 ps, from
``adc_rst_n`` into lane 1's reset synchronizer of ``adc0``; it passes, but
with no room.

Lane without the floorplan stage's sizing
-----------------------------------------

Lane run 8 set ``REMOVE_ABC_BUFFERS = 1``, so that the floorplan stage takes
out synthesis's buffers instead of sizing cells up at 909 ps. Its
utilization at the floorplan is 57.47%, inside the band, and routed it keeps
+56.8 ps setup and +14.7 ps hold, 26.3% slvt, and 901.0 ps at ``core_clk``
in its view (the threshold swap could not keep it 15 ps under the period).
Its whole sign-off passed every check but ``record``, whose power figure
(13.488 mW) lay 2.1% above run 6's (13.204 mW); sign-off's setup was
+65.8 ps.

Top run 4 was built on that lane with the scripts and settings of run 3. The
new view moved the grade's lane clock windows by about 22 ps, and synthesis
gave 11,184 cells and 25,680.4 um2. The top missed setup in ``func`` at the
slow corner, where the setup ECO has nothing to take out, on a scan hop from
a ``core_clk`` lock-up latch into a ``tx_clk`` register of the
pass-through:

.. code-block:: text

   scan_lockup_18_0/Q (DLLx1_ASAP7_75t_R)                  1092.35
   load_slew9206/Y (BUFx6f_ASAP7_75t_SL)                    1116.33
   u_passthrough.second_stage[36]$_DFF_P_/SI                1124.42  required 1119.91  slack -4.51

The lane's ``core_clk`` pins came 4 to 8 ps before their windows and its
``rx_clk`` pins 4 ps after them, since the two now lie 28 ps apart at the
top against windows 20 ps wide; the trunk report missed 33 pin windows over
both modes and corners (26 in run 3). The change was taken back at commit
264212b, and the grade keeps lane run 6 and top run 3.

The lane's utilization has now had three attempts: synthesis at 909 ps
(3.7% more cell area, out of the band), the release netlist with the
floorplan stage's sizing (57.59%, 0.09 point over the band) and run 8
(57.47%, whose top missed setup). The row stays in ``signoff/pending``.

Not run
-------

The grade's top has no early sign-off in ``make ci``, since its synthesis
needs the grade's routed lane. The lane's utilization (section Lane without
the floorplan stage's sizing), the lane clock pin windows and the flat
timing of ``tdd_rx_en`` had no further attempt after the three recorded
here each, and stay in ``signoff/pending``.

An earlier clean call of ``make signoff``, of commit 971af5f, was stopped in
its project checks: ``make views-1100``, started beside it in the same
checkout, gave the grade's lane to make as release 1.1's, and make rebuilt
release 1.1's top and the grade's top with it (the grade's top then failed
its clock trim stage). Its layouts and sign-off figures up to then were
those of the call of 55af250; its release run of the grade's lane passed.
Commit 55af250 gives the views their own variables for another lane.
