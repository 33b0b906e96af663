Sagunto-TSC release 1.0
=======================

Release 1.0 is the design as built from RTL to GDS at both levels by
``make signoff`` at commit 7800798, from a clean checkout. Both levels pass
the sign-off command: each ends its whole sign-off run and its release run
in SIGNOFF PASS. The design is not signed off as a whole, because the top
misses a target of the specification, the lane clock pin windows, and the
hand-off views miss their comparison in two groups (section Open items).
It is released from these layouts as the best routed databases, with both
misses listed. Release 1.1 (Sagunto-TSC release 1.1) replaces it and closes
both.

No source of either layout has changed since commit 7800798: the later
commits touch the views check, the pictures, the documents and the records,
so ``make`` at a later commit builds the same layouts.

Runs
----

================  ======================  ==========================================
run               when (UTC)              outcome
================  ======================  ==========================================
``make signoff``  2026-12-20 20:12 to     both layouts in 12 minutes;
                  22:54                   ``SIGNOFF PASS tsc_lane: 27 passed`` and
                                          ``SIGNOFF PASS sagunto_tsc: 29 passed``;
                                          every project check passed but the trunk
                                          report, which misses the lane pin windows
lane release      2026-12-20 23:57 to     ``SIGNOFF PASS tsc_lane: 28 passed``
                  2026-12-21 00:30
top release       2026-12-20 23:57 to     ``SIGNOFF PASS sagunto_tsc: 30 passed``
                  2026-12-21 00:46
``make views``    2026-12-20 23:58 to     every view written; the comparison misses
                  2026-12-21 00:03        two pass-through groups (``views_check``)
================  ======================  ==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran in a
fresh clone of commit 7800798 with an empty ``build/``. The release runs,
``signoff run signoff/tsc_lane.toml --release -j 5`` and ``signoff run
signoff/sagunto_tsc.toml --release -j 8``, ran in the same checkout on its
layouts and sign-off outputs. The figures that ``make signoff`` wrote to
``runs/signoff.csv`` equal those recorded before for the same layouts, and
each release run compared its own with them (``record``, 18 of 18). ``make
views``, with the views check of commit 4db5909, read the same layouts and
sign-off outputs and builds nothing. Excerpts of the logs stand in the run
record Release runs.

Figures
-------

===============================  ================  ================  ==================
figure                           limit             tsc_lane          sagunto_tsc
===============================  ================  ================  ==================
setup slack, worst               0 or more         +48.9 ps          +24.0 ps
hold slack, worst                0 or more         +16.1 ps          +10.2 ps
static IR drop, worse rail       0.3%, 1.7%        0.127%            1.103% (estimate)
power                                              11.56 mW          97.5 mW
die area                         8,050, 76,702     8,050 um2         76,701 um2
SLVT share of cells              at most 32%       9.5%              0.5%
mutants caught (all, control)    85%, 70%          93.3%, 95%        86.7%, 95%
line and branch coverage         90%               100%, 100%        99.9%, 99.7%
===============================  ================  ================  ==================

Setup is the worst over every mode and corner, as is hold. The top's
figures that rest on the SRAMs' typical-only views are estimates
(Sagunto-TSC chip integration, section Estimates).

The project's checks in the same ``make signoff`` run:

=========================  ==================================================
check                      result
=========================  ==================================================
``make scan-shift-lane``   4 chains pass; the broken copy fails
``make scan-shift-top``    20 chains pass; the broken copy fails
``make trunk-report``      FAIL: every target of the specification's trunk
                           table met at both corners; 12 lane clock pin
                           windows missed at the slow corner and 4 at the
                           fast one
``make bump-sources``      pass
``make flat-timing``       pass in both modes at both corners, every net
                           annotated: setup +24.0 ps, hold +17.1 ps (func,
                           slow), hold +0.7 ps (func, fast), hold +16.5 ps
                           (shift, slow), hold +0.7 ps (shift, fast)
``make clock-report``      pass: core_clk skew across both levels 59.0 ps
                           (slow) and 48.9 ps (fast), 9.5 to 29.8 ps in a
                           lane, latest mean arrival 519.2 and 290.3 ps;
                           agrees with the trunk report within 6.4 ps
``make reset-check``       pass in every order; the broken copy fails
``make check-floorplan``   pass (lane 57.5%, top 52.3% at the floorplan)
``make slvt-check``        lane 9.5%, top 0.5%; the written case fails
=========================  ==================================================

The trunk report at the slow corner reads 130.6 ps from root to gate with
0.5 ps of spread, 518.1 ps of ``core_clk`` insertion, 55.4 ps of
``core_clk`` skew across both levels, and 307.2 ps and 10.7 ps for
``tx_clk``. At the fast corner it reads 72.1, 0.6, 283.9, 42.4, 175.0 and
8.7 ps. The least clock gate enable slack is +326.3 ps for setup (slow) and
+234.3 ps for hold (fast).

What is delivered
-----------------

``make signoff`` builds both layouts, and ``make views`` then writes each
level's GDS, LEF, netlist, timing views, parasitics and constraints into
``build/views/`` (Sagunto-TSC chip integration, section Views). Nothing
built is kept in the repository. The clock trunk is described in the trunk
plan, generated from the release layout of the top.

Open items
----------

``signoff/pending`` holds two rows of the project's own:

* ``lane_clock_arrival``: the top misses 12 of the 40 lane clock pin
  windows at the slow corner (every ``core_clk`` pin by 0.2 to 4.2 ps, the
  ``rx_clk`` pins of lanes 2 and 3 by up to 18 ps) and 4 at the fast corner.
  The lane is closed with its five clock pins at one arrival, since three
  lane layouts against the windows did not close. A trim of the routed pins
  into the windows, run once through ``make signoff`` at commit f5ab12d,
  met every window but took 5.0 ps of hold from lane 1's paths between its
  ``shadow_clk`` and ``core_clk`` pins, so it was taken out (run record Lane
  clock-pin arrival). Flat timing of both levels passes on the release.
* ``views_check``: the top's timing views read the pass-through ports up to
  27.1 ps more pessimistic than the routed top, against a tolerance of
  20 ps (run record Hand-off views).

The SRAMs have typical views only, so every figure that rests on them is an
estimate.
