Hand-off views
==============

``make views`` writes the views of both levels from the routed databases of
run ``base`` into ``build/views/LEVEL/`` and then times each level's timing
views against sign-off's port timing (``make views-check``). Both levels'
views are written from sign-off's parasitics of the same layout, so
``make signoff`` must come first. Every figure of this record comes from
the release layouts (``make signoff`` of commit 7800798) and their sign-off
outputs, unless another run is named.

Comparison
----------

Each timing view of the top is instantiated alone in a wrapper and timed in
a timer session of its own for each mode and corner, with the constraints as
sign-off read them (``timing/MODE/CORNER/effective.sdc``). The view's clock
pins are ideal, so every port budget that counts from a reference register
gets that register's arrival on the routed top instead, timed with sign-off's
parasitics, late for setup and early for hold, as the sign-off timer takes
it. A delay against the forwarded ``cfg_clk_out`` gets the clock's arrival
at its port in the same way. The design's 5% derates are applied to the view, whose arcs carry none.
The AXI paths are given the two core cycles of ``cfg_clk``, since the view
relates every register to the ``core_clk`` pin.

The worst setup and hold slack of each port group, inputs and outputs apart,
is then compared with the routed top's worst for the same group. For
outputs that is the worst that sign-off lists, since every output port is an
endpoint and sign-off lists the worst path of every endpoint. For inputs it
is not: an input whose paths are nowhere the worst at their registers is
missing from sign-off's lists, while the view's arc on that input carries
its worst path. The inputs are therefore held to a session on the routed top
(``flow/scripts/port_slacks.tcl``) that times the worst path from every port
with sign-off's constraints and parasitics. That session is tied to
sign-off: every input path that both list must agree within the tolerance,
and no input group may read better than sign-off's own worst by more than
it. Its outputs are not used, since it gives an output budget counted from a
reference register no common path credit against the launching register
(68.6 ps on ``scan_out[19]`` at the slow corner, on setup and hold alike).
The tolerance is 20 ps. It covers a derate that falls on a whole arc rather than on its
clock and data parts, and the driving cell's delay into a clock pin whose
wire the view holds as one lumped load (section Closing layouts). Groups
against the forwarded clock get the early to late spread of that clock at
its port on top (81 ps at the slow corner), because the view has no arc to
``cfg_clk_out`` and so cannot take the common path credit that sign-off
gives between that clock and the configuration registers.

========  =======  ==================  ===================  =================
mode      corner   pin-timed groups    reference groups     AXI
========  =======  ==================  ===================  =================
func      slow     -0.1 ps             -16.8 ps             -65.5 ps (100.7)
func      typical  -0.1 ps             -13.4 ps             -43.5 ps (74.6)
func      fast     -0.1 ps             -9.7 ps              -31.7 ps (60.4)
shift     slow     0.1 ps              -1.0 ps              1.1 ps
shift     typical  -0.2 ps             -0.9 ps              1.3 ps
shift     fast     -0.2 ps             -0.7 ps              -0.6 ps
========  =======  ==================  ===================  =================

The table gives the largest difference, view less routed top, in each class
(the widened tolerance in parentheses). Pin-timed groups are the converter
words, which count from their ``adcN_clk`` pin, and the reference groups are
``tdd_rx_en``, the corrected output, the pass-through and the scan ports. A
negative difference means that the view is the more pessimistic. In
``func`` the largest reference group is the pass-through on ``tx_clk``,
while the others stay within 1.1 ps. From
``build/views/sagunto_tsc/check/compare.txt``::

    func   slow     max  output  pass-through            143.5      143.5      126.7          -16.8       20.0  ok
    shift  slow     max  input   pass-through           5436.2     5436.6     5435.7           -0.9       20.0  ok
    views against sign-off, tolerance 20 ps: every group within

Not compared
------------

* The raw resets in functional setup. Their bound
  (``set_max_delay -ignore_clock_latency``) has no counterpart in a Liberty
  view, whose arcs all count from the clock pin, and the view reads them
  86 to 191 ps better than sign-off. Sign-off's own figure there is an open
  miss (``signoff/pending``).
* The top's views are written and timed with the lane's timing views of
  ``abstract-lane``, which the top was built and signed off with, and not
  with the lane's hand-off views (section Lane views).

The delivered constraints, read by the layout tool with sign-off's
parasitics, name another reference register than sign-off's reading does
for 276 functional budgets at the typical and fast corners and for 1,744
shift budgets at each corner. The two registers stand at most 5.6 ps apart
(shift, slow corner), and the check prints each pair as a note.

Bad input
---------

The fast view handed over as the slow one fails the check, as it must. It
runs ahead of the comparison, so that a miss of the views cannot skip it::

    func   slow     max  input   adc0 words              341.9      341.9      503.2          161.3       20.0  OFF
    views against sign-off, tolerance 20 ps: 31 groups beyond or missing
    views check: the fast view as the slow one fails as it must

Other views
-----------

The three SPEF files of each level are copies of sign-off's extraction of
the routed level. The platform has one set of extraction rules, so sign-off
writes the same parasitics for every corner. The shift mode's timing views
of the top are written as well, from the shift constraints. The lane has no
shift timing view.

Closing layouts
---------------

On the closing layouts of the earlier comparison, the AXI inputs read 80 to
163 ps more pessimistic in the view than sign-off. The worst AXI input of
the view at the slow corner was ``s_axi_rready`` (207.6 ps), which sign-off
does not list: at each of its registers another path is worse (at
``u_axi.s_axi_rdata[25]``, ``u_clock_reset.cfg_rst_n`` at 190.8 ps), and the
group's figure there came from ``s_axi_bready`` (370.6 ps). On the routed top
``s_axi_rready`` has 278.2 ps, so the view stands 70.6 ps under it, within
the forwarded clock's spread. The comparison now takes the inputs from the
routed session, as described above.

Before the change below, ``make views`` on the release layouts ended with::

    func   slow     max  input   axi                     370.6      278.2      207.6          -70.6      100.6  ok
    func   slow     max  output  pass-through            143.5      143.5      123.1          -20.4       20.0  OFF
    shift  slow     max  input   pass-through           5436.2     5436.6     5409.5          -27.1       20.0  OFF
    func slow: 772 input paths listed by sign-off and by the routed level's session, at most 18.4 ps apart: ok
    views against sign-off, tolerance 20 ps: 2 groups beyond or missing

The columns are sign-off's worst, the routed top's worst (sign-off's for
outputs), the view's, and the view less the routed top. The trial layout of
commit f5ab12d (run record Lane clock-pin arrival) gave the same two groups
off, by the same amounts.

Cause
~~~~~

The views were written from the layout tool's own extraction, which
differs from sign-off's extraction of the same layout by 1 to 5 fF on some
nets. On the worst input, ``dac_in[156]`` in ``shift`` at the slow corner,
the data nets carry more capacitance in the layout tool's extraction and
the clock nets less:

==============================  ===================  ===================
net driven by                   layout tool's (fF)   sign-off's (fF)
==============================  ===================  ===================
``max_length9950/Y``            6.58                 5.48
``load_slew21716/Y``            3.92                 2.85
``clkbuf_0__1591_/Y``           10.15                12.62
``clkbuf_1_0_0__1591_/Y``       22.74                27.76
==============================  ===================  ===================

The path from ``dac_in[156]`` to ``u_passthrough.first_stage[156]``, timed
in the view-writing session with 27 ps at both ports, took 278.4 ps of data
delay against a capture latency of 262.4 ps. With sign-off's parasitics in
the same session it took 263.0 ps against 273.5 ps, as on the routed top
with sign-off's constraints (262.9 ps and 273.0 ps after the ports' driving
cells), so the arc stood 26 ps too high. The view's tables
follow the writing session: at 27 ps on both pins they give 48.4 ps, where
that session gives 48.9 ps, and they reach 317.6 ps on the clock pin, so
neither the clock-pin slew nor the latency through ``u_mux_tx`` is folded
in at one slew. The same extraction made the view 17 ps optimistic on the
hold of these inputs.

The check itself took the reference registers' arrivals from the layout
tool's extraction. ``u_passthrough.first_stage[244]``, the reference of the
pass-through budgets in ``func``, arrived at 281.6 and 324.9 ps (early and
late) there, against 297.1 and 342.0 ps with sign-off's parasitics. That
error had hidden most of the ``func`` difference below.

Fix
~~~

The top's views are now written from sign-off's parasitics of the corner
(``flow/scripts/write_views.tcl``), which are also handed over as the
views' SPEF files, and the delivered constraints are written with them. The
check times the reference registers with sign-off's parasitics as well.
The lane's views are unchanged. A missing sign-off extraction stops the view
writer (FLW-0966), as seen once with a path that does not exist.

Result
~~~~~~

``make views-top views-check`` on the release layouts and their sign-off
outputs passes:

====================================  ==============  ==============
group (view less routed top)          before (ps)     after (ps)
====================================  ==============  ==============
shift slow, pass-through input setup  -27.1 (off)     -0.9
shift slow, pass-through input hold   17.2            0.6
shift slow, raw resets setup          -19.1           -0.4
shift slow, converter words hold      12.3            -0.1
func slow, pass-through output setup  -20.4 (off)     -16.8
func slow, pass-through input setup   0.0             13.2
func slow, pass-through input hold    -8.9            -15.1
func slow, pass-through output hold   10.5            14.4
func slow, AXI input setup            -70.6           -65.5
====================================  ==============  ==============

Every group of ``shift`` now lies within 1.3 ps at the three corners, and so
does every group of ``func`` except the pass-through, AXI and raw reset
ports. The bad input still fails with 31 groups off.

Remaining
~~~~~~~~~

The ``func`` pass-through groups are still 13 to 17 ps apart at the slow
corner, the view optimistic on input setup and output hold and pessimistic
on input hold and output setup. They count from ``tx_clk``, whose pin net
carries 31.3 fF over about 180 um of wire to ``u_mux_tx``. The view holds that
wire as the pin's capacitance, so the driving cell sees one lumped load and
takes 57.5 ps into it (late), against 36.6 ps into the routed net, and its
slew falls to 120 ps against 138 ps. Timed instead with sign-off's own
arrival and slew at the ``tx_clk`` port, the same groups came to 0.0 ps
(input setup), 7.0 ps (input hold), 1.8 ps (output setup) and -2.3 ps
(output hold). An integrator who drives that pin will see the same lumped
load, so the comparison keeps the driving cell, and the groups stay within
the tolerance by 3.2 ps at the slow corner. A buffer next to the ``tx_clk``
pin would remove most of it, but the layout was not changed for the views.

Release 1.1
~~~~~~~~~~~

``make views`` on the layouts of release 1.1 (``make signoff`` of commit
00b6f77), from 05:04 to 05:07 UTC on 2026-12-21, wrote every view and
passed the comparison, its pass-through and AXI groups within 0.1 ps of
the figures above::

    func   slow     max  output  pass-through            143.5      143.5      126.6          -16.8       20.0  ok
    func   slow     max  input   axi                     370.6      278.2      212.7          -65.5      100.7  ok
    views against sign-off, tolerance 20 ps: every group within

The bad input failed first with 31 groups off, as it must.

Lane views
----------

``make views-lane`` writes the lane's timing views from the routed lane and
sign-off's parasitics of each corner, each corner in a session of its own,
with the lane's view constraints (``constraints/tsc_lane.views.sdc``). These
are the lane's functional constraints with two changes. ``core_clk``,
``rx_clk`` and ``shadow_clk`` each get a clock of their own, with the period
and waveform of the core clock, and the bounds of the FIFO crossings reach
all three. The inputs have no driving cell. The LEF handed over is that of
``abstract-lane``, and the constraints handed over are the lane's own as
read. The timing views of ``abstract-lane`` are not changed, because the
top of release 1.1 is synthesized, laid out and signed off with them.

``make views-check-lane`` compares the lane's timing views with the lane's
sign-off in the same way as the top's: the view alone in a wrapper,
sign-off's reference register timed on the routed lane with sign-off's
parasitics, the inputs held to every port's worst path on the routed lane
and the outputs to sign-off's own lists. The lane has timing views in
``func`` only, so ``shift`` is not compared, and ``adc_rst_n`` is not
compared for the reason given above for the top's raw resets. Both levels
are checked even when the first fails, and the target fails if either does.

Cause
~~~~~

The hand-off views were copies of the timing views of ``abstract-lane``.
``make views-lane views-check-lane`` on the layouts of release 1.1
(``make signoff`` of commit 00b6f77), from 08:03 to 08:05 UTC on
2026-12-21, failed with 11 groups beyond the tolerance, each of them the
view more pessimistic than the routed lane::

    func   slow     max  output  raw_data                113.4      113.4       52.2          -61.3       20.0  OFF
    func   slow     min  input   scan                     85.7       85.6       29.3          -56.3       20.0  OFF
    views against sign-off, tolerance 20 ps: 11 groups beyond or missing

Every group off starts or ends at a register clocked through ``rx_clk`` or
``shadow_clk``. The lane's constraints put the core clock on all three
pins, so the timing view relates every such arc to ``core_clk`` and indexes
its tables by the transition at that pin alone. The transition at the other
two pins is then bounded: the early arcs take 0 ps there and the late arcs
take 320 ps, the transition limit that the view also gives its outputs.
``rx_clk`` sees about 25 ps in sign-off. On ``raw_data[0]`` at the slow
corner, at its smallest load, the view gives 272.49 ps early and 347.05 ps
late. The view-writing session with derates off gives 272.49 ps and
289.26 ps with 0 ps at ``rx_clk`` and ``shadow_clk``, and 347.13 ps late
with 320 ps there. The late clock of these registers therefore stands 57.4
to 58.0 ps too late at the slow corner, 41.5 to 42.0 ps at the typical and
26.9 to 27.4 ps at the fast corner, which falls on output setup and on
input hold. Early arcs, input setup and output hold are unaffected, and so
is every register on ``core_clk`` (``fifo_overflow``, ``wr_pointer``).

Fix
~~~

With a clock on each pin, the view writer relates each register to the pin
that clocks it and indexes its arcs by the transition at that pin. The
slow view's arcs, by related pin:

==========================  ===================  ==========================
arcs                        ``abstract-lane``    hand-off
                            (``core_clk``)       (``core_clk``, ``rx_clk``,
                                                 ``shadow_clk``)
==========================  ===================  ==========================
clock to output             238                  38, 198, 2
setup and hold, each        235                  231, 3, 1
pulse width and period      1 each               1 each on every pin
==========================  ===================  ==========================

The views are written from sign-off's parasitics rather than from the
layout tool's extraction, which ``abstract-lane`` uses. Both were tried on
the same layout and constraints. With the layout tool's extraction
(``make views-lane views-check-lane`` with ``LANE_VIEW_SPEF`` set empty
and ``VIEWS`` naming another folder, from 08:08 to 08:10 UTC on
2026-12-21) every group passed, from -9.1 ps (``coef_swap`` input setup,
slow corner) to +4.6 ps. With sign-off's
parasitics every group lies within 1.7 ps. Those are kept, as for the top,
and are also the SPEF files handed over.

Result
~~~~~~

``make views`` on the layouts of release 1.1, from 08:10 to 08:15 UTC on
2026-12-21, wrote every view of both levels and passed the comparison of
both. The fast view handed over as the slow one failed first with 18
groups off, as it must::

    func   slow     max  output  raw_data                113.4      113.4      303.8          190.4       20.0  OFF
    views against sign-off, tolerance 20 ps: 18 groups beyond or missing
    views check: the fast view as the slow one fails as it must

The lane's comparison then passed every group, from
``build/views/tsc_lane/check/compare.txt``::

    func   slow     max  output  raw_data                113.4      113.4      112.7           -0.8       20.0  ok
    func   slow     min  input   scan                     85.7       85.6       85.0           -0.6       20.0  ok
    views against sign-off, tolerance 20 ps: every group within

=======================  ========================  ========================
group                    before (ps), slow,        after (ps), same
                         typical, fast             corners
=======================  ========================  ========================
raw_data, output setup   -61.3, -44.6, -29.7       -0.8, -0.7, -0.7
stage outputs, setup     -59.7, -44.4, -28.5       -0.9, -0.5, -0.6
scan_out, setup          -55.7, -33.2, -17.3       -1.7, -1.3, -1.1
scan_in, hold            -56.3, -41.3, -27.3       -0.6, -0.6, -0.5
scan_in, setup           -12.5, -7.2, -4.1         0.5, 0.5, 0.4
coef_swap, setup         -9.1, -5.5, -3.9          0.8, 0.8, 0.8
fifo status, hold        4.6, 2.7, 2.0             0.9, 0.5, 0.8
=======================  ========================  ========================

The table gives the view less the routed lane. Before the change 11 of
these figures were beyond the tolerance of 20 ps (``scan_out`` setup at the
fast corner was not). After it, every group of every corner lies between
-1.7 and +0.9 ps. ``adc_rst_n`` reads 38.4 to 69.5 ps better in the view, as
before, and is not compared. The delivered constraints name another
reference register than sign-off's reading for 708 budgets at the slow and
fast corners, at most 4.2 ps apart, and the check prints each pair as a
note.

Other databases of the top
--------------------------

``make views-top views-check-top`` writes and checks another database of
the top in a folder of its own under ``build/views`` when ``VIEWS_TOP``
names that folder, ``VIEWS_TOP_RESULTS`` its results folder and
``VIEWS_SIGNOFF`` its sign-off outputs. The bad input then goes into the
same name with ``_broken`` appended. The release top keeps ``build/views/sagunto_tsc`` and
``build/views/broken``. Run on the release top with ``VIEWS_TOP`` set to
another name, from 07:58 to 08:01 UTC on 2026-12-21, it wrote every view,
the references' arrivals, the port slacks and both comparison reports
exactly as ``make views`` did.

Release 1.2
-----------

``make views`` ran on the layouts and sign-off outputs of release 1.2
(``make signoff`` of commit 41e0540) from 11:24 to 11:29 UTC on
2026-12-21, with ``THREADS=8``. It wrote the views of the lane, of release
1.1's top and of the ECO'd top (``build/views/sagunto_tsc_eco1``), and each
comparison first failed on its bad input (31, 18 and 31 groups off) and
then passed every group. The largest differences were the AXI inputs'
-65.5 ps against their widened tolerance of 100.7 ps (release 1.1's top)
and 100.6 ps (eco1), and -1.7 ps on the lane's scan outputs.
