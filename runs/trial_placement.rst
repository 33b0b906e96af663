Trial placement
===============

Run ``base``: the lane and the top synthesized at the slow corner with the
project constraints (functional mode), floorplanned, given their supply grids
and placed, with scan flops swapped in and the chains not yet stitched. The
lane was placed first, and the top was synthesized and placed with the placed
lane's abstract and timing view. Timing is on estimated wires with ideal
clocks, 5% derates and the 30 ps setup uncertainty of the constraints. The
SRAM views are typical only, so every figure at the top that rests on them is
an estimate.

Cells by unit
-------------

Synthesized netlists, before the scan swap (``make cells``):

============================  ======  ========
lane unit                     cells   area um2
============================  ======  ========
``u_stage1``                  7014    1004.9
``u_stage2``                  6567    926.8
``u_stage3``                  6959    969.6
``g_channel[0].u_fifo``       780     114.5
``g_channel[1].u_fifo``       784     114.8
``g_channel[0].u_capture``    68      13.0
``g_channel[1].u_capture``    69      13.0
``u_align``                   428     73.6
``u_io``                      212     60.6
lane glue                     333     17.0
lane total                    23214   3307.9
============================  ======  ========

============================  ======  ====================================
top unit                      cells   area um2
============================  ======  ====================================
``u_estimator``               4938    685.3
``u_capture``                 1302    4414.4, of which 8 SRAMs 3510.7
``u_axi``                     1100    166.5
``u_passthrough``             1027    194.4
``u_coef_table``              482     1137.9, of which 2 SRAMs 1053.4
``u_align``                   480     74.6
``u_output``                  193     36.7
``u_clock_reset``             115     17.4
top glue (exchange)           736     33.2
``u_lane0`` to ``u_lane3``    4       4 x 6690.4
top total                     10377   33522.0
============================  ======  ====================================

The lane has 3,313 flops and the top 2,320. A lane is 23% under the specification's
estimate of 30,000 cells, and each FIR stage about 7,000 against 9,200. The
top's own logic is 10,363 cells against 14,000. Across four lanes and the top,
the design holds 103,000 cells after synthesis.

Placed results
--------------

=========================  ==================  ==================
figure                     lane                top
=========================  ==================  ==================
die                        94.09 x 71.11 um    406.14 x 162.54 um
utilization at floorplan   56.5%               52.2%
utilization placed         58.0%               53.5%
standard cells placed      25,206              24,482 (and 14 macros)
of which taps              895                 5,244
of which added buffers     1,164               8,819
SLVT share (all cells)     14.4%               3.5%
setup WNS / TNS            -16.2 / -17.5 ps    0.0 / 0.0 ps
hold WNS (before repair)   -9.5 ps             +37.5 ps
channels between lanes     (none)              9.16 um
synthesis time             8 s (8 threads)     5 s
floorplan to placement     23 s                32 s
=========================  ==================  ==================

The added buffers come from the repair in timing-driven global placement
and from the port buffers. At the top they are 8,819 cells: 8,242 from the
repair in global placement, 561 at the ports and 16 for wire length and
slew. The repair in global placement added 45% to the top's own cell area,
for wires across a die of 406 um. Of its buffers the pass-through bus takes
about 1,200, the estimator's accumulators about 270 and the scan enable tree
about 250.

A clean rebuild from an empty build folder (``make clean-flow``,
then both levels through placement, the abstract, the checks, the
equivalence check and the pictures) took 2 min 11 s and reproduced the
figures of the run before it.

``make check-floorplan`` passes every check on both levels, with the scan
chains open (not stitched), and its self-test catches a pin moved to a wrong
edge by the pin check alone. The placed lane (3_place) was proved equivalent
to its RTL with ``scan_en`` held at 0. ``signoff run --early`` gave SIGNOFF
PARTIAL with every judged check passing on the placed lane (lock, placement
taps, sdc, constrained, exceptions) and on the top's synthesized netlist
(lock, sdc, constrained, exceptions).

Worst paths and their cause
---------------------------

Lane, core clock. Every failing path ends at a product register of a FIR
stage. The sample that feeds a row of partial products is chosen from the
window by ``lane_index`` in the same cycle as the 12 x 12 product. The
registered lane index fans out to 45 and then 28 loads, and the chosen sample
to 15 more, before the partial products start::

    u_io.lane_index_q[1]/QN                          77.98
    _0785_/Y (INVx8, fan-out 45)                    140.68
    u_stage3._08107_/Y (AND2x6, fan-out 28)         215.82
    u_stage3._13593_/Y (INVx3, fan-out 15)          301.37
    ... 22 levels of partial products and adders ...
    u_stage3.products[1][6][22]/D                   944.47   slack -16.22

In the run before the last change of the lane's pins the worst path was the
same selection in stage 2, starting at a window register (slack -21.2 ps).

The lane index is constant in each placed copy, but a hardened lane cannot
see that, so the selection stays in every path. Registering the selected
window samples, or selecting by a one-hot index register placed beside the
multipliers, takes most of the 220 ps that the selection spends here out of
these paths. Placement repair only fixes slew and fan-out. Timing repair,
which runs after the clock tree, may recover the 16 ps, but these paths have
no margin for the tree's skew.

Top, core clock. This run meets timing at placement, with 60 ps left on an
estimator product. In the run before, with the raw adc
reset on the lane's north edge, the worst path ran from a lane's ``s3_valid``
through the AND of all four lanes' valids to the gate of every ``dout_data``
register, 96 loads spread over the whole width of the die::

    u_lane3/s3_valid (lane view)                    137.57
    _2627_/Y (AND4x1), _2628_/Y (AND3x2)            526.78
    ... buffer tree over the north band ...
    u_output.dout_data[47]/D                        929.63   slack -1.38

In this run the same endpoints have +299 ps, so the path depends on where the
placer puts the AND and its tree. All lanes' valids are equal by
construction, so gating each lane's samples by that lane's own valid, or
registering the combined valid one cycle earlier, removes the cross-die tree.

An earlier top placement of the same RTL, with a 92.2 um lane and 11.7 um
channels, had its worst path from the AXI address register (``cfg_clk``)
through the capture read multiplexer, which gathers the four capture pairs
across 300 um, to ``u_capture.capture_read_data`` (slack -37.0 ps). In this
run that path has +98 ps. The multiplexer still spans the die, and a register
after each pair's read data would remove the risk.

Floorplan decisions
-------------------

The lane's height to width ratio was first 0.79, which left channels of
11.74 um at the top, 0.26 um under the limit. At 0.75 the channels are
9.16 um and the top can grow by about a third before they reach 12 um. The
top's core ratio of 0.397 makes the die 2.499:1.

The raw adc reset was first placed on the lane's north edge with the other
resets. It now lies on the south edge between the two converter channels,
beside the synchronizers that it feeds and nearest to the top's reset pin in
the centre channel, so it no longer crosses the lane.

The channels between the lanes, and the 5 um gaps between the abutting SRAM
pairs in the middle, are too narrow for rows with taps. They are placement
blockages, and the tap cells in them (2,208) are removed.

Not done or open
----------------

* Scan chains are not stitched, so the chain count of the floorplan check is
  open and the equivalence check holds ``scan_en`` at 0.
* The top's placement accepts two ``check_setup`` findings, listed with their
  reason in its configuration: the lanes' ``scan_out`` bits, whose timing view
  has no arc until the chains exist, and ``cfg_clk_out``, which has no output
  delay.
* Only the slow corner is loaded up to placement. Hold is not repaired, and
  the fast corner is not timed.
* Routing, the clock tree and sign-off IR analysis were not run. The M6 to M7
  and M8 to M9 cut pitches are taken from the kit's known rules and are not
  checked at this stage.
* The lane's timing view and abstract come from the placed lane, so the top's
  boundary timing leaves out the lane's clock tree.
