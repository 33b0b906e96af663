Flat timing of the routed top and lanes
=======================================

``make flat-timing`` and ``make clock-report`` time the routed top with its
four routed lanes flat, one mode and corner to a session
(``scripts/flat_timing.tcl``). The inputs are the sign-off outputs of both
levels (``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` of
each), here those of run ``base`` on the layouts of commit 8fd6799. The two
levels' SPEFs are joined into one for each corner (``scripts/join_spef.py``),
in which every net across a lane pin is one net with the top's and the
lane's wire, and the session fails unless every net with a load is fully
annotated (see the flat annotation record). The functional sessions read
``constraints/sagunto_tsc.flat.sdc``, which adds to the top's constraints
the lanes' own bounds on their converter-to-core crossings, which the top
alone never sees. The shift sessions read the top's shift constraints.

Results
-------

=======================  ===========  ===========  ===========  ===========
figure                   func, slow   func, fast   shift, slow  shift, fast
=======================  ===========  ===========  ===========  ===========
setup WNS                -154.8 ps    +132.4 ps    +4480 ps     +4722 ps
setup TNS                -2051 ps     0            0            0
hold WNS                 +21.9 ps     +10.9 ps     -196.9 ps    -134.5 ps
swap strobe setup        +76.2 ps     +488.4 ps
swap strobe hold         +263.7 ps    +118.4 ps
exchange into lanes      -10.9 ps     +475.2 ps
exchange hold            +307.5 ps    +151.9 ps
=======================  ===========  ===========  ===========  ===========

The swap strobe reaches all 480 active coefficient registers of every lane
in one cycle, with the least setup slack in lane 0 and the least hold slack
in lane 2.

==========================  =============  =============  ======
clock figure                slow           fast           limit
==========================  =============  =============  ======
core_clk insertion          553.8 ps       294.5 ps       600 ps
core_clk skew, flat         67.0 ps        45.3 ps        100 ps
core_clk skew in a lane     21.1-43.7 ps   11.8-16.1 ps   80 ps
tx_clk insertion            332.5 ps       191.1 ps       350 ps
tx_clk skew                 11.2 ps        7.3 ps         80 ps
==========================  =============  =============  ======

Insertion is the latest late arrival at a sink. Skew is the spread of the
mean of the early and late arrival over the sinks of both levels, the
registers and the SRAMs, without the divider register, which generates
``cfg_clk``. The core clock skew record gives the paths.

Misses
------

The worst setup paths run from the raw reset ports into the first stage of
their synchronizers: ``adc_rst_n`` into the lanes' capture reset
synchronizers, -154.8 ps in lane 3, and ``s_axi_aresetn`` into
``u_clock_reset.u_sync_axi``, -141.1 ps. Their bound ignores the capture
clock's latency while the input delay counts from the core clock's mean
arrival, as in the top's own sign-off run. With the lane's wire beyond the
pin annotated, ``adc_rst_n`` into the lanes is now the worst of them.

The exchange into lanes 0 and 3 misses setup at the slow corner by 2.5 and
10.9 ps. These paths launch on one lane's ``rx_clk`` and are captured on
another lane's ``core_clk``, across the top's repeaters and the capturing
lane's input and hold buffers. The flat annotation record gives the path.

In ``func`` at the slow corner, the lock-up latch at the head of each lane's
chain 3 (``scan_lockup_3_1``, on ``shadow_clk``) misses setup into the scan
input of ``g_channel[0].u_fifo.storage[7][11]`` on ``adc1_clk`` by 53 to
74 ps. The flat constraints bound the crossings from the converter clocks
into ``core_clk`` only, so this scan path is timed as a crossing from
``core_clk`` into a converter clock, although ``scan_en`` is 0 in this mode.

In ``shift`` the worst hold paths run inside every lane from
``u_fifo.storage`` to ``u_fifo.read_data`` and into the synchronizers of
the writer flags, -196.9 ps in lane 1 at the slow corner: the lanes' adc
pins take the scan clock from the south strip, well before their core pins
take it through the trunk. The lane's own sign-off, with every clock pin at
one arrival, cannot see this. It is the case that the review's R21
describes, and the lane's constraints still give no arrival window for each
pin.

Before the flat constraints, the functional sessions missed hold by 207 ps
(slow) and 139 ps (fast) on the lanes' FIFO reads, which the lane's
constraints bound as crossings.

Bad input
---------

A session on a copy of the slow SPEF without one joined net fails on its
annotation (see the flat annotation record). The join fails on a lane
instance that the top lacks.

SLVT share and utilization
--------------------------

=============  ======  =========  ============================
level          cells   SLVT       utilization at floorplan
=============  ======  =========  ============================
tsc_lane       32,600  35.8%      56.6% (target 56%)
sagunto_tsc    27,664  15.4%      52.3% (target 52%)
=============  ======  =========  ============================

Cells and the SLVT share are counted in the sign-off netlists of commit
2b8eb86 (``scripts/count_cells.py``), utilization by
``make check-floorplan``. The lane's share is over the specification's 32%
after setup repair; the whole design holds 32.2%.
