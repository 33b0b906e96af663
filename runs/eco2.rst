eco2: AXI outputs in a configuration reset, valid_early in a core reset
=======================================================================

eco2 mends two faults that every revision up to release 1.3 has, as ECOs
on the routed lane and on eco1's routed top (Sagunto-TSC specification,
section Revisions and ECOs). This record covers the faults, the tests that
show them, the ECO scripts and what failed on the way. The sign-off of the
result stands in the release note of release 1.4.

Faults
------

The AXI port offered a response at the first ``cfg_clk_out`` edge of a
configuration reset that a core reset held. ``axi_regs`` clears its
output registers on ``cfg_clk`` from ``cfg_rst_n``, and a core reset stops
``cfg_clk``, so the registers keep what they held before the core reset
(or from power-on) until the first edge after it, which is the first edge
at which the master samples them again. A write response held by the
master (``BREADY`` low) across a core reset with a configuration reset
inside it was offered at that edge for a write that the reset had dropped,
and at power-up with the resets released together the five valid and ready
outputs carried their power-up state at the first edge.

A ``STATUS`` read that a core reset held read ``valid_early`` as 0. The
lane's synchronizer that brings the writer's early flag into the core clock
(``u_early_sync`` in ``cdc_fifo``) took the lane's core reset, so the lane's
``valid_early`` was 0 through a core reset and for two core cycles after
it. ``cfg_clk`` returns one core cycle before the units leave reset, so a
read held by the reset took ``STATUS`` in that time.

Change
------

The RTL and test change is ``eco/eco2/eco2.patch``, applied by ``make
eco2-src`` after eco1's patch to a copy of the tree in ``build/eco2/src``:

=========================  ===================================================
file                       change
=========================  ===================================================
``sagunto_tsc``            ``s_axi_awready``, ``s_axi_wready``,
                           ``s_axi_bvalid``, ``s_axi_arready`` and
                           ``s_axi_rvalid`` are their registers ANDed with
                           ``cfg_rst_n``, a core clock register that runs
                           through a core reset
``cdc_fifo``               ``u_early_sync`` takes no reset; the adc reset
                           clears the flag at its source
``tsc_tb``                 the held responses and power-up in ``+test=pulses``,
                           the held ``STATUS`` reads in ``+test=fifo_bad``,
                           and checks at the pins of the gate's timing
                           exception in every run
``reset_tb``               the three facts behind the exception, checked
                           inside the design
=========================  ===================================================

The register names of the top do not change. In the lane the four flops of
the two synchronizers take the names that synthesis gives them without the
reset (``stage1$_DFF_P_`` for ``stage1$_SDFF_PP0_``). The patched RTL is
synthesized again for each level (``make eco2-synth``), with the change's
constraints after the level's own, as the reference for sign-off's
``equiv``.

``cfg_rst_n`` rises only at a core edge at which ``cfg_clk`` rises, with the
registers behind the gates already cleared, and falls only two or more core
cycles after ``s_axi_aresetn`` falls, while the master is in reset. So the
gate's paths to the five ports are timed over a whole ``cfg_clk`` period,
with no hold check (``constraints/sagunto_tsc_eco2.sdc``); without that,
the timer launches them at every core edge against the AXI output budget.
The testbench checks at the pins that the five outputs change between
``cfg_clk_out`` edges only by falling, and only while ``s_axi_aresetn`` is
low. The four-state reset check's bench checks the three facts inside the
design.

Tests
-----

Each test was run on the patched bench with the RTL before the mend (eco1's
copy) and after it, in the four-state simulator:

=======================  ===============================================  ==========
run                      before the mend                                  after
=======================  ===============================================  ==========
``+test=pulses``         fails: ``awready wready bvalid arready rvalid     passes
                         xxxxx at cfg_clk_out edge 1 of the
                         configuration hold`` (power-up), then ``00100``
                         and ``00001`` at edge 1 after the held write
                         and read
``+test=fifo_bad``       fails: ``STATUS read met by a core reset at 2,   passes
                         channel 5 early: 0004 reads 00000000, expected
                         00200000`` (also at offsets 3, 4 and 5)
other ten runs           fail at power-up (hold edge 1 unknown)           pass
=======================  ===============================================  ==========

In the two-state simulator that sign-off runs the bench in, the held
responses and the ``STATUS`` sweep fail before the mend whatever the start
state; the power-up case fails in 5 of 10 random starts and passes from the
all-zero start. After the mend all twelve runs pass from the zero start,
from three random starts and from all ones.

The reset bench's checks were seen to fail on copies of the RTL with one
fault each: ``cfg_rst_n`` set without the ``cfg_clk`` edge condition, one
output register not cleared by the reset, the ``s_axi_aresetn``
synchronizer bypassed or cut to one flop, and ``cfg_rst_n`` never set. A
copy in which the core reset also clears ``cfg_rst_n`` fails only in the
order ``apart``, since no order gives a second configuration reset after
``cfg_rst_n`` has risen. The pin checks of the main bench cannot see a gate
change that moves no output; a copy that opens the gate at a wrong edge
with its registers clear passes them.

Lane ECO script
---------------

``eco/eco2/eco2_lane.tcl`` runs on ``5_route.odb`` of the lane, the database
after the threshold swap, in a layout variant of its own
(``build/flow/tsc_lane/results/asap7/tsc_lane/eco2``), then the flow's fill,
final report and GDS (``make eco2-layout-lane``) and the lane's abstract and
timing views (``make eco2-abstract-lane``). It finds each channel's two
flops, the early flag's source register and the core reset register by
name, and every gate between them by connectivity and Liberty function, so
that the same script serves the 1.1 GHz grade's lane. In each channel:

* stage 1's reset gate (``AND2``) is removed, and the hold buffers ahead of
  stage 1 now read the early flag directly;
* stage 2's gate (``NOR2`` of stage 1's ``QN`` and the inverted reset) is
  replaced by an ``INVx1`` on its sites, since the scan flop has ``QN``
  only;
* both flops are renamed to the reference's names, keeping their places,
  scan connections and clock leaves.

===================================  ==================  =========================
edit (each of two channels)          cells               nets routed again
===================================  ==================  =========================
stage 1's reset gate removed         ``AND2x2``          the flag, stage 1's ``D``
                                                         and the reset
stage 2's gate replaced              ``NOR2x1`` out,     stage 1's ``QN``, stage
                                     ``INVx1`` in        2's ``D``
two flops renamed                    none                none
===================================  ==================  =========================

The script ended with 4 gates removed, 2 inverters added, 4 flops renamed
and 10 nets routed again, with no route violation. The layout tool's
timing on its extraction kept the lane's worst slack (38.6 ps setup,
16.1 ps hold, as before the change); stage 2's hold is +36.8 and +32.3 ps,
and stage 1's input is the adc-to-core crossing, whose hold is not timed.
The hold buffers ahead of stage 1 stay: they were placed for the reset's
path, and now only the crossing passes through them. On the 1.1 GHz grade's
lane the same script made the same edits on other cells (``NOR2xp67``, lvt
flops), and the grade's lane kept its worst slack.

Top ECO script
--------------

``eco/eco2/eco2_top.tcl`` runs on eco1's routed top (``5_route.odb`` of the
variant ``eco1``), with the ECO'd lane's abstract and GDS, then fill, final
report and GDS (``make eco2-layout``). It reads the change's constraints
after the start's and writes both for the final stages. For each of the
five ports it follows the chain from the port buffer back to the register
through buffers and an odd number of inverters, and stops on anything else.
It puts an ``AND2x2`` ahead of each port buffer, one ``INVx2`` beside them
for ``cfg_rst_n`` and a ``BUFx4`` tap beside the ``cfg_rst_n`` register,
whose wire to the port runs about 170 um:

=================  ========================  ============================================
cell               master                    place
=================  ========================  ============================================
``eco2_tap``       ``BUFx4_ASAP7_75t_R``     beside ``cfg_rst_n``'s register (x 269 um)
``eco2_cfg_run``   ``INVx2_ASAP7_75t_R``     beside the port buffers, east edge
``eco2_awready``,  ``AND2x2_ASAP7_75t_R``    ahead of each port buffer, east edge
``eco2_wready``,
``eco2_bvalid``,
``eco2_arready``,
``eco2_rvalid``
=================  ========================  ============================================

The script added 7 cells and 7 nets and routed 13 nets again, with no
route violation; legalization moved no new cell more than 0.81 um. Its
record gives each output's slack on the layout tool's extraction (ps):

==================  =============  =============  ==========  ==========
path                setup, slow    setup, fast    hold, slow  hold, fast
==================  =============  =============  ==========  ==========
register, before    535.3 to       764.2 to       189.3 to    84.9 to
                    736.8          859.8          330.1       154.9
register, after     509.5 to       749.5 to       214.9 to    97.5 to
                    707.7          845.2          356.8       166.7
``cfg_rst_n``       642.0 to       807.2 to       not timed   not timed
                    642.5          809.1
==================  =============  =============  ==========  ==========

The gate costs each output 25 to 30 ps of setup at the slow corner and adds
hold. The top's worst slack did not move (20.1 ps setup, 13.8 ps hold in
the layout tool's timing). On the 1.1 GHz grade's top the script found
other chains (four to eight buffers, the port buffer included) and made the
same seven cells; its worst new path keeps 388.2 ps of setup at 909 ps, and
the grade's worst setup in the layout tool went from 10.0 to 9.7 ps.

What failed on the way
----------------------

* The first constraint bounded the gate's paths with ``set_max_delay`` of
  two core periods, since the bound counts the 1.0 ns output budget too.
  Sign-off's ``sdc`` check refused a bound over the specification's
  longest, 1.0 ns. The paths are now a setup multicycle of two core cycles
  from the register, which times them as a path from a ``cfg_clk``
  register is timed.
* The first reference syntheses read the top's constraints without the
  change's. Synthesis then saw the gate's paths with no time against the
  AXI budget and relaxed the whole core clock to 2 ns (11,277 cells for the
  release top, 11,689 for the grade's, against 10,934 and 11,287 before the
  change). The references now read the change's constraints after the
  top's, and synthesis names the ``cfg_rst_n`` register through its kept
  hierarchy, so the constraint finds it under either name.
* The 1.1 GHz grade's lane first took the lane ECO inside its own layout
  variant. Its timing views then moved in the fourth decimal of a few table
  indices, synthesis of the grade's top gave another netlist, and the
  rebuilt top stopped at the clock trim stage with two lanes' shadow lead
  out of its range (-3.4 and -3.8 ps). The grade's lane now takes the ECO in
  a variant of its own (``g1100_eco2``), and the top is built with the views
  from before it, which gives the same netlist and layout as release 1.3 up
  to the ECO.
* The ECO scripts first read the timing of the edited paths after
  ``extract_parasitics`` alone, which the layout tool's timer does not
  take: the slack had no wire in it. Both scripts now write the extracted
  parasitics and read them back. eco1's script, which runs unchanged,
  reads its slack without wires in the same way.
* The main bench cannot read signals inside the design under sign-off's
  rules, and sign-off allows twelve bench runs, all taken. The tests went
  into two existing runs, and the facts behind the exception inside the
  design went into the reset check's bench.
