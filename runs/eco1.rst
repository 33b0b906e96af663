eco1: swap held to the gap
==========================

eco1 changes the top of release 1.1 as an ECO on its routed database
(Sagunto-TSC specification, section Revisions and ECOs). It adds the
``SWAP_CONTROL`` field, whose swap acts only while the root gate is closed,
and the fix of review row E6, which keeps a command that a core reset held
(Sagunto-TSC design review, section eco1 review). The lane does not change.
This record covers the ECO script, the frozen figures and what failed on
the way. The sign-off of the result stands in the release note of release
1.2.

Change
------

The RTL and test change is ``eco/eco1/eco1.patch``, applied by ``make
eco1-src`` to a copy of the tree in ``build/eco1/src``:

=========================  ===================================================
module                     change
=========================  ===================================================
``axi_regs``               ``SWAP_CONTROL`` at 0x2C (bit 0 ``swap_in_gap``),
                           listed, so 0x2C answers OKAY; ``ID`` 0x54534302
``coef_table``             ``swap_gap_bound``, the field taken with each
                           ``SWAP`` command and cleared only by a core reset;
                           a bound swap waits for ``root_closed``; the seen
                           copies of ``LOAD`` and ``SWAP`` hold while the
                           core alone is in reset
``clock_reset``            ``root_closed``: the root gate's enable register
                           and its demand both low
``capture_buffer``,        the seen copies of ``CAP_START`` and
``skew_estimator``         ``EST_START`` hold while the core alone is in
                           reset
``sagunto_tsc``            the three new connections
=========================  ===================================================

The patched RTL is synthesized again (``make eco1-synth``) as the reference
for sign-off's ``equiv``; its ``rtl`` check reads the patched RTL itself.

ECO script
----------

``eco/eco1/eco1.tcl`` runs on ``5_route.odb`` of the top, the database
after the threshold swap and the clock trim, in a layout variant of its
own (``build/flow/sagunto_tsc/results/asap7/sagunto_tsc/eco1``). The
flow's fill, final report and GDS merge follow (``make eco1-layout``).

The script does not compute the patch. Each edit is written against the
start database, found by register and pin names, which the netlist keeps:

* The changed registers keep their cells. Their ``D`` pins move to a new
  gate that takes the old ``D`` net as one input: ``s_axi_rdata[0]``,
  ``s_axi_rdata[1]``, ``s_axi_rresp[1]``, ``s_axi_bresp[1]``,
  ``coef_swap``, ``swap_pending`` and the four seen copies.
* The new logic decodes the address and state registers again instead of
  reusing the synthesized decode, whose nets have no stable names. The
  equivalence check proves the result.
* Every register pin that the edit reads is taken through a tap buffer
  placed beside the register, so the register's own net gains one short
  load.
* The two new registers are scan flops (``SDFHx1``) on existing leaf nets of
  ``cfg_clk`` and of the core clock. Each enters a top chain just ahead of a
  flop on the same leaf: ``swap_in_gap`` before ``write_strobe[0]`` on
  chain 19 (613 to 614 flops) and ``swap_gap_bound`` before ``swap_seen``
  on chain 17 (553 to 554).

=============================  =====  =============================================
cells                          count  kind
=============================  =====  =============================================
logic                          49     AND, NAND, NOR, OR, AO21, AO22, AOI22,
                                      XOR2 and inverters, x1 and x2 RVT
scan flops                     2      ``SDFHx1_ASAP7_75t_R``
tap buffers                    26     ``BUFx2_ASAP7_75t_R``
total                          77
=============================  =====  =============================================

Each new cell is placed at the mean of the cells that it joins and
legalized with every other cell locked (at most 8.0 um from that point).
Fill is taken out before and put back after. The nets whose pins changed,
45 existing and 77 new, lose their wires and are routed again between an
incremental global route's start and end, with the flow's layer settings
(signals M2 to M7, clocks from M4) and 64 iterations of detailed routing,
which ended with no violation. No repeater, tie cell or hold buffer was
needed: the layout tool's timing of the edited paths, on its own
extraction, left at least 23.9 ps of hold and 492 ps of setup at the
registers that it changed or added.

Wires
-----

``make eco1-wires`` lists the layers of every net that the script routed
again, from the routed DEF, and fails on a wire segment below M2 or above
M7 (vias down to a pin aside). It was seen to fail on a copy with one ECO
wire moved onto M1. The routed eco1 top has no such segment. The two clock
leaves that gained a register are routed as the flow routes its own
leaves, mostly on M2 and M3 near their registers:

===================================  ==========================  ==========================
leaf (the new register)              release 1.1, by layer       eco1, by layer
===================================  ==========================  ==========================
core, ``swap_gap_bound``             M2 18, M3 26, M4 17         M2 27, M3 29, M4 9, M5 1
cfg, ``swap_in_gap``                 M2 32, M3 25, M4 2          M2 35, M3 24, M4 1
===================================  ==========================  ==========================

The core leaf is ``clknet_leaf_19__1576_`` and the cfg leaf
``clknet_leaf_8_net472``; the figures count wire segments.

Over all 122 nets the wire segments lie on M2 (643), M3 (648), M4 (224),
M5 (110), M6 (53) and M7 (14). ``runs/eco1_wires.txt``, written by ``make
eco1-wires``, lists the layers of each net.

Goals
-----

Each bound of eco1's configuration comes from the script's own list of
edits and an allowance stated for what the script does not list:

=================  =====  ===============================================  ======
figure             bound  derivation                                       eco1
=================  =====  ===============================================  ======
``cells_added``    77     49 gates, 2 scan flops and 26 tap buffers; no    77
                          repeater, tie cell or hold buffer is inserted,
                          so their allowance is 0
``cells_removed``  0      the change leaves no cell without a function     0
``cells_resized``  0      the script resizes nothing                       0
``cells_moved``    0      every start cell is locked while the new ones    0
                          are legalized
``nets_rerouted``  183    the 122 nets whose pins change, and one          160
                          neighbour for every two of them whose wires the
                          router may move to make way
=================  =====  ===============================================  ======

The eco1 column is that of the sign-off run of release 1.2 (``make
signoff`` of commit 41e0540). The router moved the wires of 38 nets that
the script did not name.

Frozen figures
--------------

eco1's ``[frozen]`` table starts from release 1.1's routed top as the same
``make signoff`` rebuilt it (``6_final.def`` of the layout variant
``base``, the same DEF as that of release 1.1). Sign-off's ``frozen``
check in that run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   ports: 0 changes          pins: 0 changes        pin_order: 0 changes
   outline: 0 changes        placement: 0 changes   clock_tree: 0 changes
   listed: 0 frozen.except names that match no change
   note: clock_tree: frozen.except allows 2 changes

The two allowed changes are the ECO's registers, new sinks of existing leaf
nets, which ``[frozen] except`` names with that reason. The same run
proved the routed netlist equal to the resynthesized patched RTL and to the
patched RTL:

.. code-block:: text

   equiv  registers: 2466 of 2466 registers' next states proved equal to the synthesised netlist
   rtl    registers: 2306 of 2466 registers' next states proved equal to the RTL
   rtl    random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 160 registers that ``rtl`` leaves to its random runs are estimator
products, as in release 1.1's run.

What failed on the way
----------------------

* The first script fed its gates straight from the register outputs. In
  the layout tool's report after the final stage, ``scan_out[19]`` missed
  setup in ``func`` by 55.7 ps: ``address[4]`` ends a chain, and the decode
  gate's input and wire doubled the load of its output. The tap buffers
  took the register outputs back to their release 1.1 loads.
* A second attempt took the configuration reset from the nearest buffer of
  its tree. The extra load and wire cut the slack of the reset's path into
  ``address[8]`` from 40.1 to 8.9 ps in the same report. The reset is now
  tapped at its register as well.
* A cell and a net of the same name stopped sign-off's netlist reader. New
  nets are named after the cell that drives them, with ``net`` added.
* The review of the change found a command lost when a core reset holds its
  write (row E6). Its fix entered the patch after the first layouts, and
  the script gained ten cells for it.

Pictures
--------

.. figure:: sagunto_tsc_eco1.png
   :width: 100%

   The ECO'd top, drawn by ``make eco1-picture``: the ECO's cells in red and
   its two registers in yellow, with the lanes and SRAMs in blue.

.. figure:: sagunto_tsc_eco1_cells.png
   :width: 100%

   The ECO's cells, close up: they stand between the AXI register file and
   the coefficient table, and out to the address registers at the east
   edge and the root gate's enable at the gate hub.
