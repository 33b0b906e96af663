Sagunto-TSC interface
=====================

This manual gives everything that is seen at the ports of ``sagunto_tsc`` and
of its lane partition ``tsc_lane``, and every register of the AXI4-Lite port.
Times are in core clock cycles (1.000 ns) unless a clock is named. Samples and
coefficients are two's complement. Bit 0 is the least significant bit.

Revisions
---------

The same tree builds three revisions of ``sagunto_tsc``. Release 1.1 is the
frozen design. eco1 is release 1.1 with one functional change, made as an
ECO on its routed top: the ``SWAP_CONTROL`` field, which can hold a swap
until the root gate is closed. eco2 is eco1 with two faults mended, made as
ECOs on eco1's routed top and on the routed lane: the configuration reset
holds the AXI valid and ready outputs low from the first ``cfg_clk_out``
edge, and a core reset leaves ``valid_early`` as it was. The 1.1 GHz grade
has eco2's function. Where the revisions differ, this manual marks the text
with the revision: ``ID``, the register at 0x002C, the swap rule in section
Coefficient swap timing, ``swap_pending``, the rows of section Requests that
meet that name eco1, and the rows of section Resets of one domain that name
eco2. Everything else holds for all three. eco2 reads the same ``ID`` as
eco1.

Frames and samples
------------------

A frame is one core cycle of converter data: eight 12-bit samples, sample
``n`` (0 to 7) from converter channel ``n``. In the full-rate sequence
``x[i]`` at 8 GS/s, sample ``n`` of frame ``f`` is ``x[8f + n]``. Lane ``k``
(0 to 3) takes converter channels ``k`` and ``k + 4``, which are its local
channels 0 and 1, and produces samples ``k`` and ``k + 4`` of every stage.

Top-level ports
---------------

Clocks and resets
^^^^^^^^^^^^^^^^^

All resets are active low and asynchronous at the pins. Each is synchronized
inside the block in its own domain and stretched to at least four cycles of
that domain.

==================  =====  ======  =============================================
port                dir    width   description
==================  =====  ======  =============================================
``core_clk``        in     1       1.000 GHz core clock, south edge
``core_rst_n``      in     1       core domain reset
``adc0_clk`` ..     in     1       sub-ADC output clocks, 1.000 GHz, unknown
``adc7_clk``                       phase, asynchronous to ``core_clk``
``adc_rst_n``       in     1       reset of the eight sub-ADC capture domains
``s_axi_aresetn``   in     1       reset of the configuration domain
``cfg_clk_out``     out    1       ``cfg_clk`` (core clock divided by two); the
                                   AXI master runs on it
``tx_clk``          in     1       1.000 GHz transmit clock, west edge,
                                   asynchronous to all others
``tx_rst_n``        in     1       reset of the pass-through
``scan_clk``        in     1       100 MHz scan shift clock
``test_mode``       in     1       1 selects ``scan_clk`` at every clock root
``scan_en``         in     1       1 shifts the scan chains and opens every
                                   clock gate
``scan_in``         in     20      scan chain inputs; bits ``4k+3:4k`` are lane
                                   ``k``'s chains, bits 19:16 the top's
``scan_out``        out    20      scan chain outputs, numbered as ``scan_in``
==================  =====  ======  =============================================

Converter and output
^^^^^^^^^^^^^^^^^^^^

=====================  =====  ======  ========================================
port                   dir    width   description
=====================  =====  ======  ========================================
``adcN_data`` (N 0-7)  in     12      sub-ADC word, on ``adcN_clk``
``adcN_valid``         in     1       word valid, on ``adcN_clk``
``dout_data``          out    96      corrected frame: sample ``n`` at bits
                                      ``12n+11:12n``; zero while
                                      ``dout_valid`` is low
``dout_valid``         out    1       ``dout_data`` holds a corrected frame
``tdd_rx_en``          in     1       TDD receive enable, on ``core_clk``
=====================  =====  ======  ========================================

Pass-through
^^^^^^^^^^^^

=============  =====  ======  ================================================
port           dir    width   description
=============  =====  ======  ================================================
``dac_in``     in     256     DAC sample bus, on ``tx_clk``
``dac_out``    out    256     ``dac_in`` two ``tx_clk`` cycles later; zero
                              while the pass-through is in reset
=============  =====  ======  ================================================

AXI4-Lite
^^^^^^^^^

The port is an AXI4-Lite slave on ``cfg_clk_out`` with a 16-bit byte address
and 32-bit data. It has no protection signals. Addresses are word aligned;
address bits 1:0 are ignored.

=================  =====  ======
port               dir    width
=================  =====  ======
``s_axi_awaddr``   in     16
``s_axi_awvalid``  in     1
``s_axi_awready``  out    1
``s_axi_wdata``    in     32
``s_axi_wstrb``    in     4
``s_axi_wvalid``   in     1
``s_axi_wready``   out    1
``s_axi_bresp``    out    2
``s_axi_bvalid``   out    1
``s_axi_bready``   in     1
``s_axi_araddr``   in     16
``s_axi_arvalid``  in     1
``s_axi_arready``  out    1
``s_axi_rdata``    out    32
``s_axi_rresp``    out    2
``s_axi_rvalid``   out    1
``s_axi_rready``   in     1
=================  =====  ======

Converter contract
------------------

The eight sub-ADCs share one sampling source, so every ``adcN_clk`` has the
same frequency and a fixed, unknown phase. After ``adc_rst_n`` rises, the
converter raises ``adcN_valid`` in all eight channels on the same frame and
keeps it high until the next adc reset. The first ``adcN_clk`` edge at which
``adcN_valid`` is high must come at least 8 ns (8 periods, counted in time)
after ``adc_rst_n`` rises at the pin. That covers the reset synchronizer,
which can take the release one edge late, the four-cycle stretch and the
channel's first cycle out of reset, in which valid must be low. A channel
whose ``adcN_valid`` is already high in its first cycle out of reset never
starts, and sets its ``valid_early`` status bit.

Each FIFO write side starts at the rising edge of ``adcN_valid`` and then
writes one word every ``adcN_clk`` cycle. The first word written is the word
that arrives with the rising edge. After that rise the valid input is not
looked at until the next adc reset.

Data path
---------

Correction cascade
^^^^^^^^^^^^^^^^^^

Three FIR stages run in each lane, and each produces two outputs per cycle:
samples ``k`` and ``k + 4`` of its stage. The stream that a stage filters has
sample spacing ``d``: 4 for stage 1 (samples ``k`` and ``k + 4``), 2 for
stage 2 (the samples of the parity of ``k``) and 1 for stage 3 (all
samples). With ``s`` the input of the stage, ``c`` the active set that the
output uses, ``T`` taps and ``H = floor(T / 2)``, the output at full-rate
index ``i`` is

.. code-block:: text

   acc  = sum(j = 0 .. T-1) c[j] * s[i + (j - H) * d]  +  512
   y[i] = saturate_12(acc >>> 10)

The shift is arithmetic, so the rounding is half up. ``saturate_12`` limits
the result to -2048 .. 2047. With the planned 8 taps, tap ``j`` applies to
offset ``j - 4``, so the window of each output spans four stream samples
before it and three after it.

Coefficients are Q2.10 (1024 is 1.0). Stage 1 has two sets: set 0 for the
samples of local channel 0 (sample ``k``) and set 1 for local channel 1
(sample ``k + 4``). Stages 2 and 3 have one set each. After a core reset
every set, active and shadow, is the identity: tap ``H`` is 1024 and every
other tap is 0. The block then passes every sample through unchanged.

The input of stage 1 is the FIFO output (raw samples). The input of stage 2
is the stage 1 output and of stage 3 the stage 2 output. ``dout_data`` holds
the stage 3 output.

Validity
^^^^^^^^

A frame read from the FIFOs is valid when the read side has started and the
receive enable was high when it was read. A stage output of frame ``f`` is valid only
if every input frame from ``f - B`` to ``f + A`` is valid, with
``B = ceil(H * d / 8)`` and ``A = floor((7 + (T - 1 - H) * d) / 8)``. These are
the frames that the windows of the stage reach in any lane. With 8 taps they
are frames ``f-2`` to ``f+2`` for stage 1 and ``f-1`` to ``f+1`` for stages 2
and 3. ``dout_valid`` is the validity of the stage 3 output. Outside a valid
frame ``dout_data`` is zero.

Latency
^^^^^^^

For the earliest channel, the latency from the sub-ADC capture register to
the output register is 20 cycles, whatever the number of taps. The FIFO adds 7 of them (input register,
write, a fill of 3 behind the latest channel, and up to 2 for phase and
synchronizer spread), stage 1 four, each exchange one, stages 2 and 3 three
each, and the output register one. The limit is 26.

Alignment and start
^^^^^^^^^^^^^^^^^^^

The sixteen FIFOs have one read pointer, held in every lane and loaded in all
of them by one start from the top. The top starts the read side when every
channel's writer is running, after the synchronized write pointers have
settled for four cycles. The loaded value is the synchronized write pointer
that the lowest channel will show on the cycle of the first read, less a fill
of 3: the top adds the fixed number of cycles between its sampling of the
synchronized pointers and the first read (6), modulo 32, before it subtracts
the fill. The synchronized fill of the latest channel is then exactly 3 at
the first read, and its true fill is 3 plus the two to three words of
synchronizer lag. This rule holds for every start: the first one, after a core reset
alone and after an adc reset. If the synchronized pointers of the eight
channels differ by more than 2 at a start, the start still happens and the
``align_error`` status bit is set.

After a start the pointer advances every cycle. A read of a FIFO whose
synchronized fill (write pointer less read pointer, modulo 32) is 0 or 24
and above sets ``fifo_underflow``. A fill from 14 to 23 sets
``fifo_overflow``, because the synchronized write pointer lags the writer by
two to three words, so a fill of 14 can already mean an overwritten word.
Both are sticky per channel. The pointers are 5 bits wide, so channels that
start 16 or more frames apart cannot be told from closer ones.

Receive slots
^^^^^^^^^^^^^

``tdd_rx_en`` is captured by a register beside its pin and retimed by a
second register. Frames read while the retimed enable is low are invalid.
The root clock gate stops the FIR stages of every lane 16 cycles after the
retimed enable falls, which is after the last valid frame has reached the
output register. It opens on the cycle after the retimed enable rises. The
FIFO read side, the coefficient registers, the output register and all
control logic run on ungated clocks, so the FIFOs keep draining and
alignment is kept through a transmit slot. ``dout_valid`` returns when the
windows hold only new frames.

Capture and estimator inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane also delivers its raw samples ``k`` and ``k + 4`` delayed so that
they belong to the same frame as its stage 3 output in the same cycle. The
capture buffers and the estimator take frames whose stage 3 output is valid,
and nothing else.

Resets of one domain
--------------------

=========================  ===================================================
reset                      effect
=========================  ===================================================
``core_rst_n`` alone       Stops ``cfg_clk`` and ``cfg_clk_out`` low, so the
                           configuration domain and the AXI master freeze
                           and keep their state. Every core-domain register
                           resets: the read side, the FIR pipelines, the
                           coefficients (to the identity), the load engine,
                           the capture and estimator control and the
                           accumulators (to zero), the status
                           bits but ``valid_early``, and the output
                           (``dout_valid`` low). In eco2 ``valid_early``
                           keeps its value through the reset; in release
                           1.1 and eco1 it reads 0 from the reset until two
                           core cycles after it. The FIFO status bits stay
                           clear until the next start. SRAM contents are kept. The
                           FIFO writers run on. After the reset the read side
                           restarts by the start rule, with no adc reset.
                           In eco1 a ``LOAD``, ``SWAP``, ``EST_START`` or
                           ``CAP_START`` whose write the reset held before
                           it executed acts once the reset ends; in release
                           1.1 it can be lost. A command whose write had
                           executed before ``cfg_clk`` stopped has reached
                           the core and is abandoned by the reset, as every
                           load, swap, capture and estimation in progress.
``adc_rst_n`` alone        Resets the capture registers and FIFO write sides
                           of all channels. The core domain sees the reset
                           through its own synchronizer, drops
                           ``dout_valid`` and stops the read side. The
                           writers restart at the next rise of the valid
                           inputs, and the read side restarts by the start
                           rule.
``s_axi_aresetn`` alone    Resets the register file. The port accepts no
                           address or data (ready low) and gives no response
                           while the reset lasts. A transfer in flight is
                           lost. In eco2 every valid and ready output is low
                           at each ``cfg_clk_out`` edge of the reset, the
                           first included, also when the reset falls inside
                           a core reset and at power-up. In release 1.1 and
                           eco1 the first edge after ``cfg_clk`` starts
                           again shows what the output registers held
                           before. The core domain keeps running with the
                           configuration it had, so a load, capture or
                           estimation that has started completes, and in
                           eco1 a swap bound to the gap stays bound.
``tx_rst_n`` alone         Clears both pass-through stages. ``dac_out`` is
                           zero from at most four ``tx_clk`` edges after
                           ``tx_rst_n`` falls until at least two edges after
                           it rises, and follows ``dac_in`` two cycles late
                           again from at most eight edges after it rises.
=========================  ===================================================

No port accepts a transfer while the logic behind it is in reset:
``dout_valid`` is low from at most 8 core cycles after ``core_rst_n`` or
``adc_rst_n`` falls until the next start,
the AXI ready outputs are low during the configuration reset, and the
pass-through outputs zero during its reset.

A configuration reset needs ``core_clk`` to run. A low ``s_axi_aresetn`` is
also recorded by a core clock register that runs during a core reset, and the
configuration domain is then held in reset until at least four ``cfg_clk``
edges have passed after the divider starts. So releasing both resets
together at power-up resets the register file. The minimum length of a
configuration reset while ``core_clk`` runs is 4 core cycles.

Lane partition ports
--------------------

``tsc_lane`` has its ``adc`` ports on its south edge and every other port on
its north edge. Every core-domain input other than ``coef_swap``, the clocks,
the resets and the scan ports is registered on ``core_clk`` before use. Every
output is driven directly by a register.

===================  =====  ======  ===========================================
port                 dir    width   description
===================  =====  ======  ===========================================
``core_clk``         in     1       ungated core clock
``rx_clk``           in     1       core clock behind the root gate
``shadow_clk``       in     1       core clock behind this lane's shadow gate
``adc0_clk``,        in     1       local channel clocks (scan mux in the top)
``adc1_clk``
``adc0_data``,       in     12      local channel words
``adc1_data``
``adc0_valid``,      in     1       local channel valids
``adc1_valid``
``adc_rst_n``        in     1       raw adc reset, synchronized per channel
``core_rst_n``       in     1       synchronized core reset from the top's
                                    pipeline
``lane_index``       in     2       ``k``; tied at the top
``rx_enable``        in     1       retimed receive enable
``read_load``        in     1       start: load the read pointer
``read_pointer``     in     5       value loaded on a start
``wr_pointer``       out    10      synchronized binary write pointers:
                                    channel 0 at 4:0, channel 1 at 9:5
``writer_running``   out    2       synchronized writer-started flags
``fifo_overflow``    out    2       sticky, per local channel
``fifo_underflow``   out    2       sticky, per local channel
``valid_early``      out    2       sticky until the next adc reset
``status_clear``     in     1       clears overflow and underflow
``coef_write``       in     1       write a shadow set
``coef_select``      in     2       0: stage 1 set 0, 1: stage 1 set 1,
                                    2: stage 2, 3: stage 3
``coef_data``        in     12T     tap ``j`` at bits ``12j+11:12j``
``coef_swap``        in     1       copy every shadow set to its active set;
                                    not registered in the lane
``s1_data``          out    24      stage 1 output, sample ``k`` at 11:0,
                                    sample ``k + 4`` at 23:12
``s1_peer``          in     24      stage 1 output of lane ``k xor 2``
``s2_data``          out    24      stage 2 output, same packing
``s2_peers``         in     72      stage 2 outputs of the other three lanes
                                    in rising lane order: the lowest at 23:0
``s3_data``          out    24      stage 3 output, same packing
``s3_valid``         out    1       validity of ``s3_data``
``raw_data``         out    24      raw samples of the frame in ``s3_data``
``scan_in``          in     4       scan chain inputs
``scan_out``         out    4       scan chain outputs
``scan_en``          in     1       scan shift enable
===================  =====  ======  ===========================================

Lane clock pins
^^^^^^^^^^^^^^^

Each clock pin of a lane is fed by the top as below. In test mode
(``test_mode`` = 1, in shift and in capture) every pin carries ``scan_clk``
from the core root, and the adc pins take it through their muxes from a
branch that follows the lane's own core branch. The arrival window of each
pin, by mode and corner, is given in the Sagunto-TSC specification, section
Lane clock pins. The top is held to it, and the lane is closed with every
pin at one arrival.

==============  ==================================  ================================
pin             functional mode                     test mode
==============  ==================================  ================================
``core_clk``    ungated core clock from the hub     ``scan_clk``, ungated
``rx_clk``      core clock behind the root gate     ``scan_clk`` behind the root gate,
                                                    open while ``scan_en`` is 1
``shadow_clk``  core clock behind the lane's        ``scan_clk`` behind the same gate,
                shadow gate                         open while ``scan_en`` is 1
``adc0_clk``    ``adcN_clk`` of the lane's channel  the lane's core clock through the
``adc1_clk``    through its mux in the south strip  same mux, from a branch that
                                                    follows the lane's ``core_clk``
==============  ==================================  ================================

Lane timing at the core clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cycle numbers below count core clock edges inside the lane.

* ``wr_pointer`` at edge ``e`` is the binary form of the Gray write pointer
  that the first synchronizer stage sampled at edge ``e - 2``.
* ``read_load`` and ``read_pointer`` are registered at edge ``e``. At edge
  ``e + 1`` the read pointer register holds ``read_pointer``, and at edge
  ``e + 2`` the FIFO output register holds the word at that address.
* A frame is in the FIFO output register at edge ``t``. Its stage 1 output is
  in ``s1_data`` at ``t + 4``, its stage 2 output in ``s2_data`` at
  ``t + 8``, and its stage 3 output in ``s3_data`` with ``s3_valid`` and
  ``raw_data`` at ``t + 12``. The top's output register holds it at
  ``t + 13``.
* ``coef_write`` with ``coef_select`` and ``coef_data`` registered at edge
  ``e`` writes the shadow set at edge ``e + 1`` on ``shadow_clk``.
* ``coef_swap`` high before edge ``e`` makes every active set equal its
  shadow set from edge ``e`` on.
* ``rx_enable`` registered at edge ``e`` marks the frame that reaches the
  FIFO output register at edge ``e + 1``.

Coefficient swap timing
^^^^^^^^^^^^^^^^^^^^^^^

Every FIR of every lane switches at the same edge. Because the stages work on
different frames at that edge, the frame at which a stage first uses the new
set differs by stage. If stage 1 first uses the new set for frame ``g``,
stage 2 does so for frame ``g - 4`` and stage 3 for frame ``g - 8``. Output
frames before ``g - 8`` use only old sets. Because the windows of stages 2
and 3 reach back ``B`` frames, output frames use only new sets from
``g + B2 + B3`` on (``g + 2`` with 8 taps). The frames in between mix old
and new sets in a fixed, lane-independent way.

In release 1.1, and in eco1 with ``swap_in_gap`` at 0 when the swap was
requested, a swap acts as soon as it is due: requested, with the load engine
idle and no load pending. If the load engine is idle with no load pending
when the ``SWAP`` write is taken, and the root gate stays open, the output
register holds the first frame that uses a new set 8 core cycles after that.
The frames of a receive slot can then mix sets as above.

Swap in the gap (eco1)
~~~~~~~~~~~~~~~~~~~~~~

With ``swap_in_gap`` (``SWAP_CONTROL`` bit 0) at 1 when ``SWAP`` is written,
the swap acts only while the root gate is closed. Edges are counted on the
core clock:

* The field is copied into the core domain with each ``SWAP`` command, and
  the copy binds that swap. Only a core reset clears the copy. A later write
  of the field, or a configuration reset, does not change a swap that
  waits.
* A bound swap acts at the first edge ``e`` at which it is due and at which
  the root gate passes no ``rx_clk`` edge at ``e - 1`` or at ``e``. The
  active sets switch at ``e`` (``coef_swap`` is high before ``e``).
* If the retimed receive enable is registered low at edge ``F`` after a
  slot, the last ``rx_clk`` edge of the slot is at ``F + 16`` and the
  earliest swap edge is ``F + 18``. A gap needs the retimed enable low at
  17 edges, ``F`` to ``F + 16``, before a swap can act in it.
* If the retimed enable is registered high again at edge ``R``, the first
  ``rx_clk`` edge of the next slot is at ``R + 2``. A swap can act at
  ``R + 1`` at the latest; one that is not due by then waits for the next
  gap.
* Every valid output frame of a receive slot is therefore computed with one
  group of sets: the old one in the slots before the swap and the new one in
  every later slot. The last valid frame of a slot reaches the output
  register by ``F + 14``, and the first valid frame of the next slot reaches
  stage 1 after the swap edge.
* ``swap_pending`` stays high while a bound swap waits.

Register map
------------

Registers are 32 bits wide and RW registers reset to zero. RW registers
honour ``s_axi_wstrb`` per byte, and so do the W1C bits. Writes to RO
registers are ignored and answered OKAY. A write to a command register (WO)
acts whatever the strobes, and such a register reads as zero. An access to
an address that is not listed is answered SLVERR, with read data zero. Every
field not listed reads zero. ``EST_CONTROL`` reads back as written, and an
``N`` outside 4 to 16 acts as the nearest limit. ``s_axi_rdata`` is zero
while ``s_axi_rvalid`` is low.

=======  ================  ====  ============================================
offset   name              type  fields
=======  ================  ====  ============================================
0x0000   ``ID``            RO    0x54534301 in release 1.1, 0x54534302 in
                                 eco1
0x0004   ``STATUS``        RO/   see below
                           W1C
0x0008   ``TAPS``          RO    [3:0] taps per FIR; [8] 1 when a set takes
                                 two table words
0x0010   ``COEF_INDEX``    RW    [7:0] table word for ``COEF_WRITE``
0x0014   ``COEF_DATA0``    RW    table word bits 31:0
0x0018   ``COEF_DATA1``    RW    table word bits 63:32
0x001C   ``COEF_DATA2``    RW    table word bits 95:64
0x0020   ``COEF_WRITE``    WO    writes ``COEF_DATA2..0`` to table word
                                 ``COEF_INDEX``
0x0024   ``LOAD``          WO    [7:0] base word: loads every shadow set
                                 from the table
0x0028   ``SWAP``          WO    requests a coefficient swap
0x002C   ``SWAP_CONTROL``  RW    eco1 only (release 1.1: not listed, SLVERR):
                                 [0] ``swap_in_gap``, 1: a swap requested
                                 while it is 1 acts only with the root gate
                                 closed (section Coefficient swap timing)
0x0030   ``EST_CONTROL``   RW    [4:0] ``N``, 4 to 16 (other values act as
                                 the nearest); [8] source, 0 raw, 1 corrected
0x0034   ``EST_START``     WO    starts an estimation of ``2^N`` frames
0x0038   ``CAP_START``     WO    starts a capture of 512 frames
0x0080   ``EST_LO`` p      RO    accumulator ``p`` bits 31:0, at
                                 ``0x80 + 8p`` (p 0 to 7)
0x0084   ``EST_HI`` p      RO    accumulator ``p`` bits 39:32, sign
                                 extended, at ``0x84 + 8p``
0x2000   table window      RO    table word ``w`` bits ``32s+31:32s`` at
                                 ``0x2000 + 16w + 4s`` (s 0 to 2; s 3 reads
                                 zero, and so does s 3 of the capture
                                 window)
0x4000   capture window    RO    capture word ``w`` of lane ``k`` bits
                                 ``32s+31:32s`` at ``0x4000 + 0x1000k +
                                 16w + 4s``
=======  ================  ====  ============================================

``STATUS`` fields:

=======  ==================  ====  ==========================================
bits     name                type  meaning
=======  ==================  ====  ==========================================
7:0      ``fifo_overflow``   W1C   per converter channel
15:8     ``fifo_underflow``  W1C   per converter channel
23:16    ``valid_early``     RO    per converter channel, until adc reset
24       ``align_error``     W1C   pointer spread above 2 at a start
25       ``started``         RO    the read side runs
26       ``load_busy``       RO    a load or a table write is in progress
27       ``swap_pending``    RO    a swap waits for the load engine, or
                                   in eco1 for the root gate to close
28       ``cap_busy``        RO    a capture is in progress
29       ``cap_done``        RO    a capture has completed since its start
30       ``est_busy``        RO    an estimation is in progress
31       ``est_done``        RO    an estimation has completed since its
                                   start
=======  ==================  ====  ==========================================

A read whose address is taken after the write response of ``LOAD``,
``CAP_START`` or ``EST_START`` shows the command's busy bit set, and
``cap_done`` or ``est_done`` clear, until the command completes.

Coefficient table and load
^^^^^^^^^^^^^^^^^^^^^^^^^^

A table word holds tap ``j`` at bits ``12j+11:12j``. With more than 8 taps a
set takes two words, taps 0 to 7 in the first and tap ``8 + j`` at bits
``12j+11:12j`` of the second, whose other bits are ignored. The table then
holds 128 sets. A load copies 16 sets, in order, from the table words
starting at the base: the set at position ``4k + s`` goes to lane ``k``,
select ``s``. The table address wraps at 256.

The load engine is idle only when the last set has been written into its
lane's shadow registers, which includes the top's output register, the lane
input register and the shadow register cycle. ``load_busy`` covers that whole
time.

Requests that meet
^^^^^^^^^^^^^^^^^^

=============================  ==============================================
requests                       outcome
=============================  ==============================================
table write during a load      The write waits until the load has read its
                               last word, so the load reads the table as it
                               was when the load started.
swap during a load             The swap waits until the load engine is idle
                               and then acts. Every set is new.
load during a load             The second load waits and runs after the
                               first; ``LOAD`` holds one pending request,
                               and a later ``LOAD`` replaces its base. A
                               swap waits for a pending load too.
swap while a swap is pending   The requests merge into one swap. In eco1
                               the ``swap_in_gap`` value of the later
                               ``SWAP`` binds the merged swap if that
                               command reaches the core before the swap
                               acts. A swap requested with the field at 0
                               can act in mid-slot at any edge until then,
                               and a command that reaches the core in the
                               cycle in which the swap acts is taken into
                               it.
eco1: ``SWAP`` while a bound   The requests merge. A later ``SWAP`` with the
swap waits for a gap           field at 1 keeps the swap waiting for the
                               gap; one with the field at 0 lets it act as
                               soon as it is due, in mid-slot.
eco1: ``LOAD`` while a bound   The swap waits for the load as in release 1.1
swap waits                     (every set new), and then for the gap.
eco1: ``swap_in_gap`` written  The waiting swap stays bound and acts in the
0 while a bound swap waits     gap. The new value binds the next ``SWAP``.
eco1: core reset while a       The swap is dropped: ``swap_pending`` and the
bound swap waits               core copy of the field clear, and the active
                               sets reset to the identity.
eco1: configuration reset      ``SWAP_CONTROL`` reads 0 after the reset, but
alone while a bound swap       the swap stays bound and acts in the gap.
waits
eco1: a transmit slot shorter  The root gate does not close, so the swap does
than the root gate's delay     not act in that gap: the retimed enable must
                               be low at 17 edges (16 cycles of the gate's
                               delay and one of its enable register). The
                               swap waits for a longer gap. Without one it
                               waits until a ``SWAP`` with the field at 0 or
                               a core reset, and a ``LOAD`` written while it
                               waits is made active by it.
eco1: ``EST_START`` or         The estimation or capture takes the valid
``CAP_START`` while a bound    frames of the running slot with the old sets
swap waits                     and those of later slots with the new ones.
                               To take only new sets, start it once
                               ``swap_pending`` reads 0.
eco1: the receive enable       With the retimed enable registered high at
rising in the cycle in which   ``R``, a swap acts at ``R + 1`` at the latest.
the swap would act             One that would act at ``R + 2`` or later
                               waits, and the whole slot uses the old sets.
``CAP_START`` during a         The new command starts it again. Its done bit
capture, ``EST_START``         stays clear and the next 512 (or ``2^N``)
during an estimation           valid frames are taken, with an estimation's
                               accumulators cleared first.
capture write against an AXI   The capture write takes the SRAM; the read
read of that capture           waits for the next free cycle (at most two
                               cycles). It returns the word as stored then.
AXI read of the table during   The read waits until the load engine is idle.
a load
AXI read and write in the      The port serves one transfer at a time. A
same cycle                     write whose address or data is shown goes
                               ahead of a waiting read, so a read accepted
                               after a write returns the value that the
                               write left.
=============================  ==============================================

Capture
^^^^^^^

``CAP_START`` clears ``cap_done`` and captures 512 valid frames. The first is
the first valid frame that the output register holds 5 or more core cycles
after the write is taken (the later of its address and data handshakes), or
4 or more if a capture is still running one core cycle after that. A
capture word of lane ``k`` packs two consecutive captured frames, the earlier
one at bits 47:0. Within a frame's 48 bits: raw sample ``k`` at 11:0, raw
sample ``k + 4`` at 23:12, corrected sample ``k`` at 35:24 and corrected
sample ``k + 4`` at 47:36. Words 0 to 255 are written in order, then
``cap_busy`` falls and ``cap_done`` rises. Receive state qualifies only the
writes, so a capture can be read at any time.

Estimator
^^^^^^^^^

``EST_START`` clears the eight accumulators and ``est_done``, then adds
``2^N`` valid frames of the selected source. The first is the first valid
frame that the output register holds 6 or more core cycles after the write
is taken (the later of its address and data handshakes), or 5 or more if an
estimation is still running one core cycle after that. For ``p`` 0 to 6 each
frame adds ``s[p] * s[p+1]`` to accumulator ``p``. Accumulator 7 adds
sample 7 of the previous frame times sample 0 of the frame, only when the
previous frame was valid too. For the first counted frame, the previous
frame is the one just before it in the stream, counted or not. The accumulators are 40 bits, signed, and can
be read at any time.
