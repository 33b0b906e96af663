Sagunto-TSC release 1.3
=======================

Release 1.3 is the 1.1 GHz grade of both levels, for an 8.8 GS/s
converter: ``core_clk``, the eight adc clocks and ``tx_clk`` at 909 ps,
``cfg_clk`` at 1.818 ns and ``scan_clk`` at 10 ns. It has release 1.2's
function, eco1 included, and ``ID`` reads 0x54534302 as there. Its outline,
pins, pin order, bumps, power grid and floorplan are release 1.1's at both
levels, so it takes release 1.2's place in the chip's floorplan
(Sagunto-TSC chip integration, section 1.1 GHz grade). Its levels are
``tsc_lane_1100`` and ``sagunto_tsc_1100``, built from eco1's patched copy
by the flow scripts and constraints of release 1.2 in the layout variant
``g1100``. Release 1.2 (Sagunto-TSC release 1.2) stays the release of the
1.0 GHz grade, and the same ``make signoff`` rebuilds and signs it off.

Release 1.3 is made from the best databases of the grade, and it is not
wholly signed off. ``make signoff`` of commit 55af250 from a clean checkout
rebuilt and signed off release 1.2's three levels, which passed with their
figures, and the grade's two: the grade's lane passed
(``SIGNOFF PASS tsc_lane_1100``), and the grade's top is open on one item of
the locked bench, which drives ``tx_clk`` at 1.0 ns whatever its period
option gives. Four items stay open in ``signoff/pending``, each with its
figure, cause and attempts; section Open items and weaknesses lists them.

Runs
----

================================  ======================  ==========================================
run                               when (UTC)              outcome
================================  ======================  ==========================================
``make signoff``                  2026-12-22 02:24 to     release 1.2's layouts and the grade's
                                  04:18                   lane by 02:32, the grade's top by 03:10;
                                                          ``SIGNOFF PASS tsc_lane: 28
                                                          passed``, ``SIGNOFF PASS tsc_lane_1100:
                                                          29 passed``, ``SIGNOFF PASS sagunto_tsc:
                                                          30 passed``, ``SIGNOFF PASS
                                                          sagunto_tsc_eco1: 31 passed``,
                                                          ``SIGNOFF OPEN sagunto_tsc_1100: 30
                                                          passed; open: bench``; every project
                                                          check of release 1.2 passed; of the
                                                          grade's, three failed: the trunk
                                                          report, flat timing and the floorplan
                                                          check
grade lane release                2026-12-22 02:34 to     ``SIGNOFF PASS tsc_lane_1100: 29 passed``
                                  02:59
grade top release                 2026-12-22 03:48 to     ``SIGNOFF FAIL sagunto_tsc_1100: 30
                                  04:09                   passed; failed: bench``
``make views-1100``               2026-12-22 04:22 to     every view of both levels written; every
                                  04:26                   group of each comparison within 20 ps
================================  ======================  ==========================================

``make signoff THREADS=8 SIGNOFF_GRADE_CORES=7`` ran in a fresh clone of
commit 55af250 with an empty ``build/``. It built release 1.1's lane and
top, eco1 and the grade's lane, then the grade's top beside the two lanes'
sign-offs, then signed off the three tops side by side and ran the project
checks of every top. Each level's sign-off compared its figures with
``runs/signoff.csv`` (``record``, 18 of 18 for each of the five). The
release runs, ``signoff run signoff/tsc_lane_1100.toml --release -j 3`` and
``signoff run signoff/sagunto_tsc_1100.toml --release -j 8``, ran in the same
checkout on its layouts, each with ``--out build/release/LEVEL``: the lane's
beside the lanes' sign-offs, the top's beside the project checks. A release
run takes no row of ``signoff/pending``, so the top's open bench item fails
it. Excerpts of the logs stand in the run record Release runs.

An earlier clean run, of commit 971af5f, was stopped in its project checks:
``make views-1100``, started beside it in the same checkout, gave the
grade's lane to make as the release lane, and make rebuilt release 1.1's top
and then the grade's top with it. Commit 55af250 gives the views their own
variables for another lane; its run is the one above, and nothing else ran
in its checkout until its project checks were over. The five sign-offs of
both runs gave the same figures lines and verdicts.

Figures
-------

===============================  ================  ================  ==================  ==================  ==================
figure                           limit             tsc_lane          tsc_lane_1100       sagunto_tsc eco1    sagunto_tsc_1100
===============================  ================  ================  ==================  ==================  ==================
period of the core clocks                          1.000 ns          0.909 ns            1.000 ns            0.909 ns
setup slack, worst               0 or more         +48.9 ps          +48.3 ps            +23.9 ps            +14.3 ps
hold slack, worst                0 or more         +16.1 ps          +14.4 ps            +9.5 ps             +12.9 ps
lane view at ``core_clk``        at most the       994.5 ps          893.0 ps
                                 period
port registers from their mean   5% of the period  11.3 ps           12.5 ps             24.0 ps             6.7 ps  
arrival, core clocks
static IR drop, worse rail       0.3%, 1.7%        0.127%            0.139%              1.103% (estimate)   1.189% (estimate)
power                                              11.56 mW          13.20 mW            97.50 mW            108.18 mW
wire length                                        206,385 um        206,840 um          452,420 um          458,514 um
SLVT share of cells              at most 32%       9.5%              21.4%               0.5%                1.1%     
utilization at the floorplan     56%, 52% +/- 1.5  57.5%             57.6% (open)        52.3%               52.3%
mutants caught (all, control)    85%, 70%          93.3%, 95%        93.3%, 95%          86.7%, 95%          86.7%, 95%
line and branch coverage         90%               100%, 100%        100%, 100%          99.9%, 99.7%        99.9%, 99.7%
===============================  ================  ================  ==================  ==================  ==================

The 1.0 GHz columns are release 1.2's (Sagunto-TSC release 1.2), which this
run gave again. Setup is the worst over every mode and corner, as is hold.
The lane's view is timed at the top, as the least period that the top's
sign-off finds at ``u_lane0/core_clk``. The grade's top
is synthesized again at 909 ps (11,273 cells against release 1.1's 10,815).
Its worst setup path is a scan hop in ``func`` at the slow corner, from the
lock-up latch ``scan_lockup_18_0`` into ``u_passthrough.second_stage[21]``;
its worst hold path is ``u_capture.frame[58]`` into ``frame[64]``'s scan
input at the fast corner. The top's power counts the pass-through at
1.0 GHz, since the bench runs ``tx_clk`` at 1.0 ns.

=================================  ====================  ====================
trunk and clocks, slow corner      release 1.2 (eco1)    1.1 GHz grade
=================================  ====================  ====================
root to gate, spread               130.6 ps, 0.5 ps      131.0 ps, 0.6 ps
``core_clk`` insertion, skew       521.2 ps, 58.6 ps     533.4 ps, 50.8 ps
``tx_clk`` insertion, skew         307.2 ps, 10.7 ps     287.5 ps, 5.8 ps
gate enables, least setup, hold    +325.5 ps, +234.4 ps  +250.4 ps, +232.6 ps
(hold at the fast corner)
lane clock pin windows missed      0 of 80               12 of 80 (open)
swap strobe, least setup, hold     +85.7 ps, +95.9 ps    +151.3 ps, +112.8 ps
flat timing, worst setup, hold     +23.9 ps, +2.8 ps     -8.7 ps (open), +0.0 ps
=================================  ====================  ====================

What closed the grade
---------------------

The plan's deficits at 909 ps (Sagunto-TSC architecture, section 1.1 GHz
grade) were closed as follows; the runs that decided each step are in the
run record 1.1 GHz grade closure.

* The lane's timing view, about 90 ps short at ``core_clk`` (review row
  G1). The lane keeps release 1.1's netlist, whose area fills its band, with
  its flops on lvt cells of the same footprints, a repair margin of 65 ps
  and the threshold swap, which keeps the view's least period 15 ps under
  909 ps. The share of slvt cells rose from 9.5% to 21.4% of the lane's
  cells. Synthesis at 909 ps was not taken: it gave 3.7% more cell area,
  out of the lane's band (row G2).
* The lane's port paths. At 909 ps a port keeps 274 ps inside the lane,
  and the shift mode hold step had turned each port buffer into a hold
  cell driving the whole port wire. In the grade that step keeps the port
  buffers as they are and puts the delay beside the registers.
* The exchange and the swap strobe into the lanes (row G4). The lane's port
  budgets are 605 ps each way, from the measured 331 ps of exchange wire
  outside the lanes, and the swap strobe is split 385 ps to the top and
  494 ps to the lane from its measured path. Flat timing has no path of
  either among its misses, and the swap strobe keeps 151.3 ps of setup
  and 112.8 ps of hold.
* ``scan_in`` into the lanes in ``func`` (row G5). Its setup is left
  untimed in ``func`` at both levels, since ``scan_en`` is held at 0 there;
  sign-off's ``equiv`` and ``rtl`` prove the layouts equal to the RTL with
  ``scan_en`` at 0, and hold stays timed.
* The top's estimator product, which the plan expected at about -67 ps, met
  at every layout of the top synthesized at 909 ps. No RTL change was made.
* ``tdd_rx_en`` takes the scan inputs' shift hold margin, and a scripted
  setup ECO on the routed top takes out one functional hold buffer on its
  path where hold in both modes leaves room.
* The clock trunk's aim is taken from the lane clock pin windows, which are
  release 1.1's moved by the grade lane's latencies (row G8), and a
  remainder of about half a delay step of the lanes' branch takes a faster
  buffer, which brought the branch within 2 ps of its aim.

What is delivered
-----------------

``make signoff`` builds both grades; ``make views-1100`` then writes the
grade's views of both levels into ``build/views/tsc_lane_1100/`` and
``build/views/sagunto_tsc_1100/`` (GDS, LEF, netlist, and Liberty, SPEF and
the constraints of ``func`` and ``shift`` at each corner), and compares each
timing view with its sign-off. ``make trunk-plan-1100`` writes
``doc/trunk_plan_1100.rst``, and ``runs/sagunto_tsc_1100_routed.png`` shows
the routed top. ``make signoff-1100`` builds and signs off the grade alone.

Open items and weaknesses
-------------------------

``signoff/pending`` holds four rows of the grade, each with its figure,
cause and the attempts that its record names:

* ``sagunto_tsc_1100:bench:clock/tx_clk``: the locked bench drives
  ``tx_clk`` at 1.0 ns whatever ``+period_ns`` gives, so no bench run
  applies 909 ps to the pass-through. The bench is locked as released and
  is not changed for the grade; this is a weakness of the bench, not of the
  design. The pass-through's two registers are timed at 909 ps by
  sign-off's ``slack`` and by flat timing. It keeps the grade's top from
  ``SIGNOFF PASS``, and its release run fails on it.
* ``flat_timing_1100``: flat timing misses setup in ``func`` at the slow
  corner on one path, ``tdd_rx_en`` into ``u_align.rx_capture``, by 8.7 ps;
  the top's own sign-off keeps it at +14.3 ps or more. Until it is closed
  the chip must give ``tdd_rx_en`` 8.7 ps more (Sagunto-TSC chip
  integration, section 1.1 GHz grade).
* ``check_floorplan_1100``: the grade lane's utilization at the floorplan
  is 57.6% (57.589%) against 56% within 1.5 points, from the floorplan
  stage's setup repair at 909 ps. The lane without that sizing (57.47%)
  passed every check of its own sign-off but ``record`` (its power lay
  2.1% above the recorded figure), and the top built on it missed setup by
  4.5 ps and 33 lane clock pin windows.
* ``trunk_report_1100``: 12 of the 80 lane clock pin windows (each pin in
  each mode at each corner) are missed, 10 late and 2 early, by at most
  9.2 ps (``u_lane1/shadow_clk``, ``func``, slow corner); every trunk
  target is met. Each lane's ``rx_clk`` pin arrives about 20 ps after its
  ``core_clk`` pin against windows 20 ps wide, so no one arrival of the
  lanes' branch meets them all.

Other weaknesses, known and left as they are:

* Flat hold in ``shift`` at the fast corner is 0.0 ps, from ``adc_rst_n``
  into lane 1's reset synchronizer of ``adc0``: it passes, with no room.
  Flat hold in ``func`` at the fast corner is +3.9 ps.
* The grade's top has no early sign-off in ``make ci``, since its
  synthesis needs the grade's routed lane.
* ``runs/signoff.csv`` holds the grade's figures from lane run 6 and top
  run 3; this release's top (run 5 with its ECO) matched them within the
  record's 2% (18 of 18) and did not write them again.
* The weaknesses of release 1.2 that its note lists hold for the grade too,
  since the grade has its function and its bench.

Found after the release:

* The two faults that release 1.2 shares with release 1.1 (the AXI outputs
  at the first ``cfg_clk_out`` edge of a configuration reset, and
  ``valid_early`` in a core reset) are in the grade too, which has release
  1.2's function. Release 1.4 mends them on the grade's routed levels.
