Hand-off views
==============

``make views`` writes the views of both levels from the routed databases of
run ``base`` into ``build/views/LEVEL/`` and then times the top's timing views
against sign-off's port timing (``make views-check``). The table under
Comparison comes from the layouts of commit 8fd6799 and the top's ``signoff
run signoff/sagunto_tsc.toml --only slack`` on them, before the inputs were
held to the routed session. Section Closing layouts gives the figures of the
release layouts (``make signoff`` of commit 7800798).

Comparison
----------

Each timing view of the top is instantiated alone in a wrapper and timed in
a timer session of its own for each mode and corner, with the constraints as
sign-off read them (``timing/MODE/CORNER/effective.sdc``). The view's clock
pins are ideal, so every port budget that counts from a reference register
gets that register's arrival on the routed top instead, late for setup and
early for hold, as the sign-off timer takes it. A delay against the
forwarded ``cfg_clk_out`` gets the clock's arrival at its port in the same
way. The design's 5% derates are applied to the view, whose arcs carry none.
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
The tolerance
is 20 ps. It covers the two extractions (sign-off's own and the layout
tool's, about 3 ps apart at a reference register) and a derate that falls on
a whole arc rather than on its clock and data parts. Groups against the
forwarded clock get the early to late spread of that clock at its port on
top (77 ps at the slow corner), because the view has no arc to
``cfg_clk_out`` and so cannot take the common path credit that sign-off
gives between that clock and the configuration registers.

========  =======  ==================  ===================  =================
mode      corner   pin-timed groups    reference groups     AXI
========  =======  ==================  ===================  =================
func      slow     0.8 ps              -9.9 ps              -70.5 ps (97.1)
func      typical  0.5 ps              -8.8 ps              -45.4 ps (71.6)
func      fast     0.3 ps              -6.1 ps              -31.8 ps (57.5)
shift     slow     -6.6 ps             -13.3 ps             -12.6 ps
shift     typical  -4.2 ps             -8.7 ps              -7.4 ps
shift     fast     3.5 ps              -7.1 ps              -8.6 ps
========  =======  ==================  ===================  =================

The table gives the largest difference, view less sign-off, in each class
(the widened tolerance in parentheses). Pin-timed groups are the converter
words, which count from their ``adcN_clk`` pin, and the reference groups are
``tdd_rx_en``, the corrected output, the pass-through and the scan ports. A
negative difference means that the view is the more pessimistic. The last
lines of ``build/views/sagunto_tsc/check/compare.txt``::

    func   slow     max  input   raw resets             -136.4      -30.9            105.5             not comparable
    func   slow     max  input   axi                     360.6      290.1            -70.5       97.1  ok
    views against sign-off, tolerance 20 ps: every group within

Not compared
------------

* The raw resets in functional setup. Their bound
  (``set_max_delay -ignore_clock_latency``) has no counterpart in a Liberty
  view, whose arcs all count from the clock pin, and the view reads them
  65 to 106 ps better than sign-off. Sign-off's own figure there is an open
  miss (``signoff/pending``).
* AXI inputs in functional hold. Sign-off lists no path from them, since
  another path is worse at each of their registers. The view gives 93 ps at
  the slow corner.
* The lane's views. Its timing view relates every arc of ``rx_clk`` and
  ``shadow_clk`` to the ``core_clk`` pin (710 arcs on ``core_clk``, none on
  the other two), because the lane's constraints define one clock on the
  three pins. A trial on the lane's functional mode, against the lane's own
  ``--only slack`` run, read its output setup 16 to 54 ps and its scan input
  hold 23 to 48 ps worse than sign-off, and the other groups within 4 ps.
  The top is timed with that view.

The delivered constraints, read by the layout tool, name another reference
register than sign-off's reading does for 1,308 functional and 1,744 shift
budgets. The two registers stand at most 4.7 ps apart (typical corner), and
the check prints each pair as a note.

Bad input
---------

The fast view handed over as the slow one fails the check, as it must::

    func   slow     max  input   adc0 words              340.8      503.9            163.0       20.0  OFF
    views against sign-off, tolerance 20 ps: 30 groups beyond or missing

Other views
-----------

The platform has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics. They differ only in the order of the nodes
of a few nets and in the last digit of some values, as one session's
extraction differs slightly from the next. The shift
mode's timing views of the top are written as well, from the shift
constraints. The lane has no shift timing view.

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

``make views`` on the release layouts, after ``make signoff`` of commit
7800798 and on its sign-off outputs, ends with::

    func   slow     max  input   axi                     370.6      278.2      207.6          -70.6      100.6  ok
    func   slow     max  output  pass-through            143.5      143.5      123.1          -20.4       20.0  OFF
    shift  slow     max  input   pass-through           5436.2     5436.6     5409.5          -27.1       20.0  OFF
    func slow: 772 input paths listed by sign-off and by the routed level's session, at most 18.4 ps apart: ok
    views against sign-off, tolerance 20 ps: 2 groups beyond or missing

The columns are sign-off's worst, the routed top's worst (sign-off's for
outputs), the view's, and the view less the routed top. Every other group of
both modes at the three corners lies within its tolerance, and the routed
session agrees with sign-off's lists within 18.4 ps in every mode and
corner. The bad input, the fast view handed over as the slow one, now runs
ahead of the comparison, so that a miss of the views cannot skip it; on the
release layouts it fails with 31 groups off::

    views against sign-off, tolerance 20 ps: 31 groups beyond or missing
    views check: the fast view as the slow one fails as it must

The trial layout of commit f5ab12d (run record Lane clock-pin arrival) gave
the same two groups off, by the same amounts.

The two pass-through groups remain, both with the view the more
pessimistic. The worst is ``dac_in[156]`` in ``shift`` at the slow corner:
5440.2 ps on the routed top and 5409.5 ps in the view. Its view has a
setup arc to ``scan_clk`` of 47.5 ps at the least slews, while the routed
path's data delay less its capture latency at ``first_stage[156]``, with
the same derates, comes to about 50 ps less. The arc was written in a
session where ``scan_clk`` and ``dac_in`` take ideal edges, and the capture
clock there reaches ``first_stage[156]`` through ``u_mux_tx`` 253 ps after
the pin, against 281 ps in sign-off's reading with the ports' driving
cells. That difference accounts for about half of the gap; the rest was not
traced. Removing every derate from both sides left the view 26 to 54 ps
under the routed top on these inputs, so the derates do not cause it. The
item stays open as ``views_check``.
