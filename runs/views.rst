Hand-off views
==============

``make views`` writes the views of both levels from the routed databases of
run ``base`` into ``build/views/LEVEL/`` and then times the top's timing views
against sign-off's port timing (``make views-check``). The figures below come
from the layouts of commit 8fd6799 and from the top's ``signoff run
signoff/sagunto_tsc.toml --only slack`` on the same layouts.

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
is then compared with the worst that sign-off lists for the same group
(paths that start at an input port or end at an output port). The tolerance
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

``make views`` on the closing layouts (the lane of commit b51da9e, the top
of commit 83f9679, against that top's whole sign-off run) fails on five
groups, all with the view more pessimistic than sign-off::

    func   slow     max  input   axi                     370.6      207.6           -163.0      100.6  OFF
    func   typical  max  input   axi                     570.0      462.0           -108.0       74.4  OFF
    func   fast     max  input   axi                     677.9      598.0            -79.9       60.2  OFF
    func   slow     max  output  pass-through            143.5      123.1            -20.4       20.0  OFF
    shift  slow     max  input   pass-through           5436.2     5409.5            -26.8       20.0  OFF

The AXI inputs and the pass-through now carry the fill stage's delay
buffers for shift hold, and the AXI group's gap grew from 70.5 to 163 ps.
The cause was not traced in this work; the views are pessimistic, not
optimistic, in every group that fails. Every other group is within its
tolerance.
