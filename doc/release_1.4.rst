Sagunto-TSC release 1.4
=======================

Release 1.4 is eco2: release 1.2's top (eco1) and release 1.1's lane, each
changed by an ECO on its routed database, which mend two faults of every
earlier revision (run record eco2). The configuration reset now holds the
AXI valid and ready outputs low at every ``cfg_clk_out`` edge of its hold,
the first edge after a core reset or power-up included, and a core reset
leaves ``valid_early`` as it was (Sagunto-TSC interface, section Resets of
one domain). The function is otherwise eco1's, and ``ID`` still reads
0x54534302. Its levels are ``tsc_lane_eco2`` and ``sagunto_tsc_eco2``. The
1.1 GHz grade of release 1.3 takes the same two ECOs on its own routed
levels, which keep their names (``tsc_lane_1100`` and ``sagunto_tsc_1100``).

Release 1.1 stays the release of the frozen design, and releases 1.2 and
1.3 keep their databases; their notes list the two faults as found after
them. The chip should take release 1.4 (Sagunto-TSC chip integration).

Runs
----

================================  ======================  ==========================================
run                               when (UTC)              outcome
================================  ======================  ==========================================
``make signoff``                  2026-12-22 23:31 to     every layout, eco1, eco2 and the grade's
                                  2026-12-23 01:39        lane by 23:39, the grade's top by 00:15;
                                                          ``SIGNOFF PASS tsc_lane_eco2: 29
                                                          passed``, ``SIGNOFF PASS
                                                          sagunto_tsc_eco2: 31 passed``,
                                                          ``SIGNOFF PASS`` for ``tsc_lane``,
                                                          ``sagunto_tsc``, ``sagunto_tsc_eco1`` and
                                                          ``tsc_lane_1100``, ``SIGNOFF OPEN
                                                          sagunto_tsc_1100: 30 passed; open:
                                                          bench``; every project check of
                                                          release 1.1, eco1 and eco2 passed; of the
                                                          grade's, the trunk report, flat timing
                                                          and the floorplan check failed
eco2 lane release                 2026-12-22 23:42 to     ``SIGNOFF PASS tsc_lane_eco2: 29 passed``
                                  2026-12-23 00:06
eco2 top release                  2026-12-23 01:06 to     ``SIGNOFF PASS sagunto_tsc_eco2: 31
                                  01:35                   passed``
================================  ======================  ==========================================

``make signoff THREADS=8 SIGNOFF_GRADE_CORES=7`` ran in a fresh clone of
commit acfdcd1 with an empty ``build/``. It exited 2, on the grade's three
project checks that stay open. Each level's sign-off compared its figures
with ``runs/signoff.csv`` (``record``): eco2's rows were written by whole
runs of both levels on the same layouts before it, whose DEFs the clean run
gave again byte for byte, and the grade top's timing figures were renewed
for eco2's exceptions. The release runs, ``signoff run
signoff/tsc_lane_eco2.toml --release -j 3`` and ``signoff run
signoff/sagunto_tsc_eco2.toml --release -j 5``, ran in the same checkout on
its layouts, each with ``--out build/release/LEVEL``: the lane's beside the
lanes' sign-offs, the top's beside the project checks. ``make views-eco2``
and ``make views-1100`` ran in the same checkout after the call, at commit
53fcda8, which changes only the views check: it stopped on eco2's
exceptions from ``cfg_rst_n`` as unread lines, and now leaves them out of
the views' sessions, where they name nothing, with a note. Both wrote every
view of both levels, and every group of each comparison is within 20 ps.

Figures
-------

=============================  ================  ================  ==================  ================  ==================
figure                         limit             tsc_lane_eco2     sagunto_tsc_eco2    tsc_lane_1100     sagunto_tsc_1100
=============================  ================  ================  ==================  ================  ==================
setup slack, worst             0 or more         +48.9 ps          +23.9 ps            +48.3 ps          +13.9 ps
hold slack, worst              0 or more         +16.1 ps          +9.5 ps             +14.4 ps          +12.9 ps
static IR drop, worse rail     0.3%, 1.7%        0.127%            1.103% (estimate)   0.139%            1.189% (estimate)
power                                            11.56 mW          97.50 mW            13.20 mW          108.19 mW
die area                       8,050, 76,702     8,050 um2         76,701 um2          8,050 um2         76,701 um2
wire length                                      206,384 um        452,628 um          206,840 um        458,763 um
mutants caught (all, control)  85%, 70%          93.3%, 95%        86.7%, 100%         93.3%, 95%        86.7%, 95%
line and branch coverage       90%               100%, 100%        99.9%, 99.7%        100%, 100%        99.9%, 99.7%
=============================  ================  ================  ==================  ================  ==================

Setup is the worst over every mode and corner, as is hold. eco2's figures
equal release 1.2's within 0.01 ps of slack and 0.01 mW of power (release
1.1's lane: +48.9 ps, +16.1 ps, 11.56 mW; eco1's top: +23.9 ps, +9.5 ps,
97.50 mW), and the grade's top setup is +13.9 ps against release 1.3's
+14.3 ps. The gate's new paths are not among the worst of any mode or
corner. The top's figures that rest on the SRAMs' typical-only views are
estimates (Sagunto-TSC chip integration, section Estimates).

The ECOs' own targets
---------------------

Sign-off's ``frozen`` check compares each ECO'd level with the routed level
that it changes, as the same run rebuilt it: the lane with release 1.1's
lane, the top with eco1's top. Ports, pins, pin order, outline, placement
and clock tree are unchanged but for what ``[frozen] except`` names: the
lane's four removed gates and its four renamed flops, under their old and
new names. The goals come from each script's list of edits (run record
eco2):

=================  =====  ==========  =====  =========
goal               lane   lane        top    top
                   bound  measured    bound  measured
=================  =====  ==========  =====  =========
``cells_added``    6      6           7      7
``cells_removed``  8      8           0      0
``cells_resized``  0      0           0      0
``cells_moved``    0      0           0      0
``nets_rerouted``  17     15          19     13
=================  =====  ==========  =====  =========

A renamed flop counts as one cell removed and one added. Sign-off proved
each routed level equal to the patched RTL synthesized again (``equiv``)
and to the patched RTL (``rtl``).

Project checks
--------------

=============================  ==========================================  ==========================================
check                          eco2                                        1.1 GHz grade
=============================  ==========================================  ==========================================
scan shift                     pass, 4 and 20 chains; the broken copies    pass, 4 and 20 chains; the broken copies
                               fail                                        fail
trunk report                   every target met at both corners, 40 of     12 lane clock pin windows missed (open);
                               40 lane pin windows                         every trunk target met
flat timing                    pass: setup +23.9 ps, hold +2.8 ps (fast,   fail: ``tdd_rx_en`` -8.7 ps in ``func``
                               inside lane 1)                              at the slow corner (open)
clock report                   pass: ``core_clk`` 564.3 ps insertion and   pass: ``core_clk`` 581.8 ps and 56.0 ps,
                               62.9 ps skew over both levels, ``tx_clk``   ``tx_clk`` 319.4 ps
                               347.8 ps (slow corner)
four-state reset check         pass in all three orders, with the gate's   pass, as for eco2 (same RTL)
                               three facts; the broken copy fails
floorplan                      pass: lane 57.5%, top 52.3%                 fail: lane 57.6% (open); top 52.3%
SLVT                           pass: lane 9.5%, top 0.5%, whole 7.9%       pass: lane 21.4%, top 1.1%, whole 17.8%
swap strobe's paths            not run for eco2, which leaves them as      pass: least setup 151.3 ps
                               they were
=============================  ==========================================  ==========================================

No ECO script or patch is retired: eco1's patch and script build eco2's
start, and the grade's setup ECO runs ahead of eco2's on the grade's top.

Open items and weaknesses
-------------------------

``signoff/pending`` holds the grade's rows only: the bench's ``tx_clk`` at the grade's top, the flat
timing path of ``tdd_rx_en``, the grade lane's utilization at the
floorplan and 12 of the grade's lane clock pin windows. Each
has its figure, cause and attempts there. These are known and left as they
are:

* ``ID`` reads 0x54534302 in eco2 as in eco1, so software cannot tell the
  two apart by it. The change adds no feature and leaves ``ID`` as it was.
* The bench checks the gate's timing exception at the pins, since sign-off's
  bench rules allow no reference inside the design. A gate change that
  moves no output is not seen there: a copy that opens the gate at a wrong
  core edge with its registers clear passes the bench. The four-state reset
  check's bench checks the three facts inside the design, but only in its
  three reset orders, none of which gives a second configuration reset
  after ``cfg_rst_n`` has risen; a copy in which the core reset also clears
  ``cfg_rst_n`` fails only in the order ``apart``.
* Sign-off allows twelve bench runs and the bench had twelve, so the tests
  of both faults sit in ``+test=pulses`` and ``+test=fifo_bad``.
* In each lane the hold buffers ahead of the early flag's first
  synchronizer stage stay. They were placed for the core reset's path,
  which the change removes; the adc-to-core crossing that now passes them
  has no hold check.
* The lane's timing views of eco2 differ from release 1.1's in the fourth
  decimal of a few table indices only; its LEF is the same file.
* The layout tool's timer does not take ``extract_parasitics`` alone. eco2's
  scripts write the parasitics and read them back; eco1's script, which
  runs unchanged, reports the slack of its edited paths without wires, so
  those figures in the run record eco1 are without wire delay. Sign-off's
  own timing of eco1, which passed, is not affected.
* The weaknesses of release 1.2 and of release 1.3 that their notes list
  hold for release 1.4 too, but for the two faults that it mends.
