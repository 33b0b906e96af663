Closing runs
============

This record follows the whole sign-off of both levels after the fixes of
the closing work (raw resets, scan ports, threshold swap, adc scan
branches, frozen outline). Each run is ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` from a fresh clone with
an empty ``build/``, unless said otherwise.

One call
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran from
a fresh clone with an empty ``build/`` twice more, on 2026-12-20:

=========  ============  =====================================================
commit     run (UTC)     outcome
=========  ============  =====================================================
7800798    20:12-22:54   ``SIGNOFF PASS tsc_lane: 27 passed`` and
                         ``SIGNOFF PASS sagunto_tsc: 29 passed``; every
                         project check passed but ``make trunk-report``,
                         which missed 12 lane clock pin windows at the slow
                         corner and 4 at the fast one; the target failed on
                         that alone
f5ab12d    21:22-23:56   the clock trim stage in the top's flow: both levels
                         in SIGNOFF PASS (top hold +8.2 ps) and the trunk
                         report met every window, but flat timing missed
                         functional hold at the fast corner by 5.0 ps inside
                         lane 1; stopped during the shift sessions of flat
                         timing, and the stage taken out (run record Lane
                         clock-pin arrival)
=========  ============  =====================================================

On 2026-12-21 a third one-call run built release 1.1:

=========  ============  =====================================================
commit     run (UTC)     outcome
=========  ============  =====================================================
00b6f77    02:45-05:04   the clock trim stage that holds each lane's
                         ``shadow_clk`` with its ``core_clk``:
                         ``SIGNOFF PASS tsc_lane: 27 passed`` and
                         ``SIGNOFF PASS sagunto_tsc: 29 passed``; every
                         project check passed, the trunk report with every
                         target met at both corners and flat timing with
                         +2.5 ps of hold at the fast corner
=========  ============  =====================================================

Its lane is the lane of 7800798, figure for figure. Its top took setup
+24.0 ps and hold +9.5 ps at sign-off (+10.2 ps without the trim), 97.49 mW
and 450,851 um of wire, which ``runs/signoff.csv`` now holds. Release 1.1
is made from these layouts (Sagunto-TSC release 1.1).

A fourth, on the same day, built release 1.2 with eco1 (run record eco1):

=========  ============  =====================================================
commit     run (UTC)     outcome
=========  ============  =====================================================
41e0540    08:46-11:23   release 1.1's layouts again, then eco1 on the routed
                         top: ``SIGNOFF PASS tsc_lane: 27 passed``,
                         ``SIGNOFF PASS sagunto_tsc: 30 passed`` and
                         ``SIGNOFF PASS sagunto_tsc_eco1: 31 passed``; every
                         project check passed on both tops
=========  ============  =====================================================

Its lane and top are release 1.1's: every figure equals the recorded one,
and the top's DEF is the same file as that of 00b6f77. The top now counts
30 checks, since ``record`` compares its figures instead of writing them.
Release 1.2 is made from these layouts (Sagunto-TSC release 1.2).

Both earlier runs built the same lane, with the same figures as the lane of commit
b51da9e, and the run of 7800798 built the same top as the layout of commit
83f9679: every figure that it wrote to ``runs/signoff.csv`` equals the one
recorded before, and the project's checks gave the same figures (below).
The top's ``lock`` check now ran against the locked copy and passed, so
the top counts 29 checks passed against 28 before. Release 1.0 is made from
the layouts of 7800798 (Sagunto-TSC release 1.0).

Runs
----

=========  =========  ========================================================
commit     started    outcome
=========  =========  ========================================================
61f6e56    16:49 UTC  stopped at the lane's floorplan: 57.8% of the frozen
                       core at medium synthesis effort, past the floorplan
                       check's 56% within 1.5 points; synthesis moved to high
                       effort (57.5%)
b6e0c14    16:53 UTC  stopped after the top's flow: the scan inputs under the
                       lanes missed shift hold by 9.3 ps at the fast corner
                       (runs section Scan outputs); the inputs' hold hook took
                       them at a margin of 10 ps
66034cc    17:06 UTC  stopped in the top's fill stage: the hook's margins were
                       local to the procedure that the flow sources it in
b51da9e    17:22 UTC  both levels built in 13 minutes; the lane's whole
                       sign-off ended in ``SIGNOFF PASS tsc_lane`` at
                       18:02 UTC; the top's flow had put the scan inputs'
                       delay buffers at each lane's origin, 100 um from its
                       pins, and func setup fell to -146.5 ps, so the top's
                       sign-off was stopped at its start
=========  =========  ========================================================

The lane's layout has not changed since commit b51da9e: the later commits
touch the top's fill-stage hook, its settings and the documents, and the
lane's stamps (``build/flow/stamps``) hold the same checksums.

The top after b51da9e
---------------------

The top was routed again from its clock tree on the placement of run
b51da9e, with the lane of that run, once for each fix of the hook: the
buffers at the pin they serve (commit d776555), ``tdd_rx_en`` among the
delayed inputs (commit c5679d4, after ``hold/shift/FF`` missed by 1.0 ps
from ``tdd_rx_en`` into ``u_align.rx_capture`` in the slack run of d776555)
and the AXI inputs as well (commit 83f9679, after the whole sign-off of
c5679d4 missed ``hold/shift/FF`` by 0.7 ps from ``s_axi_wdata[26]`` into
``u_axi.write_data[26]`` and was stopped). The placement does not
read the hook's settings, so a clean build gives the same placement.

The top's whole sign-off on the layout of commit 83f9679 ran from 18:15 to
19:04 UTC (``signoff run signoff/sagunto_tsc.toml -j 8 --record``), after
the lane's run of b51da9e, whose outputs it read for ``levels``::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  drc          3 of 3 items passed, 2906 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=76701 ... power_mw=97.515 period_ns=1 setup_slack_ns=0.023962 hold_slack_ns=0.010238 ...
    SIGNOFF PASS sagunto_tsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and the lane's, from 17:38 to 18:02 UTC::

    figures: ... die_area_um2=8050 core_area_um2=7638.2 ... power_mw=11.555 period_ns=1 setup_slack_ns=0.048912 hold_slack_ns=0.016067 ...
    SIGNOFF PASS tsc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Both runs wrote ``runs/signoff.csv``. The top's ``lock`` check read no
locked copy from the folder it ran in and was not applicable there; ``make
ci`` runs it.

Project checks on the same layouts
----------------------------------

=========================  ==================================================
check                      result
=========================  ==================================================
``make scan-shift-lane``   4 chains pass; the broken copy fails
``make scan-shift-top``    20 chains pass; the broken copy fails
``make reset-check``       pass in every order; the broken copy fails
``make check-floorplan``   pass (lane 57.5%, top 52.3% at the floorplan)
``make slvt-check``        lane 9.5%, top 0.5%; the written case fails
``make bump-sources``      pass
``make trunk-report``      every target of the specification's table met at
                           both corners; 12 lane pin windows missed at the
                           slow corner and 4 at the fast one (pending)
``make flat-timing``       pass in both modes at both corners, every net
                           annotated (func setup +24.0 ps slow, hold +0.7 ps
                           fast; shift hold +16.5 ps slow, +0.7 ps fast)
``make clock-report``      pass: core_clk skew 59.0 ps (slow) and 48.9 ps
                           (fast) across both levels, 9.5 to 29.8 ps in a
                           lane, insertion 561.6 and 312.4 ps; agrees with
                           the trunk report within 6.5 ps
=========================  ==================================================

The whole of ``make signoff`` took 40 minutes from a clean clone to the
lane's verdict (13 for both layouts, 24 for the lane's sign-off, at
``THREADS=8``), and the top's sign-off 49 minutes.
