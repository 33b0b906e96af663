Sagunto-TSC chip integration
============================

``sagunto_tsc`` is a hard macro of 437.912 x 175.154 um in ASAP7, with four
hardened lanes (``tsc_lane``, 103.242 x 77.972 um) inside it. It takes the
eight sub-ADC streams of one converter at its south edge, delivers the
corrected 96-bit stream to the downconverter at its north edge, serves an
AXI4-Lite slave on the east edge and carries a 256-bit DAC bus from west to
east. The chip places one copy for each converter.

The ports, registers and reset behaviour are defined in the Sagunto-TSC
interface, and the design's sizes and budgets in the Sagunto-TSC
specification. This manual adds what the chip needs to place, supply,
connect, clock and test the macro. Figures come from the release layouts,
built by ``make signoff`` at commit 00b6f77 (Sagunto-TSC release 1.1), unless
another run is named.

Three revisions of the macro can be delivered (Sagunto-TSC interface,
section Revisions). Release 1.1 is the frozen design. eco1 (release 1.2) is
release 1.1's routed top changed by an ECO: the same outline, pins,
placement and clock tree, with 77 cells added for ``SWAP_CONTROL`` and for
commands held through a core reset, and release 1.1's lane. eco2 (release
1.4) is eco1's routed top and release 1.1's routed lane changed by ECOs that
mend two faults of the others: 7 cells added at the top, so that the
configuration reset holds the AXI valid and ready outputs low from the
first ``cfg_clk_out`` edge, and in each lane 4 gates removed and 2
inverters added, so that a core reset keeps ``valid_early``. eco2 is the
revision to take. Its outline, pins, pin order, placement of every other
cell and clock trees are eco1's and release 1.1's, and its lane has release
1.1's LEF. Software tells release 1.1 from the others by ``ID``
(0x54534301 and 0x54534302); eco1 and eco2 read the same ``ID``.
Everything in this manual holds for all three unless a revision is named.

Views
-----

``make views`` writes the views of both levels from the routed databases
(runs section Hand-off views). The top's are in ``build/views/sagunto_tsc/``:

==================================  ==============================================
file                                contents
==================================  ==============================================
``sagunto_tsc.gds``                 layout, the lanes' layouts merged in
``sagunto_tsc.lef``                 abstract: outline, pins, obstructions
``sagunto_tsc.v``                   netlist, without fill and tap cells
``sagunto_tsc_CORNER.lib``          timing view in ``func``, for slow, typical
                                    and fast
``sagunto_tsc_shift_CORNER.lib``    timing view in ``shift``
``sagunto_tsc_CORNER.spef``         extracted parasitics
``sagunto_tsc_MODE_CORNER.sdc``     the constraints of ``func`` and ``shift`` as
                                    read on the routed top at that corner
==================================  ==============================================

The lane's views in ``build/views/tsc_lane/`` give each of its three core
clock pins a clock of its own, so a lane placed elsewhere is timed at each
pin's own arrival. The top was built and signed off with the lane's
abstract views, which relate every arc to the ``core_clk`` pin and are 27 to
61 ps more pessimistic on the late arcs of ``rx_clk`` and ``shadow_clk``
registers (run record Hand-off views, section Lane views). The ECO'd top's
views are in ``build/views/sagunto_tsc_eco1/``, written and checked in the
same way as release 1.1's, and eco2's views of both levels in
``build/views/tsc_lane_eco2/`` and ``build/views/sagunto_tsc_eco2/``
(``make views-eco2``).

The timing views were written with the clock trees built and without the
inputs' driving cell. Their arcs carry no derate, although the constraints
that they were written from set one, so the chip applies the
specification's derates to them (5% early and late), as the comparison with
sign-off does. The views cannot credit a common clock path between a port's
reference and the registers behind it, which leaves the AXI inputs up to
65.5 ps more pessimistic than the routed top at the slow corner in the views
check. They have no arc to ``cfg_clk_out`` (section Configuration clock and
AXI). The top's views and SPEF files carry sign-off's extraction. The
``tx_clk`` pin holds 31.3 fF of wire that the view lumps at the pin, so a
driver at that pin sees one load, and the pass-through ports read up to
16.8 ps apart from the routed top in ``func`` at the slow corner (run record
Hand-off views).

Pins
----

Every signal pin lies on the die's edge. The top's pins are on M4 on the
west and east edges and on M5 on the north and south edges, placed by
``flow/scripts/top_pins.tcl``. The lane's are all on M5.

=====  =====  ====  ======================================================
level  edge   pins  ports, from west to east or from south to north
=====  =====  ====  ======================================================
top    south  118   under lane k the words, valids and clocks of channels
                    k and k + 4 (x 51.6 to 427.5 um); in the centre channel
                    at x 222.4 to 222.6 um ``core_rst_n``, ``adc_rst_n``,
                    ``test_mode``, ``scan_clk``, ``core_clk``, ``scan_en``
top    north  98    ``dout_data`` samples k and k + 4 above lane k (x 101.2
                    to 336.7 um); ``dout_valid`` and ``tdd_rx_en`` at the
                    centre (x 220.4 um)
top    east   372   ``cfg_clk_out`` and ``s_axi_aresetn`` (y 84.0 um), the
                    write channels (y 109.6 to 112.5 um), the read channels
                    (y 121.2 to 123.7 um), ``dac_out`` (y 142.5 to
                    154.8 um)
top    west   298   ``tx_clk`` and ``tx_rst_n`` (y 85.6 um), ``scan_in``
                    and ``scan_out`` (y 101.4 to 103.3 um), ``dac_in``
                    (y 140.1 to 152.4 um)
lane   south  29    channel 0 (x 50.0 to 50.6 um), ``adc_rst_n``, channel 1
                    (x 93.9 to 94.5 um)
lane   north  358   exchange buses, the three core clock pins at x 52.5 um,
                    outputs, status, control, scan and coefficients
=====  =====  ====  ======================================================

The DAC bus enters and leaves at the height of the north band, so a chip
bus that passes the macro meets it there. The converter abuts the south
edge, since its words are timed from the clock pins of the same edge
(section Converter).

Supply and bumps
----------------

The macro has one supply, ``VDD`` at 0.63 V (slow corner) and ``VSS``. Its
supply pins are the straps on M9. Each rail has a pair of 2 um straps, 6 um
apart, every 50 um on M8 and M9, which alternate between the rails. The
chip's bumps land on them on a 50 um pitch for each rail:

.. code-block:: text

   VDD bumps      x = 18.96 + 50 i, y = 18.10 + 50 j   (um from the macro's origin)
   VSS bumps      x = 43.96 + 50 i, y = 43.10 + 50 j

Each bump is modelled as a 16 um pad that feeds both straps of its pair, at
nine points along each (``[power]`` of the top's sign-off configuration,
written by ``make bump-sources``). Below M8 the grid has straps on M7, M6
and M5 every 5.4 um and rails on M1 and M2. The lanes' M5 straps are their
supply pins and join the top's M6 straps.

The static drop limit of 2% of the supply for each rail is divided between
the levels, because a lane cell is fed through both grids:

=====  =====  =============  ================================================
level  share  at 0.63 V      figure
=====  =====  =============  ================================================
lane   0.3%   1.9 mV         0.127% (VDD) and 0.122% (VSS), the lane's
                             sign-off in the release
top    1.7%   10.7 mV        1.103% (VDD) and 1.081% (VSS), the top's
                             sign-off in the release, an estimate (section
                             Estimates)
=====  =====  =============  ================================================

The limit holds from the bump to the cell, so the package and the bumps
themselves are the chip's. The ten SRAMs draw an estimated 32.5 mW (five
``fakeram_256x64`` at 4.0 mW and five ``fakeram7_256x32`` at 2.5 mW), and
each capture pair stands on a VDD bump column. Sign-off's power figures are
97.5 mW for the top, which counts each lane at 11.56 mW, and 11.56 mW for the
lane (``runs/signoff.csv``, the sign-off runs of the release).

Converter
---------

The eight sub-ADCs abut the south edge. Each sends its words on its own
clock, all eight from one sampling source, so they share a frequency and
have fixed, unknown phases. A word and its valid are timed at the pins from
the channel's own ``adcN_clk`` pin: they may change from the edge on and
must be settled 350 ps after it.

After ``adc_rst_n`` rises, the converter raises ``adcN_valid`` in all eight
channels on the same frame and holds it high until the next adc reset. The
first edge of each ``adcN_clk`` at which its valid is high must come at least
8 ns after ``adc_rst_n`` rises at the pin, counted in time and not in edges
(the Sagunto-TSC interface, section Converter contract). A channel whose
valid is high in its first cycle out of reset never starts and sets its
``valid_early`` status bit, and the read side then waits for the next adc
reset.

Resets
------

Every reset is active low and asynchronous at its pin, and each is
synchronized inside the macro in every domain that it reaches. They need no
order: the four-state reset check passes with the resets released apart, in
reverse order and together (runs section Reset check and coverage).

=================  ============  ================  ==========================
reset              clocks that   least length      note
                   must run
=================  ============  ================  ==========================
``core_rst_n``     ``core_clk``  2 core cycles     stops ``cfg_clk_out`` low
                                                   while it lasts
``adc_rst_n``      ``core_clk``  2 cycles of       valids low until 8 ns
                   and every     ``core_clk`` and  after the release
                   ``adcN_clk``  of each
                                 ``adcN_clk``
``s_axi_aresetn``  ``core_clk``  4 core cycles     may be released with
                                                   ``core_rst_n``
``tx_rst_n``       ``tx_clk``    2 ``tx_clk``      ``dac_out`` zero until
                                 cycles            two edges after release
=================  ============  ================  ==========================

At these lengths every synchronizer that a reset reaches samples it low,
whatever the phase of its clock. ``adc_rst_n`` has nine synchronizers, one
on each ``adcN_clk`` and one on ``core_clk``, and a pulse that only some of
them see can stop the read side until the next adc reset. A configuration
reset that comes with a core reset is held inside the macro until four
``cfg_clk`` edges after the divider starts, so both may be released together
at power-up.

The raw resets are bounded, not timed, in ``func``: each may change up to
0.5 ns after the edge at its clock pin, and the path from the pin to each
first synchronizer stage is bounded to 1.0 ns without clock latency, with no
hold check. The release's sign-off meets the bound with 199.0 ps to spare
at the slow corner. In ``shift`` they are timed against ``scan_clk`` like
every other input, and hold there is met with 39.9 ps at the fast corner.

Clocks
------

===============  ========  ====================================================
clock            period    source and use
===============  ========  ====================================================
``core_clk``     1.000 ns  south edge, centre channel; the core and the lanes
``adcN_clk``     1.000 ns  the sub-ADCs, asynchronous to ``core_clk``
``tx_clk``       1.000 ns  west edge, asynchronous to every other clock; the
                           pass-through only
``scan_clk``     10.0 ns   south edge; every clock root in ``shift``
``cfg_clk_out``  2.000 ns  output, ``core_clk`` divided by two
===============  ========  ====================================================

Every time in the constraints counts from the edge at the macro's clock pin.
The port budgets of ``tdd_rx_en``, the corrected output, the scan ports and
the pass-through count from the clock's mean arrival at the macro's
registers, which the constraints take from the register nearest that mean
(``-reference_pin``). A chip register that talks to the macro must
therefore be clocked at about that arrival:

=============  ==============  ==============  ==============
clock          slow            typical         fast
=============  ==============  ==============  ==============
``core_clk``   453.3-529.4 ps  316.6-369.1 ps  239.5-278.0 ps
``tx_clk``     297.1-342.0 ps  215.6-247.7 ps  170.0-194.6 ps
``scan_clk``   434.9-501.1 ps  302.8-353.3 ps  228.1-261.1 ps
=============  ==============  ==============  ==============

The figures are the early and late arrival at the reference register of the
delivered constraints, in ``func`` and for ``scan_clk`` in ``shift``, as
``make views`` read them on the release layouts with sign-off's parasitics.

Arrival windows at the clock pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The macro's own clock pins take the edge as the origin and ask no window of
the chip. Inside it, each lane clock pin has a window of its arrival in the
routed top, by mode and corner, which the top's trunk must hold. The
windows stand in ``constraints/tsc_lane.arrival.tcl`` and in the Sagunto-TSC
specification, section Lane clock pins, and ``make trunk-report`` checks
the routed top against them at both corners and in both modes. The lane
itself is closed with its five clock pins at one arrival, because closing
it against the windows failed (run record Lane clock-pin arrival). The
top's routed pins are trimmed into the windows by a stage of the top's
flow, which keeps each lane's ``shadow_clk`` from moving earlier against
its ``core_clk``, since the lane's shadow-to-active transfers hold by a few
ps only. The flat timing of both levels is the check that covers the lanes
inside the top.

In test mode every lane pin carries ``scan_clk`` from the core root, the
converter pins through their muxes from a branch that follows the lane's
own core branch, so a lane's converter registers take the scan clock with
its core registers.

Configuration clock and AXI
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``cfg_clk_out`` is ``cfg_clk``, the core clock divided by two at the root,
and the AXI master must run on it. The AXI budgets count from its edge at
the pin: an input may change up to 1.0 ns after that edge and must hold
until the edge itself, and an output is valid 1.0 ns before the next edge
and holds through the edge. A core reset stops ``cfg_clk_out`` low, and in
``shift`` it carries ``scan_clk``.

In eco2 the five valid and ready outputs also have a path from
``cfg_rst_n``, a core clock register, through their gates, so that they are
low at the first ``cfg_clk_out`` edge after a core reset. The top's
constraints time that path over a whole ``cfg_clk`` period with no hold
check (``constraints/sagunto_tsc_eco2.sdc`` gives the reason). In the
timing views it is part of the arcs from ``core_clk`` to those outputs,
which the chip times as the other AXI outputs.

The timing views have no arc from ``core_clk`` to ``cfg_clk_out``. Its
latency, from the edge at ``core_clk`` to the edge at ``cfg_clk_out``, early
to late, is:

========  ==============  ==============  ==============
mode      slow            typical         fast
========  ==============  ==============  ==============
``func``  483.2-563.9 ps  337.8-392.3 ps  255.3-295.7 ps
========  ==============  ==============  ==============

Data path
---------

Receive enable
^^^^^^^^^^^^^^

``tdd_rx_en`` is sampled on ``core_clk`` by a register beside its pin at the
north edge and may arrive up to 550 ps after the edge, counted from the
mean arrival above, with no hold time beyond it. Frames read while the
retimed enable is low are invalid, and the stages stop 16 cycles after it
falls (the Sagunto-TSC interface, section Receive slots).

Output alignment
^^^^^^^^^^^^^^^^

``dout_data`` and ``dout_valid`` leave a register on ``core_clk`` and are
valid 450 ps before the next edge. The stream has no back-pressure, and
``dout_data`` is zero while ``dout_valid`` is low. A sample leaves 20 core
cycles after the sub-ADC capture register of the earliest channel took it
(bench run ``+test=workload`` of sign-off). The downconverter's alignment
buffer is sized to 26 cycles, so 6 cycles are left. The latency is the same
after every kind of restart, within one cycle of converter phase.

Pass-through
^^^^^^^^^^^^

``dac_out`` repeats ``dac_in`` two ``tx_clk`` cycles later, through two
register stages in the north band. Both ports have 400 ps against the mean
arrival of ``tx_clk``, in and out. ``dac_out`` is zero from at most four
``tx_clk`` edges after ``tx_rst_n`` falls until at least two edges after it
rises, and follows ``dac_in`` again from at most eight edges after the
release.

Scan
----

The macro has 20 scan chains, each between a pair of ports: ``scan_in[4k+3:4k]``
and ``scan_out[4k+3:4k]`` for lane k and ``scan_in[19:16]`` and
``scan_out[19:16]`` for the top. ``test_mode`` at 1 selects ``scan_clk`` at
every clock root, ``cfg_clk`` included, and ``scan_en`` at 1 shifts the
chains and opens every clock gate. Both are 0 in functional operation.

``scan_clk`` shifts at 100 MHz. In ``shift`` every port has 4.0 ns against
the scan clock's mean arrival, in and out. A lock-up latch stands at
every change of clock region in a chain, so that the trunk's difference in
arrival cannot race a shift:

=====  =====  ======  =======
level  chain  flops   latches
=====  =====  ======  =======
lane   0      964     0
lane   1      964     0
lane   2      997     1
lane   3      930     3
top    16     662     0
top    17     553     0
top    18     630     2
top    19     613     3
=====  =====  ======  =======

In eco1 chain 17 holds 554 flops and chain 19 holds 614, since each takes
one of the ECO's two registers (Sagunto-TSC specification, section
Revisions and ECOs).

The figures are those of the Layout flow, section Scan chains. ASAP7's scan
flop has only an inverted output, so a bit's polarity at ``scan_out``
depends on the flops it passed. ``make scan-shift-lane`` and ``make
scan-shift-top`` trace each chain and shift a pattern through it.

Estimates
---------

The SRAMs have typical views only. Sign-off derates their delays by 10% at
every corner, and these figures rest on them:

* every timing figure of a path through an SRAM, in both modes,
* the SRAMs' power (32.5 mW) and so the top's power and its static drop,
* the arrival at the capture region's SRAM clock pins, which load its tree.

1.1 GHz grade
-------------

The 1.1 GHz grade serves an 8.8 GS/s converter. It has eco2's function,
``ID`` 0x54534302 included, and release 1.1's outline, pins, pin order,
bumps, power grid and floorplan at both levels, so it takes release 1.4's
place in the chip's floorplan with no change there. Sign-off checks
the pins, pin order and outline of both levels against release 1.1's
routed DEF (``frozen``). Everything in this manual holds for the grade
except what this section names.

===============  ========  ====================================================
clock            period    source and use
===============  ========  ====================================================
``core_clk``     0.909 ns  as in release 1.4
``adcN_clk``     0.909 ns  as in release 1.4
``tx_clk``       0.909 ns  as in release 1.4
``scan_clk``     10.0 ns   as in release 1.4
``cfg_clk_out``  1.818 ns  output, ``core_clk`` divided by two
===============  ========  ====================================================

The port budgets are the same figures in ns as in release 1.4, so at the
chip they leave 91 ps less of each cycle: 529 ps from an adc word's pin to
its capture register, 429 ps from a register to ``dout_*``, 329 ps from
``tdd_rx_en``, 788 ps each way on the AXI port and 479 ps each way on the
pass-through. A crossing or raw input is bounded to 0.909 ns. In ``func``
the setup of ``scan_in`` is not timed, at either level: ``scan_en`` is held
at 0 there, so no value at ``scan_in`` reaches a register, and the chip must
hold it so. Their hold is timed.

The grade's views are written by ``make views-1100`` into
``build/views/tsc_lane_1100/`` and ``build/views/sagunto_tsc_1100/``, named
as release 1.4's. The chip must take the grade's views, not release 1.4's:
the lane's flops are lvt cells, so its timing differs, and the top's
netlist and trees are its own.

What differs inside the macro:

* The lane keeps release 1.1's netlist with its flops on lvt cells of the
  same footprints and more slvt cells (21.4% of the lane's cells, 17.8% of
  the whole design), and its port budgets to the top and the peer lanes are
  605 ps each way (635 ps in release 1.4), from the measured 331 ps of
  exchange wire outside the lanes.
* The top is synthesized and laid out again from eco1's RTL at 909 ps, and
  eco2's change is then made on both routed levels by eco2's scripts. Its
  pass-through outputs carry shift hold buffers, and its clock trunk's aim
  is taken from the lane clock pin windows.
* The lane clock pin windows are release 1.1's moved by the grade lane's
  latencies (at most 4 ps). On the grade's top 12 of the 80 pin windows
  (each pin in each mode at each corner) are missed, 10 late and 2 early,
  by up to 9.2 ps; the trunk's own targets are met (run record 1.1 GHz grade
  closure, section Lane clock windows).

The grade is not wholly signed off (README, section 1.1 GHz grade; release
1.4's note). Flat timing of both levels misses ``tdd_rx_en``'s budget by
8.7 ps at the slow corner, so until that is closed the chip must give
``tdd_rx_en`` 8.7 ps more than its 550 ps input delay allows, that is valid
by 541.3 ps after the edge.

Sign-off reads 108.2 mW for the grade's top with each lane at 13.2 mW,
against 97.5 and 11.6 mW in release 1.4, with the SRAMs at 4.4 and 2.75 mW
each. The static drop is 1.157% (VDD) and 1.189% (VSS) at the top, an
estimate as in release 1.4, and 0.139% and 0.113% in the lane, inside the
levels' shares of 1.7% and 0.3%. The bench's workload runs ``tx_clk`` at
1.0 ns, so the pass-through's share of that power is counted at 1.0 GHz.
