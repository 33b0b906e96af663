Core clock skew
===============

``core_clk`` reaches the top's registers through the root, the hub and one
gate or the ungated buffer for each region, and the lanes' registers
through the same hub and the lanes' own trees behind their ``core_clk``,
``rx_clk`` and ``shadow_clk`` pins. The specification's limits are 600 ps
insertion to any core flop, 100 ps skew across both levels and 80 ps
within a lane, at every corner. Two reports measure it: the flat clock
report (``make clock-report``), which times the routed top with its four
routed lanes, and the trunk report (``make trunk-report``), which times the
top alone and adds the latency inside a lane from the lane's view.

Miss
----

On the layouts of commit 2b8eb86 the flat clock report gave 437.4 ps skew
at the slow corner and 239.1 ps at the fast one, where the trunk report
gave 55.3 and 32.5 ps::

    FAIL: core_clk flat skew 437.4 ps above 100 ps

The same report on the sign-off outputs of commit 8fd6799 (run ``base``)
gave::

    core_clk flat             15302 pins  insertion  553.8 ps  skew  459.5 ps  miss
    FAIL: core_clk flat skew 459.5 ps above 100 ps

and 247.2 ps at the fast corner, while the trunk report on the same layout
gave 47.7 and 31.4 ps.

Diagnosis
---------

The flat report took the late arrival at the clock pin of every
edge-triggered register on ``core_clk``. The earliest of them is the
divider register, ``u_clock_reset.cfg_divider``, which sits on its own
branch at the root (``clock_divider``) so that the divided clock starts
early. Its output is the functional input of the cfg mux, on which
``cfg_clk`` is created, so it belongs to the tree and is no sink of
``core_clk``. At the slow corner of commit 8fd6799 it is clocked at 86.7 ps
(94.3 ps late), against 449.4 ps for the earliest true sink, and
553.8 - 94.3 ps is exactly the 459.5 ps above. At the fast corner the
divider is clocked at 47.3 ps late, and 294.5 - 47.3 ps gives the 247.2 ps.

The flat report was therefore the wrong one. It now leaves out every
register behind the source of a generated clock, prints its arrival, and
takes skew on the mean of the early and late arrival, as the trunk report
does. Insertion stays the latest late arrival. Sinks are the clock pins of
the edge-triggered registers and of the SRAMs. The lock-up latches are left
out.

The trunk report is low as well, for three reasons seen in the paths:

* It counts a hardened macro's clock pin only with the lane's latency table,
  and skips any macro that the table lacks, so all ten SRAM clock pins are
  left out. The coefficient table's SRAMs are the latest sinks of the top
  (516.4 ps, against 499.7 ps for the latest register).
* It leaves out the root's registers (the reset synchronizers and
  stretchers), which are sinks. At the fast corner they are the earliest of
  the design, 230.0 ps against 238 ps for the earliest region, because
  their branch is a chain of small delay buffers, balanced at the slow
  corner only.
* It adds the lane's latency from the lane's view, which is 4 to 10 ps
  short of what the lane has in the top (see below).

Earliest and latest sinks
-------------------------

Flat sessions on the sign-off outputs of commit 8fd6799 (run ``base``),
mean arrival and late arrival in ps. ``make clock-report`` prints the ten
earliest and ten latest sinks of the top and of each lane at both corners,
each with its clock path, from the port through every mux, buffer and gate.

==================  ===================================================  ===============
level and corner    sinks                                                mean (late), ps
==================  ===================================================  ===============
top, slow           ``u_capture.frame[26]`` to ``frame[41]``, earliest   449.4 to 449.8
top, slow           ``u_coef_table.table_read_data``, ``first_word``     499.6 to 499.7
top, slow           ``u_coef_table.u_table_low.u_macro/clk``             510.8 (547.8)
top, slow           ``u_coef_table.u_table_high.u_macro/clk``, latest    516.4 (553.8)
top, fast           ``u_clock_reset`` root registers, earliest           230.0 to 232.5
top, fast           ``u_coef_table.table_read_data``, ``first_word``     270.5 to 270.6
top, fast           ``u_coef_table.u_table_high.u_macro/clk``, latest    275.3 (294.5)
lane 1, slow        ``u_align``, ``u_fifo`` pointers, earliest           458.9 to 459.3
lane 1, slow        ``u_stage1.shadow``, ``u_stage3.shadow``, latest     502.1 to 502.6
==================  ===================================================  ===============

The root registers are ``u_sync_core``, ``u_sync_axi``,
``reset_stretched``, ``stretch_count``, ``cfg_edge_count`` and
``cfg_rst_n``. Lane 1's earliest sinks hang on its ``core_clk`` pin and its
latest on its ``shadow_clk`` pin.

The latest sink of the top at the slow corner, with most cell input pins
and three of the four delay buffers left out::

    u_coef_table.u_table_high.u_macro/clk  mean 516.4 ps, late 553.8 ps
         0.0      0.0  rise  port                     core_clk
        44.3     48.0  rise  AO22x2_ASAP7_75t_R       u_clock_reset.u_mux_core.u_cell/Y
        78.6     85.4  rise  BUFx12f_ASAP7_75t_R      clock_trunk/Y
       122.0    132.8  rise  BUFx12f_ASAP7_75t_R      clock_hub/Y
       162.9    177.8  rise  BUFx4_ASAP7_75t_R        u_clock_reset.u_buffer_ungated.u_cell/Y
       291.8    315.3  rise  BUFx2_ASAP7_75t_R        clock_delay_9/Y
       365.0    393.1  rise  BUFx24_ASAP7_75t_R       clkbuf_0__1576_/Y
       417.5    449.0  rise  BUFx12f_ASAP7_75t_R      clkbuf_2_0__f__1576_/Y
       427.1    459.5  rise  BUFx5_ASAP7_75t_R        clock_sram_8/A
       494.2    530.4  rise  BUFx5_ASAP7_75t_R        clock_sram_8/Y
       516.4    553.8  rise  fakeram7_256x32          u_coef_table.u_table_high.u_macro/clk

The latest sink of lane 1 sits behind its ``shadow_clk`` pin, which takes
its edge 18 to 26 ps after the other lanes' pins, through six delay
buffers after ``u_gate_shadow1``. The first five of them and the lane's
inner buffers are left out here::

       150.9    164.8  rise  ICGx2_ASAP7_75t_R        u_clock_reset.u_gate_shadow1.u_cell/GCLK
       315.5    340.9  rise  BUFx2_ASAP7_75t_R        clock_delay_27/Y
       353.3    381.3  rise  BUFx12f_ASAP7_75t_R      clkbuf_0__1582_/Y
           -        -  rise  lane pin                 u_lane1/shadow_clk
       363.4    392.3  rise  BUFx16f_ASAP7_75t_R      u_lane1/clkbuf_0_shadow_clk/A
       500.2    539.3  rise  BUFx10_ASAP7_75t_R       u_lane1/clkbuf_leaf_11_shadow_clk/Y
       502.6    542.1  rise  SDFHx1_ASAP7_75t_R       u_lane1/u_stage1.shadow[1][55]$_SDFFE_PP0P_/CLK

Results
-------

=============================  =========  =========  =========  =========  =========  =========  =====
figure (ps)                    before,    before,    trunk,     trunk,     after,     after,     limit
                               slow       fast       slow       fast       slow       fast
=============================  =========  =========  =========  =========  =========  =========  =====
core_clk insertion (late)      553.8      294.5                            553.8      294.5      600
latest mean arrival                                  497.2      269.4      516.4      275.3
core_clk skew, both levels     459.5      247.2      47.7       31.4       67.0       45.3       100
core_clk skew in a lane        14.9-35.4  9.6-22.5                         21.1-43.7  11.8-16.1  80
=============================  =========  =========  =========  =========  =========  =========  =====

All columns are on the layouts of commit 8fd6799 (run ``base``). Before is
the flat session as it was, on late arrivals, with the divider as a sink
and the boundary nets partly annotated, which left the lanes about 20 ps
early. After is the flat session with the divider left out, skew on mean
arrivals and every net annotated (see the flat annotation record). The
trunk report ran on the layout's own extraction, the flat sessions on the
sign-off outputs. Every target is met at both corners.

Agreement
---------

The two reports must agree within 10 ps on the latest mean arrival and on
the skew across both levels, at each corner (``make clock-report``,
``scripts/clock_agreement.py``). The tolerance covers the two extractions,
the layout's own in the trunk report and sign-off's in the flat session,
which put the latest SRAM pin 5.8 ps apart at the slow corner (510.6
against 516.4 ps). The reports do not agree yet::

    clock agreement, core_clk latest mean arrival: flat 516.4 ps, trunk 497.2 ps, difference +19.2 ps against 10 ps: DIFFER
    clock agreement, core_clk skew, both levels: flat 67.0 ps, trunk 47.7 ps, difference +19.3 ps against 10 ps: DIFFER
    clock agreement, core_clk latest mean arrival: flat 275.3 ps, trunk 269.4 ps, difference +5.9 ps against 10 ps: agree
    clock agreement, core_clk skew, both levels: flat 45.3 ps, trunk 31.4 ps, difference +13.9 ps against 10 ps: DIFFER

The difference at the slow corner is the SRAMs that the trunk report skips.
At the fast corner it is the root's registers, which set the earliest
arrival. A copy of the slow trunk report with the figures that it would
give with the SRAMs counted (510.6 ps at ``u_table_high`` in the layout's
own timing, so 61.1 ps skew from the earliest register at 449.5 ps) agreed
within 5.9 ps.

Tree findings and proposed fixes
--------------------------------

None of these misses a target. They are left for the trunk scripts, which
this record does not change.

1. The lanes' latency is taken with an ideal edge at the pin. The lane's
   view is written from constraints without ``set_driving_cell``, and the
   latency table (``clock_pins_<corner>.txt``) is written in the same
   session, so the lane's first clock buffer sees a zero slew. In the top it
   sees the edge of the top's leaf buffer over the wire to the pin. The
   flat report's lane-pin lines for lane 0 at the slow corner, from the
   lane's first clock cell::

       lane pin           first clock cell               arrival  slew  sinks  inside: least  mean latest   view
       u_lane0/core_clk   u_lane0/clkbuf_0_core_clk/A      321.4  22.8    783         142.8  147.0  152.0  143.4
       u_lane0/rx_clk     u_lane0/clkbuf_0_rx_clk/A        316.3  39.5   2142         164.1  166.6  169.0  157.6
       u_lane0/shadow_clk u_lane0/clkbuf_0_shadow_clk/A    344.9  40.1    480         133.0  136.2  138.9  128.0

   Over the four lanes the slews are 22.6 to 25.5 ps (``core_clk``), 39.5
   to 42.4 ps (``rx_clk``) and 40.1 to 46.4 ps (``shadow_clk``) at the slow
   corner, and 17.3 to 20.2, 32.3 to 35.2 and 33.7 to 39.8 ps at the fast
   one. The routed lane timed alone with slews of 22, 38 and 42 ps at its
   three core clock ports gives 151.4, 170.6 and 142.7 ps from the pin,
   against 143.4, 157.6 and 128.0 ps in the view. The fix is in the session
   that writes the table: give the three core clock ports the slew that the
   top delivers (``set_input_transition`` with the flat report's slew
   column, for each corner) before the table is written, and keep the top's
   leaf nets at the lane pins within that slew.
2. The SRAM clock buffers stand at their leaf buffer's place. Each
   ``clock_sram_N`` is placed at the location of the leaf buffer that feeds
   its nearest register, so it drives the wire to the SRAM's pin:
   ``clock_sram_8`` sits about 47 um from ``u_table_high``'s clock pin,
   takes 67 ps (the leaf buffers take about 42) and its wire another 22 ps.
   The fix is to place each SRAM buffer at the SRAM's clock pin (the pin
   centre that the loop already computes, legalized outside the macro's
   halo) instead of at the leaf buffer's location.
3. The trunk report should count every sink that the flat report counts.
   In its region loop a macro's pin should take the lane's latency only
   where the table has that master and pin, and count as a register
   otherwise, and the root's registers should be a region of the figure,
   with the divider printed apart. With those two changes its figures would
   be about 510.6 ps latest and 61 ps skew at the slow corner on this
   layout, within the tolerance of the flat figure.

Not checked
-----------

The sign-off extraction writes one SPEF for every corner, so the slow and
fast flat figures differ in their cells only. The typical corner has no flat
session. The proposed fixes have not been run.

Closing layouts
---------------

On the layouts of the closing runs (the lane of commit b51da9e, the top of
commit 83f9679), after the trunk report took the SRAMs and the root's
registers as sinks, and the flat report took only registers that the clock
reaches in the mode (the converter muxes' test input now carries the core
clock)::

    core_clk, both levels         15301 sinks  mean  460.2 to  519.2 ps  skew   59.0 ps  insertion  561.6 ps  ok
    core_clk, both levels         15301 sinks  mean  241.5 to  290.3 ps  skew   48.9 ps  insertion  312.4 ps  ok
    clock agreement, core_clk skew, both levels: flat 48.9 ps, trunk 42.4 ps, difference +6.5 ps against 10 ps: agree

The first line is the slow corner, the second the fast one. Skew within a
lane is 10.9 to 29.8 ps (slow) and 9.5 to 27.1 ps (fast). Faults 1 and 2
above (the lane view's latency taken with an ideal edge, the SRAM clock
buffers beside their leaf) were not changed; the figures meet their targets
with them.
