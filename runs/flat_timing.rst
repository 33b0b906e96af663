Flat timing of the routed top and lanes
=======================================

``make flat-timing`` and ``make clock-report`` time the routed top with its
four routed lanes flat, one mode and corner to a session
(``scripts/flat_timing.tcl``). The inputs are the sign-off outputs of the
lane's passing whole run and of the top's last whole run (``layout/final.v``
and ``parasitics/SS.spef`` or ``FF.spef`` of each), on the layouts of commit
2b8eb86. Each lane's SPEF is read under its instance (``-path u_laneK``). The
functional sessions read ``constraints/sagunto_tsc.flat.sdc``, which adds to
the top's constraints the lanes' own bounds on their converter-to-core
crossings, which the top alone never sees. The shift sessions read the top's
shift constraints.

Results
-------

=======================  ===========  ===========  ===========  ===========
figure                   func, slow   func, fast   shift, slow  shift, fast
=======================  ===========  ===========  ===========  ===========
setup WNS                -128.3 ps    +147.4 ps    +4509 ps     +4741 ps
setup TNS                -1555 ps     0            0            0
hold WNS                 +31.2 ps     +3.8 ps      -130.1 ps    -102.1 ps
swap strobe setup        +166.6 ps
swap strobe hold         +187.5 ps
exchange into lanes      +178.4 ps
exchange hold            +264.8 ps
=======================  ===========  ===========  ===========  ===========

The swap strobe reaches all 480 active coefficient registers of every lane
in one cycle, with the least setup slack in lane 0 and the least hold slack
in lane 2.

==========================  =============  =============  ======
clock figure                slow           fast           limit
==========================  =============  =============  ======
core_clk insertion          529.4 ps       285.4 ps       600 ps
core_clk skew, flat         437.4 ps       239.1 ps       100 ps
core_clk skew in a lane     12.1-41.7 ps   12.7-23.7 ps   80 ps
tx_clk insertion            332.8 ps       189.5 ps       350 ps
tx_clk skew                 8.1 ps         7.3 ps         80 ps
==========================  =============  =============  ======

Misses
------

The worst setup paths run from the raw reset ports (``s_axi_aresetn``,
``adc_rst_n``) into the first stage of their synchronizers, -128 ps, as in
the top's own sign-off run. Their bound ignores the capture clock's latency
while the input delay counts from the core clock's mean arrival.

In ``shift`` the worst hold paths run inside every lane from
``u_fifo.storage`` to ``u_fifo.read_data`` and into the Gray pointer
synchronizers: the lanes' adc pins take the scan clock from the south strip,
about 460 ps before their core pins take it through the trunk. The lane's
own sign-off, with every clock pin at one arrival, cannot see this. It is the
case that the review's R21 describes, and the lane's constraints still give
no arrival window for each pin.

The flat core_clk skew is the spread between the earliest and latest core
registers of both levels. Within each lane it stays under 42 ps.

Every net that crosses a lane boundary is only partly annotated (1,548
drivers, and 36 without parasitics): the top's SPEF ends at the lane pin and
the lane's starts at its port, and the timer does not join the halves. The
swap and exchange figures lack the wire beyond the boundary.

Before the flat constraints, the functional sessions missed hold by 207 ps
(slow) and 139 ps (fast) on the lanes' FIFO reads, which the lane's
constraints bound as crossings.

Bad input
---------

A session run with ``FLAT_LANE_PATHS="u_lane0 u_lane1 u_lane2 u_lane9"``
printed ``FAIL: parasitics path u_lane9 names no instance`` and stopped
without a result line, so ``make flat-timing`` fails on it.

SLVT share and utilization
--------------------------

=============  ======  =========  ============================
level          cells   SLVT       utilization at floorplan
=============  ======  =========  ============================
tsc_lane       32,600  35.8%      56.6% (target 56%)
sagunto_tsc    27,664  15.4%      52.3% (target 52%)
=============  ======  =========  ============================

Cells and the SLVT share are counted in the sign-off netlists
(``scripts/count_cells.py``), utilization by ``make check-floorplan``. The
lane's share is over the specification's 32% after setup repair; the whole
design holds 32.2%.
