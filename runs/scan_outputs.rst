Scan ports in functional mode
=============================

Each lane's four chains are brought to their own pair of top ports
(``scan_in`` and ``scan_out`` bits 4k+3:4k for lane k), and the top's own
four chains to bits 19:16. In ``func`` the scan ports are idle but keep the
500 ps budget of the other core ports, counted from the core clock's mean
arrival. The lane takes 365 ps of the cycle from its clock pin to its scan
outputs and as much from its scan inputs, which leaves about 105 ps for the
wire to an output port and 135 ps for the wire from an input port to the
lane's pins on its north edge.

Figures are from ``signoff run signoff/sagunto_tsc.toml --only
slack,electrical,clocks`` on the layout of run ``base`` at commit 8fd6799
and on layout ``top-3`` of this change, the last of three with this pin
plan. Wire lengths are summed over the nets of each path in the routed DEF,
from the lane's pin through the buffers to the port.

Cause
-----

Run ``base`` failed::

    fail output_setup/func/SS: -0.047978 ns (at least 0), u_lane2/scan_out[0]
    to scan_out[8]; 4 of 414 endpoints miss, by 0.1268 ns in all

The same layout also missed setup by 131.9 ps at ``u_lane3/scan_in[3]`` from
``scan_in[15]``, in the functional setup item, which the raw resets' larger
miss hid. Every scan port stood on the west edge. The path from lane 2's
first chain to ``scan_out[8]`` ran 399 um through 8 buffers, and lane 3's
to ``scan_out[12]`` 536 um through 10 buffers. The budget is the
specification's and the paths are true in ``func`` (the chains' last flops
are functional registers), so no exception applies. The ports had to move.

Fix
---

Each lane's eight scan ports now stand on the south edge within that lane's
width, right under its own scan pins on the north edge (from 2 um west of
the lane's ``scan_in[0]`` to 2 um east of its ``scan_out[3]``), clear of the
ports of its two converter channels. Their wires cross the lane on M6
and M7, above the lane's own routing. The top's own chains keep their ports
on the west edge. The pin plan is in ``flow/scripts/top_pins.tcl`` and the
specification's pin table.

``scripts/check_floorplan.py`` now holds ``scan_in`` and ``scan_out`` bits 0
to 15 to the south edge within lane k's span (bit // 4) and bits 16 to 19 to
the west. Its self-test moves ``tdd_rx_en`` to the south edge and, on a
second copy, ``scan_out[12]`` to the west edge, and passes only if the pin
check alone fails on each::

    FAIL pin sides: scan_out[12] on west, wanted south
    PASS self-test: every moved pin is caught by the pin check alone
    all checks passed

On the placed layout of run ``base``, with the old pin plan, the check
fails as it must::

    FAIL pin sides: scan_in[0] on west, wanted south; scan_in[10] on west, ...
    1 checks failed

Results
-------

======================================  ============  ============
figure                                  base          top-3
======================================  ============  ============
``scan_out`` setup, worst, SS           -48.0 ps      +96.4 ps
``scan_out`` setup, TNS, SS             -126.8 ps     0
lane ``scan_in`` setup, worst, SS       -131.9 ps     +33.4 ps
``scan_out[8]`` path                    399 um, 8     93 um, 2
                                        buffers       buffers
``scan_out[12]`` path                   536 um, 10    90 um, 2
                                        buffers       buffers
======================================  ============  ============

The worst scan output is now ``scan_out[18]``, one of the top's own chains
on the west edge, and the worst lane input ``u_lane1/scan_in[3]`` from
``scan_in[7]``. Both pass at every corner in ``top-3``.

Scan shift
----------

``make scan-shift-top`` on ``top-3`` shifted through all twenty chains of
the routed netlist and failed, as it must, on the copy with one chain
broken::

    SCAN SHIFT PASS: 20 chains
    the broken copy failed, as it must

Scan input hold with the final lane
-----------------------------------

With the lane of the threshold swap and the top of the adc branches, the
short wires from the south-edge ``scan_in`` ports to the lanes missed hold
in ``shift`` at the fast corner, on the routed top before its fill::

    u_lane2/scan_in[3] (tsc_lane)         257.59  248.32   -9.26 (VIOLATED)
    u_lane1/scan_in[0] (tsc_lane)         266.87  260.08   -6.79 (VIOLATED)

The port counts from the scan clock's mean arrival at the top's registers
(226.7 ps), while the lane's registers behind its ``core_clk`` pin (209.2 ps)
take their edge later than that mean at the fast corner, so the lane's hold
time at its pin (40.4 ps) is not covered by 21 ps of wire. The same inputs
keep 73.4 ps of functional setup at the slow corner (``scan_in[8]`` into
``u_lane2/scan_in[0]``). A delay buffer costs about 2.3 times at the slow
corner what it gives at the fast one, so the scan inputs join the inputs
that the fill stage's hook delays, at a margin of 10 ps rather than the 25
ps of the resets and ``dac_in``: two buffers, about 22 ps at the fast corner
and 50 ps at the slow one.
