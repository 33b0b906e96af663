Sagunto-TSC design review
=========================

The Sagunto-TSC architecture was reviewed against the Sagunto-TSC
requirements before design work. Each finding below is a fault shown by a
concrete case, and the fix is part of the Sagunto-TSC specification. Rows R1
to R16 are the findings of that review. Rows R17 to R22 are cases found in the
architecture while the specification was written, and their fixes are rules
of the specification. Row R23 is a change made after the flat timing of the
routed design, reviewed in the same form. No target was relaxed for any
finding.

A serious finding breaks a target or the function. A minor one costs area or
margin, or breaks a corner of the function that software could avoid. The
tests and runs named are those of the Sagunto-TSC specification, section
Test plan, and their results stand in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - An 8-word FIFO started by a strobe that travels from the lane to the
       top and back already holds 5 to 7 words at its first read. A channel
       that starts 2 to 4 cycles early overflows and is then read 8 frames
       off for good. The capture-to-FIFO segment was 7 to 9 cycles, not the
       6 budgeted.
     - serious
     - 16-word FIFOs with one read pointer, loaded in all lanes by one start.
       The converter raises valid on the same frame in all channels and keeps
       it high. The segment is budgeted at 7 cycles. Overflow and underflow
       are sticky status bits.
     - ``+test=fifo_start`` within and outside the converter contract,
       ``+test=workload``
   * - R2
     - A core reset alone in mid-traffic clears the read pointer while the
       writers run on, so channels are read up to 8 frames apart. An adc
       reset alone restarts the writers on different frames while the read
       side keeps reading.
     - serious
     - The read side restarts from the lowest synchronized write pointer
       less the fill (see R20). An adc reset restarts the writers at the next
       common valid rise and the read side with them. ``dout_valid`` stays low
       until the start.
     - ``+test=resets``
   * - R3
     - A rounding register in each stage, the lane output register and the
       next lane's input register made each lane crossing cost 2 cycles, for
       25 cycles or more against the limit of 26.
     - serious
     - The output register of a stage is the lane's port register, and only
       lane inputs are registered. Rounding enters the adder tree. The
       latency is 20 cycles.
     - ``+test=workload`` (``FIGURE latency_cycles``, at most 26)
   * - R4
     - ``tdd_rx_en`` captured beside the root gate is clocked about 300 ps
       before the other ``core_clk`` port registers. It fails the arrival
       check at port registers and misses its 550 ps input budget by 20 to
       70 ps.
     - serious
     - A leaf-clocked port register at the north edge captures it, and a
       second register retimes it before the root gate's enable register.
     - sign-off timing of the top in both modes, ``+test=tdd``
   * - R5
     - With the root gate at the root (about 30 ps) and the shadow gates at
       the lane pins (about 200 ps), the spread of root-to-gate latency is at
       least 80 ps against 40.
     - serious
     - All seven regional gates stand together at the gate hub, each driving
       its own balanced trunk. Each lane gets a third clock pin,
       ``shadow_clk``.
     - trunk report at the slow and fast corners
   * - R6
     - Enable registers clocked from the gate's own tree point are 150 to
       350 ps early against the leaf flops that launch into them, which
       breaks the skew limits of 80 ps in a lane and 100 ps across levels.
     - serious
     - Enable registers are ordinary leaf registers placed beside their
       gates.
     - trunk report (skew in each region), sign-off timing (gating checks at
       both corners)
   * - R7
     - With the divider after the root's scan mux, ``cfg_clk`` in ``shift``
       is half the scan clock and the configuration flops shift half as
       often. A core reset stops the divider while an AXI master on its own
       clock completes handshakes against a frozen port.
     - serious
     - A scan mux follows the divider. ``cfg_clk`` leaves the block as
       ``cfg_clk_out`` and the AXI master runs on it, so it stops with the
       port. A configuration reset acts while ``core_clk`` runs.
     - scan shift simulation, ``+test=resets`` and ``+test=pulses``
       with AXI traffic
   * - R8
     - The receive term of the capture gate stops the capture SRAMs during a
       transmit slot, so an AXI read of a finished capture stalls for the
       whole slot.
     - serious
     - Receive state qualifies capture writes only. The capture gate opens
       for a write, a pending AXI access, reset or scan.
     - ``+test=capture`` (read during a transmit slot)
   * - R9
     - A capture pair draws 6.5 mW in 25 x 42 um, about 2.6 W/mm2 over one
       bump cell. That scales to about 2.1% of static drop against a top
       share of 1.5% (estimate, from typical-only SRAM views).
     - serious
     - The limit is split as 0.3% in a lane and 1.7% at the top. The
       capture pairs are centred under bumps, and M5 straps cross the SRAMs'
       M4 supply pins.
     - sign-off IR drop at both levels
   * - R10
     - Closing the root gate at once freezes the pipeline and loses the last
       20 or so cycles of each receive slot.
     - minor
     - A valid bit travels with the samples, and the gate closes 16 cycles
       after the retimed enable falls, once the last valid frame is in the
       output register.
     - ``+test=tdd`` (last frames of a slot)
   * - R11
     - 9 or 10 taps need 108 to 120 bits a set, more than a 96-bit table
       word.
     - minor
     - Above 8 taps a set takes two words and the table holds 128 sets.
     - trial synthesis record (``TAPS`` and table layout)
   * - R12
     - A gate opens one cycle after its enable register sees reset, so a
       synchronized reset of one cycle never reaches the gated registers.
     - minor
     - Each synchronized reset lasts at least four cycles of its domain.
     - ``+test=pulses`` (one-cycle pulses of every reset), four-state reset simulation
   * - R13
     - The estimator and capture took samples during the refill after a
       transmit slot. A swap during a load copied half-loaded shadow sets into
       every lane.
     - minor
     - The estimator and capture take valid frames only. A swap waits until
       the load engine is idle (see R17).
     - ``+test=estimator`` across a transmit slot, ``+test=coef`` (swap
       during a load)
   * - R14
     - In stages 2 and 3 both outputs of a lane fall on the same phase, so a
       second set there did nothing and cost 1,536 flops.
     - minor
     - Two sets in stage 1 and one in each of stages 2 and 3.
     - ``+test=coef`` (load of every set), reference model
   * - R15
     - The lane input registers would have put a register on ``coef_swap``
       and made the swap take 2 cycles.
     - minor
     - ``coef_swap`` has no lane register and is budgeted at the lane pin.
     - flat timing, ``+test=coef`` (all lanes switch on the same edge)
   * - R16
     - Four 91 um lanes and three 12 um channels make 400 um, not the 415 um
       outline. The unit tables did not add up to their level totals.
     - minor
     - The lane width follows from the outline, and the tables were summed
       again. The cell area per type is taken from the trial synthesis.
     - floorplan check, trial synthesis record (cell count)
   * - R17
     - A swap that waits for the load engine to go idle acts while the last
       set is still in the top's output register, the lane input register
       and the shadow write cycle. The last lane then makes its old shadow
       set active while the others take the new ones.
     - serious
     - The load engine counts those three cycles before it reports idle, and
       ``load_busy`` covers them. A swap that waits for a load acts only once
       the last set is in its lane's shadow registers.
     - ``+test=coef`` (swap requested on each cycle of a load)
   * - R18
     - The architecture sets no gap between the end of an adc reset and the
       valid rise. Behind the two-stage synchronizer and the four-cycle
       stretch, the eight channels leave reset up to one cycle apart. An
       early rise is seen by some channels and missed by others, which then
       start a frame late or never. A valid held high through the reset never
       starts its writer.
     - serious
     - The converter must raise valid at least 8 adc cycles after
       ``adc_rst_n`` rises. A channel whose valid is already high in its
       first cycle out of reset does not start and sets the sticky
       ``valid_early`` bit.
     - ``+test=fifo_start`` (rise at the earliest allowed cycle),
       ``+test=fifo_bad`` (valid high out of reset)
   * - R19
     - At power-up both resets are released together. The divider is held by
       the core reset, so ``cfg_clk`` does not run while ``s_axi_aresetn`` is
       low. The synchronous register file never sees its reset and comes up
       unknown, with AXI ready free to rise.
     - serious
     - A low ``s_axi_aresetn`` is recorded in a ``core_clk`` register that
       runs during a core reset. The configuration domain stays in reset with
       AXI ready low until at least four ``cfg_clk`` edges after the divider
       starts.
     - ``+test=pulses`` (both resets released together), four-state
       reset simulation
   * - R20
     - The first start loads zero and a restart the lowest synchronized
       write pointer less the fill. The synchronized pointers are several
       cycles old when the read pointer takes effect, so the fill at the
       first read, and the latency, differ with the kind of start. The
       downconverter's alignment buffer expects one latency.
     - serious
     - Every start loads the lowest synchronized write pointer plus the fixed
       transit cycles, modulo 32, less the fill of 3. The latency after each
       kind of restart equals that after the first start, within one cycle
       of phase.
     - ``+test=fifo_start`` and ``+test=resets``
       (latency against the first start)
   * - R21
     - In ``shift`` the adc clock pins of a lane are fed from the south strip
       and the three core pins through the hub and trunks, so their arrivals
       differ by about the trunk latency. A chain that crosses between them
       has a hold race, and a lane closed alone with ideal pin arrivals does
       not see it.
     - serious
     - Each crossing between clock pins of a lane on a chain has a lock-up
       latch (built with the scan stitching). In test mode the adc pins take
       the scan clock from the lane's own core branch, and the top is held
       to an arrival window for every lane clock pin by mode and corner
       (R23).
     - scan shift simulation, flat timing in ``shift``, sign-off timing of
       the lane in ``shift``, trunk report
   * - R22
     - Raw samples leave the FIFO 12 cycles before the corrected samples of
       the same frame leave stage 3. Packing them in the same cycle stores
       raw and corrected samples 12 frames apart, and writes that are not
       qualified by the corrected valid store frames whose output is invalid.
     - serious
     - Each lane delays its raw samples by 12 cycles on ``rx_clk`` to align
       with its stage 3 output, and capture writes are qualified by
       ``s3_valid``. The delay registers, at most 288 flops, are counted in
       the lane's cell budget.
     - ``+test=capture`` (raw and corrected of one frame in each entry),
       ``+test=estimator`` (raw source)
   * - R23
     - The adc muxes of the south strip take their test input from the core
       clock, through a branch for each lane that follows the lane's
       ``core_clk`` branch from the hub, and the top is held to an arrival
       window for every lane clock pin. The branch also runs in functional
       operation, where its mux holds it off. A top that lets a lane's pins
       drift apart would open a hold race between them that the lane,
       closed with its pins at one arrival, does not see.
     - serious
     - The windows stand in one constraints file that the trunk report
       reads. Closing the lane against them as source latency failed in
       three layouts (run record Lane clock-pin arrival), so the lane is
       closed with its pins at one arrival and the top trims its routed
       pins into the windows, never moving a lane's ``core_clk`` later
       against its ``shadow_clk``. The trunk report fails
       when a lane pin's arrival leaves its window at either corner in
       either mode, or when a clock gate's enable has negative setup or
       hold slack. The functional load is four short branches ending at the
       muxes' test inputs.
     - trunk report, sign-off timing of the lane in both modes, flat timing
       in ``shift``, scan shift simulation
