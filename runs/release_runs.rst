Release runs
============

Excerpts of the logs of release 1.0 (Sagunto-TSC release 1.0). The layouts
and sign-off outputs are those of ``make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_CORES=8`` of commit 7800798, run from a clean clone from
20:12 to 22:54 UTC on 2026-12-20.

``make signoff``
----------------

.. code-block:: text

   sign-off started 2026-12-20 20:12:46 UTC
   SIGNOFF PASS tsc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sagunto_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   trunk report, slow corner: 12 targets missed
   project check trunk-report: FAIL
   timing result: PASS          (func slow, func fast, shift slow, shift fast)
   clock result: PASS           (slow, fast)
   reset broken: fails as it must
   slvt share 9.5% (at most 32%): PASS
   slvt share 0.5% (at most 32%): PASS
   sign-off ended 2026-12-20 22:54:13 UTC

The trunk report's misses are the lane clock pin windows (``signoff/pending``,
``lane_clock_arrival``).

``signoff run signoff/tsc_lane.toml --release -j 5``
----------------------------------------------------

From 23:57:04 to 00:29:33 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 508 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=8050 core_area_um2=7638.2 cell_area_um2=4626.2 power_mw=11.555 period_ns=1 setup_slack_ns=0.048912 hold_slack_ns=0.016067 ...
   SIGNOFF PASS tsc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/sagunto_tsc.toml --release -j 8``
-------------------------------------------------------

From 23:57:04 to 00:46:07 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 2935 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=76701 core_area_um2=75293 cell_area_um2=3261.9 power_mw=97.515 period_ns=1 setup_slack_ns=0.023962 hold_slack_ns=0.010238 ...
   SIGNOFF PASS sagunto_tsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1
-----------

Excerpts of the logs of release 1.1 (Sagunto-TSC release 1.1). The layouts
and sign-off outputs are those of ``make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_CORES=8`` of commit 00b6f77, run from a clean clone from
02:45 to 05:04 UTC on 2026-12-21.

.. code-block:: text

   sign-off started 2026-12-21 02:45:51 UTC
   9 pins to trim, planned in 141 s
   9 pins trimmed, 2 buffers inserted, 7 resized, in 13 s
   SIGNOFF PASS tsc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sagunto_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   trunk report, slow corner: every target met
   trunk report, fast corner: every target met
   timing result: PASS          (func slow, func fast, shift slow, shift fast)
   clock result: PASS           (slow, fast)
   reset broken: fails as it must
   slvt share 9.5% (at most 32%): PASS
   slvt share 0.5% (at most 32%): PASS
   sign-off ended 2026-12-21 05:04:00 UTC

``signoff run signoff/tsc_lane.toml --release -j 5``, from 03:29:54 to
04:03:33 UTC, while the top's whole run went on:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 517 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=8050 core_area_um2=7638.2 cell_area_um2=4626.2 power_mw=11.555 period_ns=1 setup_slack_ns=0.048912 hold_slack_ns=0.016067 ...
   SIGNOFF PASS tsc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/sagunto_tsc.toml --release -j 8``, from 04:20:04 to
04:59:44 UTC, beside the project checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 2377 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=76701 core_area_um2=75293 cell_area_um2=3260.8 power_mw=97.492 period_ns=1 setup_slack_ns=0.023962 hold_slack_ns=0.009482 ...
   SIGNOFF PASS sagunto_tsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2
-----------

Excerpts of the logs of release 1.2 (Sagunto-TSC release 1.2). The layouts
and sign-off outputs are those of ``make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_CORES=8`` of commit 41e0540, run from a clean clone from
08:46 to 11:23 UTC on 2026-12-21.

.. code-block:: text

   sign-off started 2026-12-21 08:46:07 UTC
   eco1: 77 cells added, 77 nets added
   eco1: new cells legalized at most 7.965 um from their anchors
   eco1: 122 nets routed again
   SIGNOFF PASS tsc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   lane signed off 2026-12-21 09:20:58 UTC
   SIGNOFF PASS sagunto_tsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS sagunto_tsc_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   tops signed off 2026-12-21 10:18:55 UTC
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   trunk report, slow corner: every target met
   trunk report, fast corner: every target met
   timing result: PASS          (func slow, func fast, shift slow, shift fast)
   clock result: PASS           (slow, fast)
   reset broken: fails as it must
   all checks passed            (lane, top)
   slvt share 9.5% (at most 32%): PASS
   slvt share 0.5% (at most 32%): PASS
   eco wires: a wire moved onto M1 fails as it must (eco1_net_bound_d has wire on M1)
   122 nets, 77 of them new; wire segments M2:643 M3:648 M4:224 M5:110 M6:53 M7:14
   SCAN SHIFT PASS: 20 chains   (eco1)
   trunk report, slow corner: every target met
   trunk report, fast corner: every target met
   timing result: PASS          (eco1: func slow, func fast, shift slow, shift fast)
   clock result: PASS           (eco1: slow, fast)
   swap paths: a report without the section fails as it must
   least slack after: 85.7 ps
   reset broken: fails as it must
   all checks passed            (eco1)
   slvt share 0.5% (at most 32%): PASS
   sign-off ended 2026-12-21 11:22:58 UTC

``signoff run signoff/tsc_lane.toml --release -j 3``, from 09:23:17 to
10:18:24 UTC, while the tops' whole runs went on:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 886 s
   PASS  drc          3 of 3 items passed, 3133 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=8050 core_area_um2=7638.2 cell_area_um2=4626.2 power_mw=11.555 period_ns=1 setup_slack_ns=0.048912 hold_slack_ns=0.016067 ...
   SIGNOFF PASS tsc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/sagunto_tsc_eco1.toml --release -j 6``, from 10:22:24
to 11:12:26 UTC, beside the project checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 164 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 2441 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=3267.7 wire_length_um=4.5242e+05 power_mw=97.497 period_ns=1 setup_slack_ns=0.023949 hold_slack_ns=0.009482 ...
   SIGNOFF PASS sagunto_tsc_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3
-----------

Excerpts of the logs of release 1.3 (Sagunto-TSC release 1.3), the 1.1 GHz
grade; the words in brackets after a line are added here to name the check,
and the broken copies' expected failures are left out. The layouts and sign-off outputs are those of ``make signoff
THREADS=8 SIGNOFF_GRADE_CORES=7`` of commit 55af250, run from a clean clone
from 02:24 to 04:18 UTC on 2026-12-22.

.. code-block:: text

   sign-off started 2026-12-22 02:24:31 UTC
   release layouts and grade lane done 2026-12-22 02:32:28 UTC
     u_align.rx_capture$_DFF_P_/D             setup  -14.62 ps, hold room  13.50 ps after the margin, takes out hold12414 (29.5 ps at the slow corner)
   SIGNOFF PASS tsc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_lane_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   grade top done, lanes signed off 2026-12-22 03:10:06 UTC
   SIGNOFF PASS sagunto_tsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sagunto_tsc_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN sagunto_tsc_1100 (not signed off): 30 passed; open: bench; not applicable: antenna, rebuilt, faults
   OPEN  bench        24 of 25 items passed, 258 s
           fail clock/tx_clk: period_ns is 0.909; the runs applied 1.0 ns [open: ...]
   figures: ... cell_area_um2=3303.3 wire_length_um=4.5851e+05 power_mw=108.18 period_ns=0.909 setup_slack_ns=0.014298 hold_slack_ns=0.012942 ...
   tops signed off 2026-12-22 03:45:29 UTC
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   trunk report, slow corner: every target met
   trunk report, fast corner: every target met
   timing result: PASS          (func slow, func fast, shift slow, shift fast)
   clock result: PASS           (slow, fast)
   reset broken: fails as it must
   all checks passed            (lane, top)
   slvt share 9.5% (at most 32%): PASS
   slvt share 0.5% (at most 32%): PASS
   122 nets, 77 of them new; wire segments M2:643 M3:648 M4:224 M5:110 M6:53 M7:14
   SCAN SHIFT PASS: 20 chains   (eco1)
   trunk report, slow corner: every target met
   trunk report, fast corner: every target met
   timing result: PASS          (eco1: func slow, func fast, shift slow, shift fast)
   clock result: PASS           (eco1: slow, fast)
   least slack after: 85.7 ps
   all checks passed            (eco1)
   SCAN SHIFT PASS: 4 chains    (grade lane)
   SCAN SHIFT PASS: 20 chains   (grade top)
   trunk report, slow corner: 8 targets missed
   trunk report, fast corner: 4 targets missed
   project check trunk-report-1100: FAIL
   timing result: FAIL          (grade: func slow; then PASS in func fast, shift slow, shift fast)
   project check flat-timing-1100: FAIL
   clock result: PASS           (grade: slow, fast)
   clock agreement, core_clk skew, both levels: flat 56.0 ps, trunk 50.8 ps, difference +5.2 ps against 10 ps: agree
   least slack after: 112.8 ps
   reset broken: fails as it must
   FAIL utilization: 57.6% of the core at the floorplan, target 56% within 1.5 points
   project check check-floorplan-1100: FAIL
   slvt share 21.4% (at most 32%): PASS
   slvt share 1.1% (at most 32%): PASS
   whole design: standard cells 157547, slvt share 17.8% (at most 32%): PASS
   project check checks-1100: FAIL
   sign-off ended 2026-12-22 04:18:22 UTC

``signoff run signoff/tsc_lane_1100.toml --release -j 3``, from 02:34:10 to
02:59:17 UTC, beside the lanes' sign-offs:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 92 s
   PASS  slack        30 of 30 items passed, 354 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=4664.5 wire_length_um=2.0684e+05 power_mw=13.204 period_ns=0.909 setup_slack_ns=0.048272 hold_slack_ns=0.01439 ...
   SIGNOFF PASS tsc_lane_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``signoff run signoff/sagunto_tsc_1100.toml --release -j 8``, from 03:48:33
to 04:08:49 UTC, beside the project checks. A release run takes no row of
``signoff/pending``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 111 s
   PASS  slack        36 of 36 items passed, 94 s
   FAIL  bench        24 of 25 items passed, 316 s
           fail clock/tx_clk: period_ns is 0.909; the runs applied 1.0 ns [open: ...]
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sagunto_tsc_1100 (not signed off): 30 passed; failed: bench; not applicable: antenna, rebuilt, faults

Release 1.4
-----------

Excerpts of the logs of release 1.4 (Sagunto-TSC release 1.4), eco2 and the
grade with its change; the words in brackets after a line are added here to
name the check, and the broken copies' expected failures are left out. The
layouts and sign-off outputs are those of ``make signoff THREADS=8
SIGNOFF_GRADE_CORES=7`` of commit acfdcd1, run from a clean clone from
23:31 on 2026-12-22 to 01:39 UTC on 2026-12-23.

.. code-block:: text

   sign-off started 2026-12-22 23:31:13 UTC
   eco2: 4 reset gates removed                 (lane, and again on the grade's lane)
   eco2: 4 flops renamed
   eco2: 7 cells added, 7 nets added           (top, and again on the grade's top)
   eco2: 13 nets routed again
   release layouts, eco2 and grade lane done 2026-12-22 23:39:20 UTC
   SIGNOFF PASS tsc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_lane_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_lane_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   grade top done, lanes signed off 2026-12-23 00:15:22 UTC
   SIGNOFF PASS sagunto_tsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sagunto_tsc_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sagunto_tsc_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN sagunto_tsc_1100 (not signed off): 30 passed; open: bench; not applicable: antenna, rebuilt, faults
   tops signed off 2026-12-23 00:58:06 UTC
   SCAN SHIFT PASS: 4 chains                   (eco2's lane)
   SCAN SHIFT PASS: 20 chains                  (eco2's top)
   trunk report, slow corner: every target met (eco2)
   trunk report, fast corner: every target met (eco2)
   timing result: PASS                         (eco2: func slow, func fast, shift slow, shift fast)
   clock result: PASS                          (eco2: slow, fast)
   reset apart: pass                           (eco2's RTL, with the gate's three facts)
   reset reverse: pass
   reset together: pass
   PASS utilization: 57.5% of the core at the floorplan, target 56% within 1.5 points   (eco2's lane)
   PASS utilization: 52.3% of the core at the floorplan, target 52% within 1.5 points   (eco2's top)
   whole design: standard cells 155825, slvt share 7.9% (at most 32%): PASS             (eco2)
   trunk report, slow corner: 8 targets missed (grade)
   trunk report, fast corner: 4 targets missed (grade)
   project check trunk-report-1100: FAIL
   project check flat-timing-1100: FAIL
   project check check-floorplan-1100: FAIL
   sign-off ended 2026-12-23 01:38:46 UTC

The release runs on the same layouts:

.. code-block:: text

   SIGNOFF PASS tsc_lane_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sagunto_tsc_eco2: 31 passed; not applicable: antenna, rebuilt, faults
