Raw resets
==========

The four raw resets (``core_rst_n``, ``adc_rst_n``, ``s_axi_aresetn`` and
``tx_rst_n``) are asynchronous at their pins and reach registers only
through two-flop synchronizers, at the top and in the lanes. In ``func``
each is bounded by ``set_max_delay -ignore_clock_latency 1000`` with its hold
check removed. The specification gives them an input budget of 500 ps of
their own, counted from the clock pin. In ``shift`` they fall under the
catch-all budget of 4.0 ns from the scan clock's mean arrival and keep their
hold check.

Figures are from ``signoff run signoff/sagunto_tsc.toml --only
slack,electrical,clocks`` on the layout of run ``base`` at commit 8fd6799
and on layouts ``top-1`` to ``top-3`` of this change, each timed at SS, TT
and FF.

Functional setup
----------------

Run ``base`` failed::

    fail setup/func/SS: -0.13636 ns (at least 0), s_axi_aresetn to
    u_clock_reset.u_sync_axi.stage1$_DFF_P_/D; 20 of 6547 endpoints miss,
    by 1.244 ns in all

The input delay of 500 ps was given with ``-reference_pin`` through
``at_mean_arrival core_clk``, so it counted from the core clock's mean
arrival at the registers, about 470 ps into the cycle at the slow corner.
The bound ignores the capture clock's latency and so leaves no credit for
it. About 30 ps were left for the wire from the pin to each synchronizer
beside the hub.

The constraint is a fault, not the layout's. The resets now take
``set_input_delay -clock core_clk`` (``tx_clk`` for ``tx_rst_n``) without a
reference pin, so that the 500 ps count from the clock pin as the
specification asks, and the wire has the other 500 ps of the bound. The
bound and the hold exception are unchanged.

Shift hold
----------

Run ``base`` failed at every corner::

    fail hold/shift/SS: -0.08769 ns (at least 0), adc_rst_n to
    u_clock_reset.u_sync_adc.stage1$_DFF_P_/D; 3 of 6543 endpoints miss,
    by 0.1743 ns in all

In ``shift`` the resets have a least input delay of 0 ps from the scan
clock's mean arrival, while the root's registers, the synchronizers among
them, are raised to the latest region of the tree and are clocked after the
mean. The top has no general hold repair in ``shift`` (see the flow
configuration), so the inputs are delayed in a targeted way. The hook
``flow/scripts/top_input_hold.tcl`` runs on the routed layout before the
fill. It reads the shift constraints for that step alone, finds every
endpoint of the listed inputs whose hold slack is under the margin (15 ps
in ``top-1`` and ``top-2``) at the slow or the fast corner, puts delay
buffers (BUFx2) right in front of that endpoint only, routes them
incrementally and extracts again, until no endpoint is under the margin.
No other path changes.

In ``top-1`` the hook added 6 buffers, in front of
``u_clock_reset.u_sync_core.stage1`` and ``u_clock_reset.u_sync_tx.stage1``,
in one round. ``top-2`` also delays the pass-through inputs (see the record
of the top's slack by mode and corner). Sign-off's extraction read up to
11 ps less hold slack at the fast corner on these paths than the flow's, so
``top-3`` takes a margin of 25 ps in place of 15. The resets then got 9 of
the 254 buffers, and ``u_clock_reset.u_sync_adc.stage1`` one of them.

Results
-------

Worst slack at the synchronizers, in ps:

==============================  ========  ========  ========
check                           base      top-1     top-3
==============================  ========  ========  ========
func setup, SS                  -136.4    +159.9    +159.9
func setup, TT                  +51.8     +270.5    +270.5
func setup, FF                  +152.2    +328.4    +328.4
shift hold, SS                  -87.7     +35.4     +60.9
shift hold, TT                  -56.5     +26.7     +43.3
shift hold, FF                  -40.0     +17.4     +28.9
==============================  ========  ========  ========

The worst functional path is now ``s_axi_aresetn`` to
``u_clock_reset.u_sync_axi.stage1``, which needed no delay buffer, and every
reset keeps at least 160 ps of the bound at the slow corner with its
buffers. The slack item of ``top-3`` passed::

    PASS  slack        36 of 36 items passed, 324 s

Flat timing
-----------

``make flat-timing`` on the sign-off outputs of ``top-3`` and the lane of
run ``base`` finds every raw reset path positive, the worst
``s_axi_aresetn`` to ``u_clock_reset.u_sync_axi.stage1`` at +159.9 ps
(func, slow), then ``adc_rst_n`` into the lanes' channel synchronizers at
+178.0 ps. The session still fails on paths inside the lanes (see the record
of the top's slack by mode and corner).
