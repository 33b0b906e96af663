Sagunto-TSC specification
=========================

Sagunto-TSC corrects the sample-time skew of an 8-way time-interleaved
8 GS/s converter. Eight 1 GS/s sub-ADCs deliver 12-bit words, each on its own
output clock. The block moves them into the 1.0 GHz core clock, runs a
three-stage pairwise correction cascade and delivers eight corrected 12-bit
samples per core cycle to the digital downconverter, as a 96-bit stream with
a valid and no back-pressure. The chip carries four converters and one engine
for each.

The design is built in ASAP7 from four hardened lane partitions
(``tsc_lane``, instances ``u_lane0`` to ``u_lane3``) and a top
(``sagunto_tsc``). The top exchanges stage results between the lanes,
estimates skew, keeps the coefficient table and the capture buffers, serves
an AXI4-Lite register port, and carries an unrelated 256-bit transmit bus
across the block. It runs in two modes, ``func`` and ``shift`` (full scan
with all clock gates forced open).

The tree builds two revisions of the top. Release 1.1 is the frozen
design. eco1 adds one functional change to it, made as an ECO on release
1.1's routed top (section Revisions and ECOs). The lane is the same in both.

The ports, registers, lane timing and the outcome of requests that meet are
defined in the Sagunto-TSC interface, which is binding where the two
documents differ. Figures marked planned are cell counts of the plan and
areas at about 0.13 um2 a cell. The trial synthesis replaces them, and the
outline is fixed at RTL freeze. The SRAMs have typical-only views, so figures
that rest on them are marked as estimates.

Correction cascade
------------------

The cascade follows "Timing Mismatch Calibration for Multiple-Channel
TI-ADC", section IV (figure 4). Channels four apart are paired and each pair
is corrected as a two-channel interleaved converter. The results are paired
again twice, so three stages correct all eight channels. Each stage is an FIR
of ``TAPS`` taps per output (planned 8, accepted 6 to 10 after trial
synthesis). Software computes the taps from the closed-form two-channel
correction, which is a Hilbert term scaled by a gain derived from the skew,
combined with a fractional delay. The block applies the taps and does
not compute them.

Sample ``n`` of a frame comes from converter channel ``n``. Lane ``k`` takes
channels ``k`` and ``k + 4`` (its local channels 0 and 1) and produces
samples ``k`` and ``k + 4`` of each stage.

=====  ==============================  =======  ===========================  ====
stage  stream filtered by lane k       spacing  input from other lanes       sets
=====  ==============================  =======  ===========================  ====
1      samples k and k+4               4        none                         2
2      samples with the parity of k    2        stage 1 of lane k xor 2      1
3      all eight samples               1        stage 2 of the other three   1
=====  ==============================  =======  ===========================  ====

Each FIR produces two outputs a cycle, each a sum of ``TAPS`` products over
its stream. Stage 1 has one set for each local channel. In stages 2 and 3
both outputs of a lane fall on the same phase of the two-channel correction,
so they share one set. A set is ``TAPS`` x 12 bits in Q2.10 and is held as an
active and a shadow copy. The rounding constant enters the adder tree, and
the saturated 12-bit result is registered in the same cycle. The arithmetic,
the validity of a stage output and the reset value of the sets are given in
the Sagunto-TSC interface, section Data path.

Lane partition
--------------

A lane brings its two channels into the core clock through small
asynchronous FIFOs and then runs its quarter of each stage. The output
register of each stage is the lane's output port register, and all lane
inputs except ``coef_swap`` are registered, so a transfer from one lane to
another costs one cycle and needs no register in the top.

======================  ============================================  ==========
unit                    function                                      cells
======================  ============================================  ==========
``adc_capture`` x2      input register and FIFO write side on the     1,000 with
                        channel's adc clock                           the FIFOs
``cdc_fifo`` x2         16-word asynchronous FIFO, Gray pointers,
                        two-flop synchronizers, sticky overflow and
                        underflow
``lane_align``          read side on the ungated core clock, common   600
                        read pointer, carried valid, 12-cycle raw
                        sample delay
``fir_stage`` x3        window, 2 x TAPS multipliers, two adder       3 x 9,100
                        trees with rounding, active and shadow sets
``lane_io``             input registers on all inputs but             1,100
                        ``coef_swap``
total                                                                 30,000
======================  ============================================  ==========

The cell counts are planned. A lane holds about 3,300 flops (planned), of
which 768 are
coefficient registers (four sets, each active and shadow) and up to 288 are
the raw sample delay.

Top level
---------

=====================  =============================================  =======
unit                   function                                       cells
=====================  =============================================  =======
``lane_exchange``      wires and repeaters between lane ports, no      1,000
                       registers
``skew_estimator``     correlation of adjacent samples over 2^N        4,500
                       frames, raw or corrected
``coef_table``         256 words of 96 bits, load engine to the lane   800
                       shadow sets
``capture_buffer``     512 frames of raw and corrected samples, one    2,400
                       SRAM pair above each lane
``axi_regs``           AXI4-Lite slave and register file on cfg_clk    2,600
``output_stage``       96-bit output register and valid on the         500
                       ungated core clock
``dac_passthrough``    256-bit bus, two register stages on tx_clk      1,800
``clock_reset``        scan clock muxes, divider, gate hub, reset      400
                       synchronizers
total                                                                  14,000
=====================  =============================================  =======

The cell counts are planned. Every SRAM is single-port and sits behind a
wrapper.

=================  ===============  ===================  ======  ===========
wrapper            macro            size (um)            count   power (mW)
=================  ===============  ===================  ======  ===========
``sram_256x64``    fakeram_256x64   16.72 x 42           5       4.0 each
``sram_256x32``    fakeram7_256x32  8.36 x 42            5       2.5 each
=================  ===============  ===================  ======  ===========

One pair holds the coefficient table and four pairs hold the capture buffers.
The SRAM power, 32.5 mW in all, is an estimate.

The coefficient swap strobe leaves one top register beside the swap driver
in the exchange band. It reaches the shadow-to-active select of every FIR in
all four lanes in the same cycle, so all lanes switch on the same sample.
It has no register in the lane, is budgeted at the lane pin and is closed in
flat timing.

Latency
-------

The limit is 26 core cycles from the sub-ADC capture register to the output
register, because the downconverter's alignment buffer is sized to it. The
design takes 20 cycles for the earliest channel, whatever the number of
taps.

=========================================================  ======
segment                                                    cycles
=========================================================  ======
FIFO (input register, write, fill of 3, spread up to 2)    7
stage 1 (window look-ahead 2, product, sum)                4
exchange to stage 2                                        1
stage 2 (look-ahead 1, product, sum)                       3
exchange to stage 3                                        1
stage 3 (look-ahead 1, product, sum)                       3
output register                                            1
total                                                      20
=========================================================  ======

The look-ahead of a stage is the number of later frames that its windows
reach, given in the Sagunto-TSC interface, section Validity. A 12 x 12
product and an eight-input sum with rounding must each close in one cycle
with no more than 32% SLVT cells. If trial placement shows that they cannot,
each stage gains one register and the latency becomes 23, which still leaves
3 cycles of margin.

Read side and alignment
-----------------------

The sub-ADCs share one sampling source, so all write pointers advance once
a cycle and the fill of each FIFO stays constant once the read side runs. The
sixteen FIFOs share one read pointer. It is held in each lane and loaded in
all of them by one start from the top, so all channels read the same frame.

Converter start
^^^^^^^^^^^^^^^

After an adc reset the converter raises ``adcN_valid`` in all eight channels
on the same frame and keeps it high. The first edge of each ``adcN_clk`` at
which valid is high must come at least 8 ns after ``adc_rst_n`` rises at the
pin, counted in time and not in edges (Sagunto-TSC interface, section
Converter contract), so that each channel has left reset and has seen valid
low before it rises. In the worst case the release falls in the setup window
of the first edge after it, so that edge follows the release at once and the
synchronizer takes the release one edge late:

======================================================  ==========
step after ``adc_rst_n`` rises at the pin               adc edge
======================================================  ==========
first edge, which misses the release                    1
first synchronizer stage takes the release              2
second synchronizer stage                               3
four-cycle stretch                                      4 to 7
first edge out of reset, at which valid must be low     8
earliest edge with ``adcN_valid`` high                  9
======================================================  ==========

Edge 8 then comes less than 8 ns after the release, and edge 9 more than
8 ns after it. A release that the first edge takes moves every step one edge
earlier.

A channel whose valid is already high in its first cycle out of reset does
not start and sets its sticky ``valid_early`` bit. Because a start needs
all writers, the read side then stays stopped until the next adc reset.

Start rule
^^^^^^^^^^

The top starts the read side when all writers run and the synchronized write
pointers have settled for four cycles. One rule gives the loaded value at each
start, whether it is the first start, the start after a core reset alone or
the start after an adc reset. The value is the lowest synchronized write
pointer plus the fixed number of cycles from the sampling of the synchronized
pointers to the first read, modulo 32, less the fill of 3.

The fixed term is needed because the synchronized pointers are several cycles
old when the loaded pointer takes effect, and the writers move one word a
cycle in that time. With it, the fill at the first read and the latency are
the same after each kind of restart as after the first start, within one
cycle of converter phase. If the synchronized pointers differ by more than 2
at a start, the start still happens and ``align_error`` is set.

FIFO depth
^^^^^^^^^^

The fill of 3 keeps the latest channel three words behind the last write that
it can see, so a one-cycle move of its synchronized pointer cannot read an
unwritten word. The depth then follows from the largest fill at a start.

===================================================  =====
contribution                                         words
===================================================  =====
fill of the latest channel, as synchronized          3
spread between channels (phase and synchronizer)     2
words written but not yet through the synchronizer   3
largest fill at the first read                       8
depth                                                16
===================================================  =====

A 16-word FIFO keeps 8 words of margin above the fullest channel. The
pointers are 5 bits, and the flags are read from the synchronized fill as the
Sagunto-TSC interface, section Alignment and start, gives.

Receive slots
-------------

``tdd_rx_en`` is captured by a port register beside its pin at the north edge
and retimed by a second register. The retimed enable marks frames as they are
read and drives the root gate's enable register at the gate hub. Frames read
while it is low are invalid. The root gate stops the FIR stages of all lanes
(``rx_clk``) 16 cycles after the retimed enable falls and opens on the cycle
after it rises. The 16 cycles cover the 13 from the FIFO output register to
the output register and the registers on the enable path, so the last valid
frame of a slot always reaches the output.

The FIFO read side, the active coefficient registers, the output register and
the control logic stay on the ungated core clock, so the FIFOs keep draining
and alignment is kept through a transmit slot. ``dout_valid`` returns when
the windows hold only new frames.

Coefficients, load and swap
---------------------------

Software writes table words through ``COEF_DATA0`` to ``COEF_DATA2`` and
``COEF_WRITE``. A table word holds one set of up to 8 taps. Above 8 taps a
set takes two words and the table holds 128 sets instead of 256. A load
copies 16 sets from the table, four for each lane, into the shadow
registers. The shadow gate of a lane opens only for the cycles in which its
sets are written. A swap then makes each active set equal its shadow set at
one edge in all four lanes.

A swap that waits for a load acts only once the last set is in its lane's
shadow registers. The last set leaves the table several cycles before it is
written, because it passes the top's output register, the lane input
register and the shadow register cycle. The load engine counts those three
cycles before it reports idle, and ``load_busy`` covers the whole time. A
swap requested during a load waits for the idle engine, so all sets that it
makes active are new. The order of the other requests that can meet is given
in the Sagunto-TSC interface, section Requests that meet.

In release 1.1 a swap acts as soon as the load engine is idle, so the frames
of one receive slot can mix old and new sets. eco1 adds ``SWAP_CONTROL``
(0x002C) with the field ``swap_in_gap``. A ``SWAP`` written while the field
is 1 binds its swap to the gap between slots: the swap acts only at an edge
at which the root gate is closed and stays closed, so every valid output
frame of a slot uses one group of sets. The field is copied into the core
domain with each ``SWAP`` command and only a core reset clears the copy, so
neither a configuration reset nor a write of the field can release a waiting
swap in mid-slot. The swap needs the root gate's enable register and its
demand, both on the ungated core clock in the gate hub, and adds no logic to
``coef_swap``'s path into the lanes. ``ID`` reads 0x54534302 in eco1. The
edges and every request that can meet a waiting swap are given in the
Sagunto-TSC interface, sections Coefficient swap timing and Requests that
meet.

Capture and estimator
---------------------

A capture buffer holds 512 frames of one lane. A frame of lane ``k`` gives
48 bits (raw and corrected samples ``k`` and ``k + 4``), and two frames fill
one 96-bit word of the SRAM pair above the lane, so 512 frames take 256
words. A capture writes one word for every second valid frame, which leaves
a free SRAM cycle for an AXI read at least once in two cycles. Receive state
qualifies the writes only, so a capture can be read at any time, also during
a transmit slot.

Each capture entry holds the raw and corrected samples of the same frame. The
stage 3 output of a frame leaves the lane 12 cycles after the frame leaves the
FIFO output register, so the lane delays its raw samples by 12 cycles and
drives them as ``raw_data`` beside ``s3_data``. The frames still held in the
stage 1 window can supply part of the delay. The delay registers, at most 288
flops, are counted with ``lane_align`` in the lane's cell budget. They run on
``rx_clk`` like the stages, so the delay stops and starts with them and stays
aligned across a transmit slot. Capture writes are qualified by ``s3_valid``,
the validity of the corrected output.

The estimator takes the same aligned frames under the same qualifier, from
the raw or the corrected samples. For each sample ``p`` it accumulates the
product with the next sample over ``2^N`` valid frames, into 40-bit
accumulators that cannot overflow at ``N`` = 16.

Floorplan
---------

Outline
^^^^^^^

The outline is a 2.5:1 rectangle. Utilization counts every instance, macros
and hardened lanes included, over the core area. A lane starts at 56% and
the top at 52%.

==========================================  ============  =================
quantity                                    lane          top
==========================================  ============  =================
cells (planned)                             30,000        14,000
cell area at 0.13 um2 a cell                3,900 um2     1,820 um2
SRAM area                                                 5,267 um2
hardened lanes (four of 94 x 74 um)                       27,824 um2
utilization                                 56%           52%
core area                                   6,964 um2     67,136 um2
outline                                     94 x 74 um    415 x 166 um
==========================================  ============  =================

The top's outline keeps the 2.5:1 ratio with a core margin of 2 um at each
edge, which gives 415 x 166 um and 52.4% over the 411 x 162 um core. The
four lanes stand side by side along the south edge, lane 0 in the west,
separated by plain channels of at most 12 um. With 12 um channels the lane
width is (415 - 2 x 2 - 3 x 12) / 4 = 93.75 um, and the lane's 6,964 um2
then need a height of 74.3 um. Each lane's sub-ADC pins therefore sit on the
south edge within its own width. A narrower channel widens the lanes.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The outline is fixed with the RTL at freeze (10 taps). It follows from the
synthesized cell area after the scan flop swap, the starting utilization and
the 2.5:1 ratio, as the floorplan scripts compute it. The lane keeps a height
to width ratio of 0.75, which leaves channels well under 12 um.

=================================  =====================  =====================
quantity                           lane                   top
=================================  =====================  =====================
instance area at the floorplan     4,277 um2              39,199 um2 (four
                                                          lanes 32,200, SRAMs
                                                          5,267, cells 1,732)
utilization                        56%                    52%
core                               101.03 x 75.60 um      435.75 x 172.99 um
die                                103.24 x 77.97 um      437.91 x 175.15 um
die area                           8,050 um2              76,702 um2
channels between lanes                                    7.54 um
=================================  =====================  =====================

The die adds 1.08 um of margin at each edge of the core. The top's width is
2.500 times its height. Four lanes of 103.24 um and three channels of
7.54 um fill the core's width. These figures come from the floorplan of run
``base`` at the freeze, as ``make check-floorplan`` reports them.

Bands
^^^^^

=================  ==========  ================================================
region             height      contents
=================  ==========  ================================================
north band         about 18    output registers above their lanes, the
                               pass-through, the ``tdd_rx_en`` port register
SRAM band          about 46    capture pair of lane k above lane k, the table
                               pair and the estimator in the middle,
                               ``axi_regs`` at the east end
exchange band      about 20    lane-to-lane buses and repeaters, swap driver,
                               gate hub and trunks
lanes              74.3        the four lanes and the three channels
south strip        4           input buffers and adc scan muxes
=================  ==========  ================================================

Heights are in um and planned, with the 2 um margins at the north and south
edges. The SRAM band takes the 42 um macros with a 2 um keep-out above and
below. About 200 bus wires cross the centre of the exchange band (96 for the
stage 1 peers of lanes 0 and 2 and of lanes 1 and 3, and 96 for the stage 2
results). A 20 um band offers about 360 horizontal tracks at half of the M4
and M6 tracks. Each capture pair faces the column that carries its lane's
outputs. The pass-through's two register columns stand at about one third
and two thirds of the width, so each of its three wire segments is about
140 um.

Pins
^^^^

=====  =========================================================  ====  =======
edge   top ports                                                  pins  length
=====  =========================================================  ====  =======
south  ``adcN_clk``, ``adcN_data``, ``adcN_valid`` under lane N   150   29 um
       mod 4, ``scan_in`` and ``scan_out`` bits 4k+3:4k under
       lane k, and in the centre channel ``core_clk``,
       ``scan_clk``, ``core_rst_n``, ``adc_rst_n``,
       ``test_mode``, ``scan_en``
north  ``dout_data`` (samples k and k+4 above lane k),            98    19 um
       ``dout_valid``, ``tdd_rx_en`` at the centre
east   ``s_axi_*``, ``s_axi_aresetn``, ``cfg_clk_out``,           372   71 um
       ``dac_out``
west   ``tx_clk``, ``tx_rst_n``, ``dac_in``, ``scan_in`` and      266   51 um
       ``scan_out`` bits 19:16
=====  =========================================================  ====  =======

The length is the edge that the pins need at four tracks of M4 or M5 each
(0.192 um), against edges of 415 and 166 um. A lane has its adc ports on its
south edge and its other 334 pins on its north edge, where they need 64 um of
the 94 um. Its three clock pins sit at the middle of that edge.

A lane's scan ports stand on the top's south edge right under the lane's own
scan pins, so that their wires cross the lane on M6 and M7, about 90 um from
pin to port in run ``top-3``. In ``func`` these ports keep the 500 ps budget
of the other core ports, and the lane takes 365 ps of the cycle from its
clock pin to a scan output, which leaves too little for a wire to the west
edge from the far lanes. The top's own four chains start and end at top
registers and keep their ports on the west edge.

Layers and power
^^^^^^^^^^^^^^^^

Lanes route on M1 to M5 and have their supply pins on M5. The top routes
signals on M1 to M7. M8 and M9 carry the chip's power, which is modelled as
bumps on a 50 um pitch for each rail, each a source on the M9 straps under a
16 um pad. The capture pairs are centred under bumps, and M5 straps cross the
M4 supply pins of each SRAM.

The static IR drop limit is 2% per rail. The drops of the two levels add,
because a lane cell is fed through the top's grid and then the lane's, so the
limit is divided between them.

=====  =====  =============
level  share  at 0.63 V
=====  =====  =============
lane   0.3%   1.9 mV
top    1.7%   10.7 mV
=====  =====  =============

The top takes the larger share because it carries all ten SRAMs and the
current of the lanes. A capture pair draws 6.5 mW in about 25 x 42 um, about
2.6 W/mm2 over one bump cell, and the SRAM figures are estimates. The lane
grid spans only 94 x 74 um and carries logic alone.

Clocking
--------

Clocks
^^^^^^

=============  ========  ==============================  ==========================
clock          period    source                          tree
=============  ========  ==============================  ==========================
``core_clk``   1.000 ns  converter clock divider,        root and scan mux inside
                         south edge, centre channel      the pin, trunk to the gate
                                                         hub, seven gated trunks
                                                         and one ungated trunk
``cfg_clk``    2.000 ns  divide-by-two of core_clk at    own scan mux after the
                         the root                        divider, to ``axi_regs``
                                                         and ``cfg_clk_out``
``adcN_clk``   1.000 ns  sub-ADC N, south edge under     scan mux in the south
                         its lane, asynchronous          strip, local tree at the
                                                         lane's south edge
``tx_clk``     1.000 ns  transmit PLL, west edge,        scan mux at the west edge,
                         asynchronous                    trunk along the north band
``scan_clk``   10.0 ns   south edge beside core_clk      replaces all clocks in 
                                                         ``shift``
=============  ========  ==============================  ==========================

In ``shift`` each root selects ``scan_clk`` through its own mux, ``cfg_clk``
included, so the configuration flops shift at the full scan rate. The adc
muxes take the core clock on their test input instead, so in test mode every
clock pin of a lane carries ``scan_clk`` from the core root (see Lane clock
pins). ``cfg_clk``
leaves the block on the east edge as ``cfg_clk_out`` and the AXI master runs
on it. The AXI budgets are taken against ``cfg_clk_out`` at the port, and the
paths between ``cfg_clk`` and ``core_clk`` are timed in both directions. The
divider is held only by the core reset.

Root and gate hub
^^^^^^^^^^^^^^^^^

The root sits in the centre channel just inside the ``core_clk`` pin, with
the scan mux and the divider. The trunk rises about 80 um through the centre
channel, past the lanes, to the gate hub in the exchange band. All seven
regional gates stand together at the hub.

===================  ================================  ============================
gate                 drives                            enabled for
===================  ================================  ============================
root gate            ``rx_clk`` of all four lanes      retimed receive enable, and
                                                       16 cycles after it falls
estimator gate       ``skew_estimator``                an estimation
capture gate         ``capture_buffer``                a capture write or a pending
                                                       AXI access
shadow gate k (x4)   ``shadow_clk`` of lane k          shadow writes to lane k
===================  ================================  ============================

Every gate is also open during a core reset and, through its test
enable driven by ``scan_en``, during scan shift. Each gate's enable comes from
an ordinary leaf register on the ungated tree, placed beside the gate, so the
enable path is local. That register is clocked at the leaf latency while the
gate sees the edge at about 100 ps. With a leaf latency of up to 600 ps the
difference is up to 500 ps, and the enable path keeps about
1,000 - 500 - 30 = 470 ps for the clock-to-output delay, the local wire and
the gate's setup. Hold at the gate has the same difference in its favour.

Each gate drives its own trunk to its region, and the ungated trunk leaves
the hub through a cell whose delay matches a gate's. The trunks are balanced
to one arrival at the lane pins and at the top's regions.

=======================================  ======================  ======
quantity                                 plan                    limit
=======================================  ======================  ======
root-to-gate latency                     about 100 ps            250 ps
spread of that latency over the gates    a few ps (one hub)      40 ps
insertion to any core flop               about 100 ps and trees  600 ps
skew, both levels                                                100 ps
skew within a lane                                               80 ps
=======================================  ======================  ======

The root-to-gate latency is the scan mux and a few buffers over the 80 um to
the hub, which leaves 150 ps to the limit. Because the gates share one hub,
their spread is set by the gate cells alone. About 500 ps of the insertion
limit is left for the trunks from the hub and the trees of the regions and
lanes. The trunk report gives the measured figures.

Lane clock pins
^^^^^^^^^^^^^^^

Each lane receives three core clock pins at the middle of its north edge:
``core_clk`` (ungated), ``rx_clk`` (behind the root gate) and ``shadow_clk``
(behind its shadow gate). The read side, the active sets and the control run
on ``core_clk``. The stages with their port registers and the raw delay run on
``rx_clk``, and the shadow sets on ``shadow_clk``. The two adc pins at its
south edge come from the adc muxes in the south strip.

In test mode (``test_mode`` = 1, in shift and in capture) every pin of a lane
carries ``scan_clk`` from the core root. The adc muxes take the core clock on
their test input, through a branch of their own for each lane that starts at
the hub beside the lanes' ``core_clk`` branch, passes beside the leaf that
drives the lane's ``core_clk`` pin and ends in a buffer between the lane's two
muxes. That branch is delayed with the trunks, so that the lane's adc
registers are clocked with its core registers. Fed from the ``scan_clk`` pin
along the south strip, the adc registers were clocked 130 to 330 ps (slow
corner) ahead of the core registers, and hold from each FIFO's storage into
its read side failed in shift.

Each clock pin of a lane has a window of its arrival in the routed top, by
mode and corner. The arrival is the rising edge's, midway between its early
and late figure. The nominal arrival is the middle of the arrivals at the
four lanes, and the tolerance covers their spread with 5 ps to spare,
rounded up to 5 ps, and is at least 10 ps. The top brings a lane's three
core pins to one arrival, counted with the mean latency over all of the
lane's core registers, so the windows do not follow the differences between
the lane's own trees. The trunk report fails when the arrival at any lane's
pin leaves its window, at either corner and in either mode.

The lane itself is closed with every clock pin at one arrival, as before.
Its constraints carried the windows as source latency in three layouts, and
none closed (run record Lane clock-pin arrival): windows as wide as the top's
early and late figures made the lane's port budgets count from a register on
another pin with no common clock path, which took 6,493 hold buffers and
216 ps of setup; the midway windows left the lane with 2 ps of setup in the
flow, a 28 ps hold miss in shift from ``adc_rst_n`` and 11 slew misses at
sign-off. The windows therefore bind the top, and the flat timing of both
levels shows what the lane sees of them.

The trunks are balanced on placement estimates, so the routed top trims the
pins into their windows (flow README, section Lane clock trim). The lane's
shadow sets hand over to its active sets, from ``shadow_clk`` to
``core_clk``, with only a few ps of hold in flat timing at the fast corner,
so a trim never moves ``core_clk`` later against the ``shadow_clk`` of the
same lane.

==============  ==========  ==========  ==========  ==========  ==========  ==========
pin             func, SS    func, TT    func, FF    shift, SS   shift, TT   shift, FF
==============  ==========  ==========  ==========  ==========  ==========  ==========
``core_clk``    350 ± 10    252 ± 10    196 ± 10    362 ± 10    259 ± 10    201 ± 10
``rx_clk``      350 ± 10    246 ± 10    188 ± 10    362 ± 10    253 ± 10    193 ± 10
``shadow_clk``  350 ± 30    242 ± 20    181 ± 15    362 ± 30    249 ± 20    185 ± 15
``adc0_clk``    62 ± 10     42 ± 10     32 ± 10     414 ± 20    291 ± 10    223 ± 10
``adc1_clk``    59 ± 10     40 ± 10     30 ± 10     410 ± 20    289 ± 10    221 ± 10
==============  ==========  ==========  ==========  ==========  ==========  ==========

Arrivals are in ps, from the routed top that first carried the adc branches
(run record Lane clock-pin arrival, layout *branches*).

Transmit clock
^^^^^^^^^^^^^^

``tx_clk`` enters at the west edge, passes its scan mux and feeds a trunk
along the north band to the two pass-through register columns, about 138 and
277 um from the west edge. The output delay of 400 ps leaves
1,000 - 400 - 30 = 570 ps, and the insertion delay of the second column
counts against it. With the limit of 350 ps of insertion, about 220 ps
remain for the clock-to-output delay and the 140 um to the east edge.

Crossings
^^^^^^^^^

Data crosses from an adc domain to the core domain only through a FIFO, with
Gray pointers and two-flop synchronizers, and the resets and the
``valid_early`` bits cross through synchronizers. The pass-through has no
path to any other domain. Every crossing between asynchronous domains is
bounded to 1.0 ns instead of being cut, because the bits of a Gray pointer
must arrive within one period of the reading clock to keep the one-bit change
that the synchronizer relies on. Every timing exception in the constraints
carries its written reason.

Resets
------

ASAP7's scan flops have no asynchronous reset, so all registers reset
synchronously. Each raw reset is synchronized once in each domain that it
reaches and stretched to at least four cycles of that domain. A gate opens
one cycle after its enable register sees reset, so the stretch lets the
gated registers see it. The synchronized core reset reaches the lanes and the
top's regions through a register pipeline of equal depth, so all core
registers leave reset on the same edge. The adc reset is synchronized per
channel inside the lanes and once more in the core domain at the top.

The effect of each reset alone is given in the Sagunto-TSC interface, section
Resets of one domain. The cases below follow from the design.

Core reset alone
^^^^^^^^^^^^^^^^

The divider stops and holds ``cfg_clk`` and ``cfg_clk_out`` low, so the
register file and the AXI master freeze with their state. An AXI transfer that
was in progress completes once the clock returns and sees the core domain as
the reset left it. ``cfg_clk`` returns one core cycle before the units leave
reset, so in release 1.1 a ``LOAD``, ``SWAP``, ``EST_START`` or
``CAP_START`` written by such a transfer can be lost while the write is
answered OKAY. In eco1 each command's seen copy in the core holds while the
core domain alone is in reset, so such a command acts once the reset ends.
A command whose write executed before ``cfg_clk`` stopped is abandoned by
the reset like any other in progress. In mid-traffic all core registers reset at once. Frames in
flight in the stages are dropped, the active and shadow sets return to the
identity, and a load, a pending swap, a capture or an estimation is abandoned.
``dout_valid`` falls and ``dout_data`` goes to zero. The SRAMs have no reset,
so the table keeps its words and a capture buffer its last data, with
``cap_done`` low. The FIFO writers run on, and ``valid_early`` keeps its value
because it belongs to the adc domain. After the reset the read side restarts
by the start rule, with the same latency as after the first start.

Adc reset alone
^^^^^^^^^^^^^^^

The capture registers and FIFO write sides of all eight channels reset, and
``valid_early`` clears. The core domain sees the reset through a second
synchronizer, drops ``dout_valid`` and stops the read side, so frames in
flight are not delivered. The coefficients, the table and a load or swap in
progress are not affected. A capture or estimation in progress takes no
frames while the read side is stopped and continues with the first valid
frames after the restart. The writers start again at the next common rise of
the valid inputs, and the read side restarts by the start rule.

Configuration reset alone
^^^^^^^^^^^^^^^^^^^^^^^^^

The register file resets, the AXI ready outputs stay low and no response is
given, so a transfer in flight is lost. The core domain runs on with the
configuration that it holds. It copies the estimation length and source, the
load base and each command into core registers when the command arrives,
so a load, capture or estimation that has started completes unchanged. A
configuration reset needs ``core_clk`` to run and must last at least 4 core
cycles.

A low ``s_axi_aresetn`` is also recorded in a register on ``core_clk`` that
runs during a core reset. The configuration domain then stays in reset, with
the AXI ready outputs low, until at least four ``cfg_clk`` edges have passed
after the divider starts. Releasing both resets together at power-up
therefore still resets the register file, although ``cfg_clk`` does not run
until the core reset ends.

Transmit reset alone
^^^^^^^^^^^^^^^^^^^^

Both pass-through stages clear, and ``dac_out`` is zero during the reset and
until both stages have reloaded. No other domain sees the reset.

Ports in reset
^^^^^^^^^^^^^^

No port accepts a transfer while the logic behind it is in reset.
``dout_valid`` drops within 8 core cycles of a core or adc reset and stays
low until the next start (Sagunto-TSC interface, section Resets of one
domain). The AXI valid and ready outputs are low at every ``cfg_clk_out``
edge of a configuration reset and of its extension after a core reset, the
first edge after a core reset or power-up included. ``cfg_rst_n`` is a core
clock register, so it gates those five outputs while ``cfg_clk`` is stopped.
While a core reset stops ``cfg_clk``, no handshake can complete. The pass-through drives zero during its reset. An access in the
first cycle after a reset ends is served normally.

Scan
----

Each lane has four scan chains and the top four of its own, and each chain is
brought to a separate pair of top ports (``scan_in`` and ``scan_out``). No
chain is longer than about 1,100 flops, so a lane with about 3,300 flops
(planned) has chains of about 830. The top's chain length follows from its
flop count after the trial synthesis. In ``shift`` all clock gates are open
through their test enables, driven by ``scan_en``. No chain ends on a
synchronizer's first stage.

In ``shift`` all five clock pins of a lane carry ``scan_clk``, but through
different paths. The three core pins come through the hub and its trunks, and
the adc pins through the muxes in the south strip, so their arrivals differ by
about the latency of the trunk. A chain that crosses between clock pins of a
lane therefore gets a lock-up latch at each crossing. The scan stitching step
builds them, and the Sagunto-TSC chip integration, section Scan, gives their
number in each chain. The lane is closed with all of its clock pins at one
arrival, in ``shift`` as in ``func``, and the arrival windows of section Lane
clock pins bind the top. The scan shift simulation and the flat timing in
``shift`` cover the crossings.

Revisions and ECOs
------------------

A change to a frozen design is made as an ECO on its routed levels, not as a
new build, and is signed off on its own:

* The frozen design's RTL, scripts and make targets stay as they are, so
  ``make`` still rebuilds its databases, and its sign-off record shows the
  same figures.
* The ECO's RTL and test change is a patch in ``eco/NAME/``, which ``make``
  applies to a copy of the tree under ``build/``. The patched RTL is
  synthesized again as the reference for equivalence.
* The ECO script runs on the level's final routed database (for the top,
  after the clock trim stage). It adds cells in free sites beside the logic that they
  join, moves no cell of the start database, removes only cells that the
  change leaves without a function, and routes the nets that it touches
  incrementally with the flow's layer settings and wire model (signals M2 to
  M7, clocks from M4). Fill and GDS follow.
* A new register is a scan flop on one of the top's chains.
* The ECO has its own sign-off configuration with the level's limits, a
  ``[frozen]`` table whose start is the routed level that it changes as
  ``make`` rebuilds it, and the ECO's own targets (cells added, removed and resized,
  nets rerouted) as goals, each bound derived from the script's list of
  edits and a stated allowance.
* The project's checks (scan shift, the four-state reset check, flat timing
  and the clock report, the trunk report, the floorplan and SLVT checks) run
  on the ECO's top as on the frozen one.

eco1 is the first such change (section Coefficients, load and swap, and
the fix of section Core reset alone). It adds two registers,
``SWAP_CONTROL``'s field on ``cfg_clk`` and its core copy on the core clock.
Each joins one of the top's chains just ahead of a flop of its own clock
region, so the chain on ``scan_in[17]`` grows from 553 to 554 flops and the
one on ``scan_in[19]`` from 613 to 614. The other chains keep their
lengths.

eco2 mends two faults of every earlier revision, on eco1's top and on the
lane (section Ports in reset and section Core reset alone). At the top, the
five AXI valid and ready outputs are gated by ``cfg_rst_n``, a path that the
constraints bound by one core period instead of the AXI output budget. In
the lane, the synchronizer of each channel's early flag takes no reset, so
``valid_early`` is cleared only by the adc reset. No register is added, so
every chain keeps its length. The 1.1 GHz grade takes the same change on its
own routed levels.

Targets
-------

=====================================  ==============================================
item                                   target
=====================================  ==============================================
corner                                 SS, 0.63 V, 100 C, in ``func`` and ``shift``
clock uncertainty                      setup 30 ps, hold 8 ps
sub-ADC words (south)                  input delay 350 ps from ``adcN_clk``
corrected output (north)               output delay 450 ps
``tdd_rx_en`` (north)                  input delay 550 ps
AXI4-Lite (east)                       1.0 ns in and out on ``cfg_clk``
pass-through (west in, east out)       400 ps each on ``tx_clk``
``core_clk`` insertion                 at most 600 ps to any flop
``core_clk`` skew                      100 ps across both levels, 80 ps in a lane
regional gates                         root-to-gate at most 250 ps, spread 40 ps
``tx_clk``                             insertion at most 350 ps, skew 80 ps
SLVT                                   at most 32% of cells
starting utilization                   lane 56%, top 52%
static IR drop                         2% per rail, divided as above
latency                                at most 26 core cycles
throughput                             8 samples per core cycle
=====================================  ==============================================

Every clock-gate enable must meet setup and hold at the slow and fast corners
with no exception, and no target is relaxed.

Test plan
---------

The testbench is self-checking against vectors from the reference model and
is written from this specification and the Sagunto-TSC interface. Each bench
run is selected with ``+test=NAME``.

=======================  ========================================================
run                      checks
=======================  ========================================================
``+test=workload``       sustained traffic, every output frame against the
                         model, ``FIGURE samples_per_cycle`` (at least 8) and
                         ``FIGURE latency_cycles`` (at most 26)
``+test=resets``         core, adc, configuration and tx resets alone in
                         mid-traffic, an access in the first cycle after each,
                         alignment of every channel and latency against the
                         first start; in eco1 also each reset alone while a
                         bound swap waits, and a core reset swept over the
                         write of each command
``+test=pulses``         one-cycle core, adc and tx resets, the shortest
                         configuration reset, core and configuration resets
                         released together
``+test=tdd``            receive slots, the last frames of a slot, the return
                         of ``dout_valid``, capture reads during a slot
``+test=coef``           table writes, loads, a swap swept through a load to its
                         final set, merged swaps, all lanes switching on one
                         frame; in eco1 also a swap held to the gap over
                         random slot and gap lengths, every valid frame
                         against the model with one set, and each request of
                         the interface that meets a waiting swap
``+test=estimator``      all accumulators, both sources, estimates across
                         receive slots; in eco1 also an estimate across a
                         bound swap
``+test=capture``        512 frames, raw and corrected samples of one frame in
                         each entry, reads against capture writes
``+test=axi``            the register map, strobes, W1C bits, SLVERR, a read
                         and a write in the same cycle, back-pressure; in
                         eco1 ``SWAP_CONTROL`` and ``ID`` 0x54534302
``+test=passthrough``    ``dac_out`` two cycles after ``dac_in``, tx resets
``+test=fifo_start``     random adc phases and start offsets within the
                         converter contract
``+test=fifo_bad``       starts outside the contract and the status bits they
                         set
=======================  ========================================================

=============================  =================================================
run                            checks
=============================  =================================================
scan shift simulation          a pattern shifted through every chain of the lane
                               and the top in ``shift``
four-state reset simulation    a short run from unknown state in which no
                               control output is unknown after reset, with the
                               resets released apart and together
flat timing                    the top with the lanes' parasitics in both modes,
                               the swap strobe to all selects, the lane
                               crossings, the clock pin crossings in ``shift``
trunk report                   latency at each regional gate and skew in each
                               region, at the slow and fast corners
floorplan check                outline, lane placement, channel width, pin edges,
                               macro orientation, utilization, keep-outs,
                               routing layers and chains against this document
sign-off timing                setup, hold and gating checks in both modes and
                               at both corners, with port budgets
sign-off IR drop               static drop at each level against its share
trial synthesis record         cell count per unit, the chosen ``TAPS`` and
                               table layout, the SLVT share
=============================  =================================================

Results are kept in the run records, not in this document.

Reference model
---------------

The reference model is a Python program and the source of the expected
values in the testbench. It works on frames and is bit-exact with the RTL at
the output register. It applies the FIR rule with its rounding and
saturation, the validity rule, the table layout and load order, the swap
timing of each stage, the capture packing and the estimator accumulators, all
as the Sagunto-TSC interface gives them.

It also computes coefficient sets from given channel skews, as software
would, by the closed-form two-channel correction of "Timing Mismatch
Calibration for Multiple-Channel TI-ADC", section IV. Each pair gets a
Hilbert term scaled by a gain derived from its skew, and the second channel
of each pair a fractional delay. The taps are rounded to Q2.10 and saturated
to 12 bits.

The model has no clocks. It does not model the adc phases, the synchronizers
or the gate timing. The testbench checks those directly against the start
rule, the latency and the receive slot rules.
