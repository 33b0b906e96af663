Sagunto-TSC release 1.2
=======================

Release 1.2 is the top of release 1.1 changed by eco1, with release 1.1's
lane. eco1 adds ``SWAP_CONTROL``, whose field holds a swap until the root
gate is closed so that every valid output frame of a receive slot uses one
group of coefficient sets, and keeps a command whose write a core reset
held (Sagunto-TSC interface, section Revisions). It was made as an ECO on
release 1.1's routed top (run record eco1), not as a new build, so the
top's outline, pins, placement and clock tree are those of release 1.1.
``ID`` reads 0x54534302.

The release was built by ``make signoff`` at commit 41e0540 from a clean
checkout. That run rebuilt release 1.1's lane and top, which gave the
figures of release 1.1 again, applied eco1 to the rebuilt top, and signed
off all three. Release 1.1 (Sagunto-TSC release 1.1) stays the release of
the frozen design.

Runs
----

================  ======================  ==========================================
run               when (UTC)              outcome
================  ======================  ==========================================
``make signoff``  2026-12-21 08:46 to     both levels' layouts and eco1 in 14
                  11:23                   minutes; ``SIGNOFF PASS tsc_lane: 27
                                          passed``, ``SIGNOFF PASS sagunto_tsc: 30
                                          passed`` and ``SIGNOFF PASS
                                          sagunto_tsc_eco1: 31 passed``; every
                                          project check passed on both tops
lane release      2026-12-21 09:23 to     ``SIGNOFF PASS tsc_lane: 28 passed``
                  10:18
eco1 release      2026-12-21 10:22 to     ``SIGNOFF PASS sagunto_tsc_eco1: 31
                  11:12                   passed``
``make views``    2026-12-21 11:24 to     every view of the lane and both tops
                  11:29                   written; every group of each comparison
                                          within 20 ps
================  ======================  ==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran in a
fresh clone of commit 41e0540 with an empty ``build/``. It signed off the
lane first (with ``--record``, which left ``runs/signoff.csv`` unchanged),
then release 1.1's top and the ECO'd top side by side, each compared with
its committed figures (``record``, 18 of 18). The release runs, ``signoff
run signoff/tsc_lane.toml --release -j 3`` and ``signoff run
signoff/sagunto_tsc_eco1.toml --release -j 6``, ran in the same checkout on
its layouts, each with ``--out build/release/LEVEL``: the lane's while the
tops' whole runs were going, the ECO'd top's alongside the project checks.
Excerpts of the logs stand in the run record Release runs.

Release 1.1's top came out of this run with the figures of release 1.1,
and its DEF is the same file, byte for byte, as that of the run of release
1.1. The ECO'd top's DEF is the same as that of an earlier run of the
ECO at four threads. The commits after 41e0540 change documents, the tools'
notes, the ECO picture and the first line of the ECO's wire list; none
changes what ``make signoff`` builds or checks.

Repeat on a new machine
-----------------------

The build machine was replaced after the release runs. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` then ran again in a
fresh clone of commit c049dda, from 2026-12-21 11:43:35 to 13:56:51 UTC,
with the same program versions (the tools' notes). It ended with exit code
0: ``SIGNOFF PASS tsc_lane: 26 passed``, ``SIGNOFF PASS sagunto_tsc: 29
passed`` and ``SIGNOFF PASS sagunto_tsc_eco1: 30 passed``, with every
project check passing on both tops. Each level's figures line, flat timing
(hold +2.5 ps on release 1.1's top and +2.8 ps on eco1's, setup +24.0 and
+23.9 ps) and the swap strobe's least slack (85.7 ps) equal those of the
run of 41e0540, and ``record`` compared 18 of 18 on both tops. The one
difference is ``lock``, which read no locked limits from the folder the
clone stood in and was not applicable. ``signoff run
signoff/LEVEL.toml --only lock --out build/lockcheck/LEVEL`` on the same
checkout, with the locked limits in reach, then gave ``PASS lock 2 of 2
items passed`` for each of the three levels. No release run was made
again.

Figures
-------

===============================  ================  ================  ==================  ==================
figure                           limit             tsc_lane          sagunto_tsc 1.1     sagunto_tsc eco1
===============================  ================  ================  ==================  ==================
setup slack, worst               0 or more         +48.9 ps          +24.0 ps            +23.9 ps
hold slack, worst                0 or more         +16.1 ps          +9.5 ps             +9.5 ps
static IR drop, worse rail       0.3%, 1.7%        0.127%            1.103% (estimate)   1.103% (estimate)
power                                              11.56 mW          97.49 mW            97.50 mW
die area                         8,050, 76,702     8,050 um2         76,701 um2          76,701 um2
wire length                                        206,385 um        450,851 um          452,420 um
mutants caught (all, control)    85%, 70%          93.3%, 95%        86.7%, 95%          86.7%, 95%
line and branch coverage         90%               100%, 100%        99.9%, 99.7%        99.9%, 99.7%
===============================  ================  ================  ==================  ==================

Setup is the worst over every mode and corner, as is hold. The tops'
figures that rest on the SRAMs' typical-only views are estimates
(Sagunto-TSC chip integration, section Estimates). The ECO'd top's worst
setup path is that of release 1.1 (``u_estimator.sample[3][0]`` into
``product[2][22]``, slow corner), 0.013 ps later, and its worst hold path is
release 1.1's scan input ``scan_in[5]`` into lane 1 in ``shift``. No path of
the ECO's logic is among the worst of any mode or corner.

The ECO's own targets
---------------------

Sign-off's ``frozen`` check compares the ECO'd top with release 1.1's
routed top as the same run rebuilt it. Ports, pins, pin order, outline,
placement and clock tree are unchanged; the clock tree's two new sinks, the
ECO's registers, stand in ``[frozen] except``. The goals come from the ECO
script's own list of edits (run record eco1, section ECO script):

=================  =====  =====
goal               bound  eco1
=================  =====  =====
``cells_added``    77     77
``cells_removed``  0      0
``cells_resized``  0      0
``cells_moved``    0      0
``nets_rerouted``  183    160
=================  =====  =====

Sign-off proved the routed ECO'd top equal to the patched RTL synthesized
again (``equiv``, 2466 of 2466 registers' next states) and to the patched
RTL (``rtl``). ``lock`` passed with its limits item, since the run reads
the patched copy from the project's root.

Swap strobe into the lanes
--------------------------

eco1 adds nothing to the swap strobe's path from its register into the
lanes. Flat timing of both levels (``make flat-timing`` on each top, then
``make eco1-swap-paths``) gives its least slack into each lane:

===========  =============  ==================  ==================
corner       check          release 1.1         eco1
===========  =============  ==================  ==================
slow         setup          +85.7 ps (lane 0)   +85.7 ps (lane 0)
fast         hold           +95.9 ps (lane 2)   +95.9 ps (lane 2)
===========  =============  ==================  ==================

Each lane's least setup and hold at each corner moved by 0.1 ps at most
(``swap_paths.txt`` of the run, in the ECO's reports). The ECO's logic sits
in front of the swap register, in ``swap_now``, not behind it.

Project checks
--------------

=============================  =========================  =========================
check                          release 1.1's top          eco1's top
=============================  =========================  =========================
scan shift (20 chains)         pass; the broken copy      pass (chains 17 and 19 of
                               fails                      554 and 614 flops); the
                                                          broken copy fails
trunk report                   every target met at both   every target met at both
                               corners, 40 of 40 lane     corners, 40 of 40 lane
                               clock pins in their        clock pins in their
                               windows                    windows
gate enables, setup and hold   +326.2 ps, +234.3 ps       +325.5 ps, +234.4 ps
flat timing, func slow         setup +24.0, hold +25.2    setup +23.9, hold +24.9
flat timing, func fast hold    +2.5 ps                    +2.8 ps
flat timing, shift hold        +25.2 (slow), +2.5 (fast)  +24.9 (slow), +2.8 (fast)
clock report, skew             62.3 ps (slow), 49.1 ps    62.9 ps (slow), 49.2 ps
                               (fast) across both         (fast) across both
                               levels; within 4.1 ps of   levels; within 4.3 ps of
                               the trunk report           the trunk report
core_clk skew in a lane        15.0 to 28.4 ps            14.7 to 28.6 ps
four-state reset check         pass in every order; the   pass in every order, with
                               broken copy fails          ``SWAP_CONTROL`` read; the
                                                          broken copy fails
floorplan check                pass (52.3%)               pass (52.3%)
SLVT check                     0.5%; the written case     0.5%
                               fails
bump sources                   pass                       the same grid and
                                                          sources
ECO wire layers                                           122 nets on M2 to M7 only;
                                                          a wire moved onto M1
                                                          fails
swap strobe paths                                         as above; a report without
                                                          the section fails
=============================  =========================  =========================

The lane's checks passed as in release 1.1: its scan shift (4 chains), its
floorplan check (57.5%) and its SLVT share (9.5%). The trunk report of
eco1 reads 130.6 ps from root to gate with 0.5 ps of spread, 521.2 ps of
``core_clk`` insertion, 58.6 ps of ``core_clk`` skew across both levels,
and 307.2 ps and 10.7 ps for ``tx_clk`` at the slow corner; 72.1, 0.6,
286.6, 45.1, 175.1 and 8.7 ps at the fast corner. The rerouted clock
leaves moved lane pins by 0.7 ps at most, and ``u_lane0/core_clk`` still
meets its ``shift`` window at the slow corner by 0.5 ps.

What is delivered
-----------------

``make signoff`` builds both tops; ``make views`` then writes the views of
the lane, of release 1.1's top and of the ECO'd top
(``build/views/sagunto_tsc_eco1/``), each top's from its sign-off's
parasitics, and compares every timing view with its sign-off. The ECO's
RTL and test change is ``eco/eco1/eco1.patch``; ``make eco1-src`` applies
it to ``build/eco1/src``.

Open items and weaknesses
-------------------------

``signoff/pending`` holds no row of the project's own. These are known and
left as they are:

* The flat hold margin inside the lanes stays small: +2.8 ps in eco1
  (+2.5 ps in release 1.1) at the fast corner, from
  ``u_lane1/u_stage3.shadow[0][75]`` into ``active[0][75]``, and
  ``u_lane0/core_clk`` meets its ``shift`` window at the slow corner by
  0.5 ps (Sagunto-TSC release 1.1, section Open items and weaknesses).
* The bench cannot show at the ports that a core reset clears the core's
  copy of the field, since every ``SWAP`` writes the copy before it
  matters; a mutant that removed that reset would pass.
* A held ``SWAP`` whose write executes at the first ``cfg_clk`` edge after a
  core reset acts at once on the identity sets, so at the ports it cannot
  be told from a lost one; the bench proves the fix of review row E6 for
  ``LOAD``, ``EST_START`` and ``CAP_START`` and for ``SWAP`` only at the
  later positions of its sweep.
* A ``SWAP`` that reaches the core in the very cycle in which a swap acts
  was not reached by the bench, whose commands land on one phase of the
  half-rate ``cfg_clk`` (review row E7). ``CAP_START`` written while a
  bound swap waits has no test (row E9), and a bound swap meeting an adc
  reset is tested only with the receive enable high.
* The random slot and gap series of ``+test=coef`` use a fixed seed.
* Mutants 14, 15, 17, 26 and 109 survive, as in release 1.1. Survivor 109
  (``clock_reset``, the reset term of ``cfg_edge``) lies in a file that
  eco1 changed, on a line that it did not; no better test was written for
  it.
* The review's proposal of a read-only ``swap_bound`` bit (row E10) is not
  in eco1: after a configuration reset ``SWAP_CONTROL`` reads 0 while a
  waiting swap stays bound, as the interface states.
* eco1's rows in ``runs/signoff.csv`` were written by an earlier whole run
  of the ECO'd top, before the fix of row E6 entered the patch. The run of
  this release matched them within the record's 2% (18 of 18) and did not
  write them again.
* The lane's hand-off views are written from their own constraints
  (``constraints/tsc_lane.views.sdc``), which repeat the lane's with a
  clock for each core pin; nothing checks that the two stay alike.
* The SRAMs have typical views only, so every figure that rests on them is
  an estimate.

Found after the release:

* Two faults of release 1.1 are in eco1 too: the AXI valid and ready
  outputs can show their state from before a core reset, or from power-up,
  at the first ``cfg_clk_out`` edge of a configuration reset, and a
  ``STATUS`` read that a core reset held can miss ``valid_early``
  (Sagunto-TSC release 1.1, section Open items and weaknesses). Release 1.4
  (eco2) mends both on eco1's top and on the lane.
