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

eco1 review
-----------

The eco1 change (``SWAP_CONTROL`` and the swap bound to the gap, Sagunto-TSC
specification, section Revisions and ECOs) was reviewed in the same form.
Rows E1 to E5 are the findings of the review made before the change was
filed. Rows E6 to E10 are those of the review of the change as filed, worked
edge by edge on the core clock against the interface, sections Coefficient
swap timing and Requests that meet. That review confirmed the edges of the
interface in a simulation of the RTL: with the retimed enable registered low
at ``F``, the last ``rx_clk`` edge is at ``F + 16``, the last valid output
frame is in the output register at ``F + 10`` and the swap acts at ``F + 18``;
with the retimed enable registered high again at ``R = F + 17`` the swap acts
at ``R + 1`` and the first ``rx_clk`` edge and the first valid frame in the
FIFO output register come at ``R + 2``; gaps of 15 and 16 edges hold the swap.
A configuration reset, a write of the field to 0 and a ``LOAD`` while a bound
swap waits leave it bound, and a core reset drops it. The bench runs named
below are those of eco1's patched bench; the eco1 sign-off run is that of
release 1.2 (Sagunto-TSC release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - With ``swap_in_gap`` set and a swap waiting in mid-slot, a
       configuration reset alone clears the field. A swap gated by the field
       of the register file is then free and acts about seven cycles later
       with the root gate open, so the frames of the slot mix sets.
     - serious
     - The field is copied into the core domain with each ``SWAP`` command,
       and the copy binds that swap. Only a core reset clears the copy, so a
       configuration reset or a later write of the field leaves a waiting
       swap bound.
     - bench run ``+test=coef`` (configuration reset alone while a bound swap
       waits in mid-slot)
   * - E2
     - An ECO wire routed on M1, or a clock leaf routed below M4, lies
       outside the flow's layer settings and its clock wire model, so the
       ECO's timing and extraction no longer describe the layers that the
       frozen top was closed on.
     - minor
     - The ECO routes with the flow's layer settings: signals on M2 to M7,
       clocks from M4. The ECO record lists the layers of every new wire.
     - the eco1 sign-off run (ECO record, layers of every new wire)
   * - E3
     - Goal bounds taken from the difference of two synthesized netlists fail
       on the first repeater, tie cell or rerouted neighbour that the ECO
       needs, or pass an ECO that did more than it should.
     - minor
     - Each bound is derived from the ECO script's own list of edits plus a
       stated allowance.
     - the eco1 sign-off run (its ``[frozen]`` table and goals)
   * - E4
     - One interface document must describe both revisions while the tree
       builds both: a reader of the release 1.1 part cannot tell the ``ID``,
       the register at 0x002C or the swap rule of the revision in hand.
     - minor
     - The interface ties ``ID``, the 0x002C row, the swap rule,
       ``swap_pending`` and the eco1 rows of Requests that meet to their
       revision (section Revisions); everything else holds for both.
     - bench run ``+test=coef`` and ``+test=axi`` of each revision (``ID``,
       0x002C answered SLVERR in release 1.1)
   * - E5
     - A configuration run in a copy of the tree under ``build/`` passes its
       lock as not applicable, so the ECO is signed off without the check of
       its limits against the top's.
     - minor
     - The eco1 configuration runs from the project's root with its design
       file and inputs pointing into the patched copy.
     - the eco1 sign-off run (lock, with its limits item passed)
   * - E6
     - A command written while a core reset stops ``cfg_clk`` can be lost.
       The divider restarts one edge before the lanes and the top's units
       leave reset, so a write frozen in its execute state runs at the first
       ``cfg_clk`` edge while ``unit_rst_n`` is still low, and the
       command strobes (toggle against its seen copy) are masked while the
       seen copies move on. In simulation a ``LOAD`` write with a core reset
       of 2 cycles asserted 1 or 2 cycles into it executed at cycle 1786 with
       ``unit_rst_n`` low until 1787; the write was answered OKAY and the load
       never ran. ``SWAP`` (with its copy of ``swap_in_gap``),
       ``EST_START``, ``CAP_START`` and the W1C clear of ``STATUS`` are
       lost the same way. A lost ``LOAD`` followed by a bound ``SWAP`` puts
       the identity into service with ``load_busy`` and ``swap_pending``
       low, against the interface's rule that a transfer held by a core
       reset completes and sees the core domain as the reset left it. The
       fault is in release 1.1 too.
     - serious
     - Fixed in eco1 with the second of two proposed fixes: the seen copies
       of the ``LOAD``, ``SWAP``, ``EST_START`` and ``CAP_START`` toggles in
       the core hold while the core domain alone is in reset, so a command
       that arrives then acts once the reset ends. This leaves the clock
       divider and the gate enables as they are. The first proposal, holding
       the divider until the lanes leave reset, would have changed the
       logic in front of the ``cfg_clk`` gate. The W1C clear of ``STATUS``
       keeps its copy as it is, since a core reset clears those bits
       anyway. Release 1.1 keeps the fault (a known risk of its release
       note).
     - bench run ``+test=resets``: a core reset at ten positions of a
       ``LOAD``, ``EST_START``, ``CAP_START`` and ``SWAP`` write, from the
       write waiting in its idle state to its response, each held command
       acting after the reset. A held ``SWAP`` that reaches the core while
       the root gate is still closed after the reset acts on identity sets
       and cannot be told from a lost one at the ports.
   * - E7
     - The interface says that the field of the later ``SWAP`` binds a
       merged swap. A swap requested with the field at 0 that waits for a
       load acts as soon as the load engine is idle, in mid-slot, whether or
       not a ``SWAP`` with the field at 1 is on its way. In simulation the
       idle engine let it act at edge 1827 and the later ``SWAP`` reached the
       core one cycle after; a command that reaches the core in the very
       cycle in which the swap acts is taken into that swap and does not hold
       it (by reading). Software that writes the field and ``SWAP`` again to
       hold a waiting swap can get a slot of mixed sets.
     - minor
     - Interface text, row swap while a swap is pending: the later
       ``SWAP``'s field binds the merged swap only if it reaches the core
       before the swap acts; a swap requested with the field at 0 can act in
       mid-slot at any edge until then. Written so. The RTL is left as it
       is, because holding a swap for a command in the same cycle would
       change the timing of swaps with the field at 0, which must stay as in
       release 1.1.
     - bench run ``+test=coef``: a ``SWAP`` with the field at 1 swept in
       steps of one cfg cycle over the end of a load that a swap with the
       field at 0 waits for, binding the swap before it acts and requesting a
       second, bound swap after. The sweep does not reach a command in the
       cycle in which the swap acts.
   * - E8
     - With ``tdd_rx_en`` held high, or with every transmit slot shorter than
       17 edges of the retimed enable, the root gate never closes and a bound
       swap waits for ever with ``swap_pending`` high. A ``LOAD`` written
       meanwhile is then made active by that swap at the next gap. The
       interface says only that the swap waits for a longer gap.
     - minor
     - Interface text, row for a short transmit slot: a bound swap acts only
       in a gap of at least 17 edges; without one it waits until a ``SWAP``
       with the field at 0 or a core reset; a ``LOAD`` written while it waits
       is made active by it.
     - bench run ``+test=coef``: a ``SWAP`` with the field at 0 releases a
       waiting swap with the receive enable held high, and a ``LOAD`` written
       while a bound swap waits is made active by it in the next long gap.
   * - E9
     - ``EST_START`` or ``CAP_START`` written after a bound ``SWAP`` counts
       the rest of the running slot with the old sets and the later slots
       with the new ones, so a corrected estimate meant for the new sets
       mixes both. No row of the interface says when software may start.
     - minor
     - Interface row, eco1: estimation or capture while a bound swap waits:
       they take the valid frames of the running slot with the old sets;
       start them after ``swap_pending`` reads 0 to take only new sets.
     - bench run ``+test=estimator``: a corrected estimate of 256 frames
       started while a bound swap waits, with the gap inside it, and one
       started after ``swap_pending`` reads 0. ``CAP_START`` while a bound
       swap waits has no run.
   * - E10
     - After a configuration reset ``SWAP_CONTROL`` reads 0 while a waiting
       swap stays bound, and ``swap_pending`` reads 1 for a swap that waits
       for the load engine as for one that waits for the gap. Software that
       restarts after the reset cannot tell whether the waiting swap will act
       in mid-slot or in the gap.
     - minor
     - Not taken into eco1. The proposal, ``SWAP_CONTROL`` bit 1 RO
       ``swap_bound`` (the core copy of the field while a swap is pending),
       is a second register field that the change does not ask for.
       Software that wrote ``SWAP`` knows the field that it wrote, and the
       interface's row for a configuration reset while a bound swap waits
       says that the swap stays bound. Listed as an open proposal.
     - bench run ``+test=coef`` (field and bit 1 read after a configuration
       reset while a bound swap waits), ``+test=axi`` (bit 1 read only)

1.1 GHz grade review
--------------------

The plan of the 1.1 GHz grade (Sagunto-TSC architecture, section 1.1 GHz
grade) was reviewed in one round against the requirements, the whole plan,
the grade's limits and the run records of release 1.2, by reading only. The
gate enables' setup, the AXI budget of 788 ps, the top's raw resets, the
static drop and the bench's period option were worked through and hold.

Each row's test or run below ran in ``make signoff`` of commit 55af250, the
run of release 1.3 (Sagunto-TSC release 1.3), and in the grade's release
runs. Rows G1 and G3 to G7 hold there. Row G2 is held in cell area, but its
check still fails: the lane's utilization at the floorplan is 57.6%, 0.1
point over its band, after the floorplan stage's setup repair at 909 ps.
Row G8's windows are derived again, and 12 of the 80 pin windows (each pin
in each mode at each corner) are missed on the grade's top. Row G4's flat
timing has no path of the exchange or the swap strobe among its misses, but
misses ``tdd_rx_en`` by 8.7 ps. The three stay in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - Scaling the lane's sign-off slack (+48.9 ps) left it 42 ps short at
       909 ps, but the top checks the least period of the lane's timing view
       at each ``core_clk`` pin, which takes no common path credit and read
       about 60 ps above the lane's own timing. The lane was about 90 ps
       short.
     - serious
     - The lane is judged by its view's least period, at most 909 ps at
       every clock pin. The threshold swap keeps it 15 ps under the period.
     - grade top's sign-off (the lane's view at each pin); ``make
       views-1100`` against the lane's sign-off
   * - G2
     - The lane's floorplan utilization is 57.5%, the top of its band, in an
       outline that the grade keeps. A register per FIR stage or synthesis at
       909 ps (3.7% more cell area) leaves the band.
     - serious
     - The grade's lane keeps the release netlist: lvt flops on the same
       footprints, a repair margin of 65 ps and the threshold swap.
     - ``make check-floorplan-1100``; run record 1.1 GHz grade closure
   * - G3
     - A register in each FIR stage makes the root gate's drain 19 cycles,
       not 16, and capture pairs samples of different frames; the locked
       bench's window check fails at the first slot edge.
     - serious
     - No FIR-stage register. No RTL change was needed.
     - the locked bench on the grade's RTL (sign-off ``bench``)
   * - G4
     - Each level can pass alone while the exchange into the lanes (about
       -25 ps) and the swap strobe (about -5 ps) miss at 909 ps; the
       exchange takes 331 ps outside the lanes, not 300.
     - serious
     - Lane port budgets of 605 ps from the measured exchange; the swap
       strobe split 385 and 494 ps from its measured path; flat timing
       closes both.
     - ``make flat-timing-1100`` in both modes at both corners; ``make
       swap-paths-1100``
   * - G5
     - ``scan_in`` into the lanes keeps the 0.5 ns input budget with the
       shift hold delay on its path, about -67 ps at 909 ps.
     - serious
     - The scan inputs' setup is left untimed in ``func`` by the grade's
       settings, at both levels: ``scan_en`` is held at 0 there, and
       sign-off's ``equiv`` and ``rtl`` prove the layouts equal to the RTL,
       whose scan inputs are unread, with ``scan_en`` at 0. Hold stays timed.
     - grade sign-off (``slack``, ``exceptions``, ``equiv``) in ``func``;
       ``make scan-shift-top-1100``
   * - G6
     - ``ID`` is unchanged, so software cannot tell the grade from release
       1.2.
     - minor
     - None in the RTL: the grade changes no function, and the speed bin is
       the chip's to record.
     - the locked bench, ``+test=axi``
   * - G7
     - Sign-off holds port registers within 5% of the period of their mean
       clock arrival, 45.5 ps at 909 ps; the release figure was not recorded.
     - minor
     - The grade's figure is recorded.
     - grade sign-off (``clocks``)
   * - G8
     - The lane clock pin windows at the top are figures of the released
       lane and no longer hold once the lane is built again.
     - minor
     - ``scripts/lane_windows.py`` moves each window by the change of the
       grade lane's mean latency behind the pin.
     - ``make trunk-report-1100``
