Taps per FIR
============

The plan fixes the taps per FIR at 8 for the first synthesis and accepts 6 to
10 afterwards, chosen so that a lane comes nearest its estimate of 30,000
cells. Nothing is padded and no function is cut to reach the estimate.

First synthesis, 8 taps
-----------------------

Run ``base`` of the trial placement (commit 666635a, ``make synth-lane
synth-top cells``) gave these counts. The full table per unit is in the
trial placement record.

=================  ========  ===========  =========
level              cells     estimate     off by
=================  ========  ===========  =========
``tsc_lane``       23,214    30,000       -22.6%
``sagunto_tsc``    10,377    14,000       -25.9%
=================  ========  ===========  =========

Each FIR stage came to about 6,600 to 7,000 cells against the plan's 9,200.

Taps against cells
------------------

The number of cells in a stage grows with the taps: the multipliers, the
adder trees and the coefficient registers all scale with them, while the
window, the FIFOs and the lane's input registers do not. A synthesis of the
lane alone at 10 taps, with the project's constraints and the same script
(``tools/synth.tcl``), gave 28,774 cells and met 1,000 ps by the synthesis
estimate with 4 ps to spare. The lane's tests passed at 6, 7, 9 and 10 taps.

======  ============  ===============
taps    lane cells    against 30,000
======  ============  ===============
8       23,214        -22.6%
10      28,774        -4.1%
======  ============  ===============

Choice
------

``TAPS`` is 10 (``rtl/tsc_pkg.sv``, commit 2818d8a). A set then takes two
table words, taps 0 to 7 in the first and taps 8 and 9 in the second, and
the table holds 128 sets. A load reads 32 words.

The synthesized netlists of commit 3caa29e (``make cells``) give:

=====================  ========  ============
unit                   cells     area um2
=====================  ========  ============
``u_stage1``           8,781     1,247.6
``u_stage2``           8,203     1,148.3
``u_stage3``           8,634     1,199.0
FIFOs (two)            1,564       229.3
adc capture (two)        134        25.8
``u_align``              435        74.2
``u_io``                 236        67.6
lane glue                365        18.7
lane total             28,352     4,010.4
top's own cells        10,760     1,554.4
=====================  ========  ============

The lane is 1,648 cells (5.5%) under its estimate, and the top's own logic
3,240 cells (23%) under its estimate of 14,000. The exchange's repeaters,
which the plan counts at 1,000 cells, are only added in layout. The lane holds 3,855 flops and the top 2,457. The
SLVT share after synthesis is 23.1% in the lane and 8.0% at the top.
