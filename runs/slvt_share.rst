SLVT share
==========

The specification limits SLVT cells to 32% of the standard cells at each
level. Run ``base`` of commit 8fd6799 missed that in the lane: its routed
netlist had 11,673 SLVT cells of 32,600 (35.8%), while the lane's sign-off
slack passed at +69.9 ps setup and +15.7 ps hold. The top's own cells were
at 18.3%, and the four lanes with the top's own cells at 32.7%. Every share
here is counted by ``scripts/count_cells.py`` in the level's ``6_final.v``.

Cause
-----

Synthesis read all three thresholds and gave 23.1% of the lane's cells
SLVT, mostly the inverters, full adders and majority cells of the FIR
stages' products. Placement left 23.7%. The repair after the clock tree then
changed the threshold of 21,570 cells and brought the share to 35.8%. That
repair sizes all cells together, for slack and area, also on paths that
meet.

Few of these cells were needed for timing. With the worst setup slack of
the routed lane at +62.6 ps, the SLVT cells sat on paths with this much
slack:

==============  ===========
setup slack     SLVT cells
==============  ===========
60 to 80 ps     1,500
80 to 120 ps    6,278
120 to 200 ps   3,837
over 200 ps     58
==============  ===========

They were in the three FIR stages (``u_stage1`` 2,975, ``u_stage2`` 3,382,
``u_stage3`` 3,736) and among the repair's buffers outside any unit
(1,578). None was on a clock net.

Fix
---

Synthesis now maps logic to RVT and LVT cells alone. It estimated the
lane's clock missed by 7 ps (0.7%) and the top's met with 12 ps to spare.
The layout's repair may still take SLVT cells where paths miss after the
clock tree. A new stage on the routed database, ``5_4_vt_swap``, then tries
each SLVT cell at its LVT twin, cells with the most slack first, and keeps
the swaps that leave the paths through the cell at the level's repair
margin in both modes. In the lane it also keeps the least period of each
clock pin in the lane's timing view (Layout flow, section Threshold
voltages).

The repair without any SLVT cell was tried once in the lane. It reached
+52.1 ps after routing, so that draw needed none. SLVT stays allowed in
the repair, because the top's raw-reset paths use it.

Attempts on the lane's view
---------------------------

The first run of the stage in the lane kept 45 ps on every path and left
731 SLVT cells (2.2%). That layout passed the lane's sign-off slack run
(``vt-lane.first``) with the same figures as below, but its view, written
by ``make abstract-lane``, raised the least period at ``core_clk`` from
999.0 to 1,020.0 ps. The top's sign-off checks that figure against its
clock of 1,000 ps at each lane's ``core_clk`` pin (runs section First
routing), so the layout was dropped, and the stage now writes the view
before and after the swap.

Two ways of judging each swap closer to the view did not keep it:

* Without the clock's common path credit and at 50 ps, the view rose to
  1,015.0 ps.
* Without that credit and with the late derate applied twice to the data
  paths, the judgement matched the view's least period before the swap
  within 5 ps (995.5 against 999.0 ps). At 5 ps, the view rose to
  1,017.3 ps.

Both stopped at the stage's own check::

    view   least period at core_clk     999.01 ps before,  1017.26 ps after
    Error: vt_swap.tcl, 272 threshold swap: slack lost, see .../5_4_vt_swap.txt

The view's least period could not be traced to single paths, so the stage
now judges each swap at the repair margin and, where a pin's figure rose,
cuts the swaps back to the longest start of its list, in order of slack,
that keeps the view.

Results
-------

Both levels were rebuilt from synthesis as run ``base``, the lane's abstract
in between. The lane's sign-off slack run is ``vt-lane``
(``signoff run signoff/tsc_lane.toml --only slack,electrical``). Flow
figures are those of ``routed_timing.txt``. Top figures rest on the SRAMs'
typical views and are estimates.

=========================  ============  ============  ============  ============
figure                     lane before   lane after    top before    top after
=========================  ============  ============  ============  ============
standard cells             32,600        32,733        28,138        28,213
SLVT, after routing        35.8%         16.8%         18.3%         14.8%
SLVT, final netlist        35.8%         14.8%         18.3%         1.0%
flow setup                 +62.6 ps      +31.3 ps      -136.0 ps     -205.8 ps
flow hold                  +15.9 ps      +16.1 ps      +12.8 ps      +11.0 ps
view, core_clk least       993.6 ps      999.0 ps
sign-off setup             +69.9 ps      +38.4 ps
sign-off hold              +15.7 ps      +15.8 ps
=========================  ============  ============  ============  ============

The four lanes with the top's own cells are now at 12.4% SLVT (19,656 of
159,145 cells). The stage's report in the lane
(``5_4_vt_swap.txt``)::

    func   before setup    31.34 ps (tns 0.00) at slow, hold    16.09 ps at fast
    slvt cells 5503 of 32733, 5503 with setup slack over 45 ps, 0 on clock nets or fixed
    view: swaps cut back from 4772 to 660
    func   after  setup    31.34 ps (tns 0.00) at slow, hold    16.09 ps at fast
    shift  before setup  4203.35 ps (tns 0.00) at slow, hold    16.09 ps at fast
    shift  after  setup  4176.36 ps (tns 0.00) at slow, hold    16.09 ps at fast
    slvt cells before 5503 of 32733 (16.8%), after 4843 (14.8%), 660 swapped to lvt
    view   least period at core_clk     999.01 ps before,   999.01 ps after

At the top the stage swapped 3,888 of 4,172 SLVT cells. Of the 284 that
stay, 158 are on paths under the margin of 20 ps, 125 would have taken
their paths under it, and one is on a clock net. The functional setup
slack stayed at -205.8 ps, and the hold slack in ``shift`` at the fast
corner went from -62.7 to -61.4 ps. The top's misses are those of the known
families: the raw resets (``s_axi_aresetn`` into
``u_clock_reset.u_sync_axi.stage1`` at -205.8 ps, against -136.0 ps in the
layout before, and ``adc_rst_n``), the scan outputs and the lanes' scan
inputs. In ``shift`` at the fast corner, hold misses at
``u_clock_reset.u_sync_tx.stage1`` (-61.4 ps), at
``u_passthrough.first_stage[86]`` (-17.8 ps) and at the adc and core reset
synchronizers (-16.6 and -16.5 ps), since the top has no hold repair in
that mode.

The lane's sign-off slack run (with ``-j 2``) passed all 30 items, setup
and hold in both modes at all three corners, and the electrical check
passed::

    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        30 of 30 items passed, 439 s
    figures: period_ns=1 setup_slack_ns=0.038426 hold_slack_ns=0.01576

The lane's setup slack fell from +69.9 to +38.4 ps with the new layout, not
with the swap. The worst path is an input port path (``coef_data[67]`` to
``u_io.coef_data_q[67]``, in the flow ``coef_data[87]`` at +31.3 ps), on
which the input buffer drives a long wire into a hold buffer. It holds no
SLVT cell, and its slack is the same before and after the stage.

Check on a bad input
--------------------

A copy of the stage with the check of each cell left out swaps every SLVT
cell. On the lane of this run it stopped with::

    slvt cells before 5503 of 32733 (16.8%), after 0 (0.0%), 5503 swapped to lvt
    func: setup fell from 31.336669921874996 to -44.429443359375 ps
    Error: vt_swap_unchecked.tcl, 196 threshold swap: slack lost

and wrote no database, so the copy to ``5_route.odb`` and the make target
fail. The check of the view failed on the two attempts above.

Outline
-------

A whole sign-off of this lane (run *int1*) passed every check but two::

    fail die_area_um2: 8275.8 (at most 8050)
    fail core_area_um2: 7859.1, recorded as 7638.2 (within 153)

The floorplan sized the core at 56% of the synthesized area, and synthesis
without SLVT gave 29,818 cells and 4,134 um2 against 28,352 cells at the
freeze, so the die grew by 2.8% past the outline frozen with the RTL, which
the specification holds as a goal. Both levels now take the frozen outline
as the die and core of their floorplans (``DIE_AREA``, ``CORE_AREA``). At
medium effort the lane would then start at 57.8% of its core, past the
floorplan check's 56% within 1.5 points; synthesis at high effort gives
28,488 cells and 4,076 um2 (clock missed by 1 ps in its own estimate,
against 7 ps at medium), which starts the lane at about 57%.

Not run
-------

No whole sign-off was run at either level, and no sign-off run at the top.
The swapped netlists were not checked for equivalence. The lane's scan
shift, the top's trunk report and the flat timing were not run again.
