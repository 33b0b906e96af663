Sagunto-TSC release 1.1
=======================

Release 1.1 is the design as built from RTL to GDS at both levels by
``make signoff`` at commit 00b6f77, from a clean checkout. Both levels end
their whole sign-off run and their release run in SIGNOFF PASS, and every
project check of that run passes, the trunk report included. It replaces
release 1.0 (Sagunto-TSC release 1.0), whose top missed 16 of the lane
clock pin windows.

The lane's layout is that of release 1.0. The top differs from it only by
the clock trim stage after the threshold swap (flow README, section Lane
clock trim), which resizes the leaves of the four ``core_clk`` pins and of
three ``shadow_clk`` pins and puts a buffer beside the ``rx_clk`` pins of
lanes 2 and 3. No source of either layout has changed since commit 00b6f77.

Runs
----

================  ======================  ==========================================
run               when (UTC)              outcome
================  ======================  ==========================================
``make signoff``  2026-12-21 02:45 to     both layouts in 16 minutes;
                  05:04                   ``SIGNOFF PASS tsc_lane: 27 passed`` and
                                          ``SIGNOFF PASS sagunto_tsc: 29 passed``;
                                          every project check passed
lane release      2026-12-21 03:29 to     ``SIGNOFF PASS tsc_lane: 28 passed``
                  04:03
top release       2026-12-21 04:20 to     ``SIGNOFF PASS sagunto_tsc: 30 passed``
                  04:59
``make views``    2026-12-21 05:04 to     every view written; every group of the
                  05:07                   comparison within 20 ps
================  ======================  ==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran in a
fresh clone of commit 00b6f77 with an empty ``build/``. The release runs,
``signoff run signoff/tsc_lane.toml --release -j 5`` and ``signoff run
signoff/sagunto_tsc.toml --release -j 8``, ran in the same checkout on its
layouts and sign-off outputs, each with ``--out build/release/LEVEL``, the
lane's while the top's whole run was still going and the top's alongside
the project checks. Each release run compared its figures with those that
``make signoff`` wrote to ``runs/signoff.csv`` (``record``, 18 of 18).
``make views`` read the same layouts and sign-off outputs. Excerpts of the
logs stand in the run record Release runs.

Figures
-------

===============================  ================  ================  ==================
figure                           limit             tsc_lane          sagunto_tsc
===============================  ================  ================  ==================
setup slack, worst               0 or more         +48.9 ps          +24.0 ps
hold slack, worst                0 or more         +16.1 ps          +9.5 ps
static IR drop, worse rail       0.3%, 1.7%        0.127%            1.103% (estimate)
power                                              11.56 mW          97.49 mW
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
``make trunk-report``      pass: every target met at both corners, the 40
                           lane clock pin windows included
``make bump-sources``      pass
``make flat-timing``       pass in both modes at both corners, every net
                           annotated: setup +24.0 ps, hold +25.2 ps (func,
                           slow), hold +2.5 ps (func, fast), hold +25.2 ps
                           (shift, slow), hold +2.5 ps (shift, fast)
``make clock-report``      pass: core_clk skew across both levels 62.3 ps
                           (slow) and 49.1 ps (fast), 15.0 to 28.4 ps in a
                           lane, latest mean arrival 522.5 and 290.6 ps;
                           agrees with the trunk report within 4.1 ps
``make reset-check``       pass in every order; the broken copy fails
``make check-floorplan``   pass (lane 57.5%, top 52.3% at the floorplan)
``make slvt-check``        lane 9.5%, top 0.5%; the written case fails
=========================  ==================================================

The trunk report at the slow corner reads 130.6 ps from root to gate with
0.5 ps of spread, 521.0 ps of ``core_clk`` insertion, 58.4 ps of
``core_clk`` skew across both levels, and 307.2 ps and 10.7 ps for
``tx_clk``. At the fast corner it reads 72.1, 0.6, 286.5, 45.0, 175.1 and
8.7 ps. The least clock gate enable slack is +326.2 ps for setup (slow) and
+234.3 ps for hold (fast). The lane clock pin nearest a window edge is
``u_lane0/core_clk`` in ``shift`` at the slow corner, at 352.5 ps against
352 to 372 ps.

What is delivered
-----------------

``make signoff`` builds both layouts, and ``make views`` then writes each
level's GDS, LEF, netlist, timing views, parasitics and constraints into
``build/views/`` (Sagunto-TSC chip integration, section Views). The top's
timing views and SPEF files carry sign-off's extraction. Nothing built is
kept in the repository. The clock trunk is described in the trunk plan,
generated from the release layout of the top.

Open items and weaknesses
-------------------------

``signoff/pending`` holds no row of the project's own. These are known and
left as they are:

* The flat hold margin inside the lanes is small: +2.5 ps at the fast
  corner, from ``u_lane1/u_stage3.shadow[0][75]`` into ``active[0][75]``.
  The lane is closed with its clock pins at one arrival, while the top
  brings the mean arrival of their registers together, so only the flat
  timing of both levels sees the hold of those transfers as built.
* ``u_lane0/core_clk`` meets its ``shift`` window at the slow corner by
  0.5 ps. The trim's resized leaves came within 2.5 ps of their trials, so
  a layout that changes ahead of the trim can leave that pin out, and the
  stage then stops the build.
* The lane's timing views are written from the layout tool's extraction.
  The top's views came 26 ps too high on one arc from that extraction
  before they moved to sign-off's (run record Hand-off views), and the
  lane's views have not been compared with the lane's sign-off in the same
  way. The top's flat timing, which reads sign-off's extraction of both
  levels, covers the lanes inside the top.
* The SRAMs have typical views only, so every figure that rests on them is
  an estimate.

Found after the release:

* A ``LOAD``, ``SWAP``, ``EST_START`` or ``CAP_START`` whose write a core
  reset held can be lost while the write is answered OKAY, because
  ``cfg_clk`` returns one core cycle before the units leave reset
  (Sagunto-TSC design review, row E6). Release 1.2 (eco1) fixes it; release
  1.1 keeps it. Software on release 1.1 should repeat such a command after
  a core reset.
* The lane's timing views were compared with its sign-off for release 1.2:
  11 groups were 27 to 61 ps pessimistic on the late arcs of ``rx_clk`` and
  ``shadow_clk`` registers, because the lane's model puts one clock on its
  three core pins. The hand-off views of the lane are now written with a
  clock for each pin (run record Hand-off views, section Lane views); the
  abstract that release 1.1's top was built with is unchanged.
* The AXI valid and ready outputs (``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``) are cleared on
  ``cfg_clk`` by the configuration reset, so while a core reset stops
  ``cfg_clk`` they keep their state. At the first ``cfg_clk_out`` edge
  after a core reset with a configuration reset inside it, a response of a
  transfer that the configuration reset dropped can still be offered, and
  at the first edge after power-up they carry their power-up state. Release
  1.4 (eco2) mends it; release 1.1 keeps it. A master on release 1.1 should
  hold ``BREADY`` and ``RREADY`` low, and wait before a first request, for
  two ``cfg_clk_out`` edges after its reset ends.
* ``valid_early`` is cleared by the lane's core reset and reads 0 from a
  core reset until two core cycles after it, so a ``STATUS`` read that a
  core reset held can miss it. Release 1.4 mends it; on release 1.1 a
  second read gives the bit again.
