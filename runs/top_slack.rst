Top slack by mode and corner
============================

This record follows the top's worst and total negative slack in each mode
and corner from the baseline to the closed layout, class by class. Figures
are from ``signoff run signoff/sagunto_tsc.toml --only
slack,electrical,clocks -j 2``, which extracts the layout afresh and times
it flat at the top, with the lanes and SRAMs by their Liberty views. Paths
that touch an SRAM are estimates, because the SRAMs have a typical view
only.

========  =========================================================
run       layout
========  =========================================================
base      commit 8fd6799 as it stood
top-1     raw resets counted from the clock pin, lanes' scan ports on
          the south edge, delay buffers on the resets' shift hold paths
top-2     as top-1, with the pass-through inputs added to the delayed
          inputs
top-3     as top-2, with a shift hold margin of 25 ps in place of 15
          on the delayed inputs
========  =========================================================

The moved pins give ``top-1`` a placement of its own. ``top-2`` and
``top-3`` differ from it only in the step before the fill. The flow ran
with ``THREADS=4``.

Worst and total negative slack
------------------------------

Setup and hold, every kind of endpoint together (registers, lock-up
latches, clock-gate enables and output ports), in ps:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  base            top-1           top-2           top-3
=====  ======  ==============  ==============  ==============  ==============
func   SS      setup -136.4,   setup +33.3,    setup +33.3,    setup +33.4,
               TNS -1370.5;    hold +37.8      hold +37.8      hold +37.8
               hold +37.3
func   TT      setup +51.8,    setup +183.3,   setup +183.3,   setup +183.3,
               hold +22.1      hold +23.4      hold +23.4      hold +23.4
func   FF      setup +149.3,   setup +237.1,   setup +237.1,   setup +237.1,
               hold +12.4      hold +14.5      hold +14.5      hold +14.5
shift  SS      hold -87.7,     hold +6.1       hold +29.7      hold +37.8
               TNS -174.3
shift  TT      hold -56.5,     hold -2.7,      hold +13.8      hold +23.4
               TNS -99.6       TNS -2.7
shift  FF      hold -40.0,     hold -8.7,      hold +3.4       hold +13.6
               TNS -63.7       TNS -43.7
=====  ======  ==============  ==============  ==============  ==============

Setup in ``shift`` has over 4.6 ns in hand at every corner and is left out.
A TNS is given only where it is below zero.

Classes
-------

The raw resets missed functional setup because their input budget counted
from the mean arrival under a bound that ignores the capture latency, and
shift hold because their synchronizers are clocked after the scan clock's
mean arrival. The record of the raw resets covers both.

The lanes' scan ports missed functional setup on the west edge, up to
536 um of wire from lane 3. The record of the scan ports covers their move.

The pass-through inputs missed shift hold in ``top-1``::

    fail hold/shift/FF: -0.008672 ns (at least 0), dac_in[123] to
    u_passthrough.first_stage[123]$_DFF_P_/D; 18 of 6543 endpoints miss,
    by 0.04373 ns in all

In ``shift`` the pass-through's first stage hangs on the tx tree, which
takes the scan clock at the tx mux on the west edge. The scan clock reaches
that mux through buffers that slew repair puts on its long wire from the
centre of the south edge, seven in ``top-1`` against five in ``base``, so
the first stage was clocked 66 ps after the mean arrival at the fast corner
(321.5 against 254.9 ps), while ``dac_in`` counts from the mean with a least
delay of 0 ps. This is the resets' class, an input timed from the mean into
registers clocked late, and it takes the same targeted fix: ``dac_in*`` was
added to the inputs that the hook before the fill delays at each endpoint
that misses. In ``top-2`` it added 89 buffers, 83 of them for the
pass-through, and the worst pass-through input kept 3.4 ps of hold at the
fast corner in sign-off, against at least 15 ps in the flow's own timing.
``top-3`` therefore takes a margin of 25 ps. It added 254 buffers, 245 of
them for the pass-through, the worst pass-through input keeps 13.6 ps at the
fast corner, and ``dac_in`` keeps 222 ps of functional setup at the slow
corner. The slack item of ``top-3`` passed::

    PASS  slack        36 of 36 items passed, 324 s

Clock-gate enables
------------------

The top has seven clock gates, the regional gates of the trunk hub, and no
other. Their enable slack in ``func``, in ps, from the sign-off run of
``top-3`` (the same in ``top-2``):

======================  ==========  ==========  ==========  ==========
gate                    setup, SS   hold, SS    setup, FF   hold, FF
======================  ==========  ==========  ==========  ==========
``u_gate_root``         +396.6      +455.1      +680.0      +231.6
``u_gate_estimator``    +396.7      +448.9      +681.5      +229.2
``u_gate_capture``      +397.2      +449.1      +681.4      +229.4
``u_gate_shadow0``      +391.2      +457.7      +679.3      +231.7
``u_gate_shadow1``      +390.0      +458.8      +678.8      +232.1
``u_gate_shadow2``      +373.4      +473.7      +671.9      +238.9
``u_gate_shadow3``      +382.1      +465.1      +674.7      +236.4
======================  ==========  ==========  ==========  ==========

The gates take the clock about 125 ps from the root. The registers that
drive their enables sit on the ungated tree, which the flow delays to the
latest region's arrival, so hold has a wide margin and setup keeps over
370 ps. In ``shift`` the enables show the same hold slack and over 9.3 ns
of setup. None of these checks is covered by an exception.

Trunk
-----

``make trunk-report`` on ``top-3`` met every target at both corners:

=====================================  ========  ========  =======
figure                                 slow      fast      limit
=====================================  ========  ========  =======
root-to-gate latency, latest           126.1 ps  69.2 ps   250 ps
root-to-gate spread                    0.6 ps    0.6 ps    40 ps
``core_clk`` insertion, latest         504.7 ps  277.4 ps  600 ps
``core_clk`` skew, both levels         54.4 ps   35.5 ps   100 ps
``tx_clk`` insertion, latest           279.7 ps  156.2 ps  350 ps
``tx_clk`` skew                        4.1 ps    2.9 ps    80 ps
=====================================  ========  ========  =======

Flat timing
-----------

``make flat-timing`` ran on the sign-off outputs of ``top-3`` and of the
lane of run ``base``. The raw resets pass flat too, the worst being
``s_axi_aresetn`` at +159.9 ps (func, slow), and no failing path starts or
ends at the top. The sessions still fail inside the lanes:

===========  ==============================  ===========================================
session      worst                           path
===========  ==============================  ===========================================
func, slow   setup -70.0 ps, TNS -168.6 ps   lock-up latch to FIFO scan input, lane 1
func, fast   hold -6.8 ps, TNS -107.3 ps     shadow to active coefficient, lanes 2 and 3
shift, slow  hold -181.6 ps, TNS -15410 ps   converter-to-core FIFO paths, lane 2
shift, fast  hold -126.2 ps, TNS -13013 ps   converter-to-core FIFO paths, lane 2
===========  ==============================  ===========================================

These belong to the lanes' clock pins and their arrivals, outside the top's
own slack. The flat clock report still gives a ``core_clk`` skew of
448.3 ps (slow) and 246.8 ps (fast) across both levels.

Sign-off
--------

Only the slack, electrical and clock checks of sign-off ran, and on
``top-3`` all three passed::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 916 s
