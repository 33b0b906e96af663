Reset check and coverage
========================

The reset check simulates the RTL of ``sagunto_tsc`` in four states, with the
memory and cell models of ``tb/models``, so that every register starts
unknown. The bench ``tests/reset/reset_tb.sv`` runs every clock, pulses each
reset for its minimum length and then judges the top's ports alone. Nothing
inside the lanes is looked at, so a lane register without a reset (the FIR
and raw sample pipelines) is accepted as long as no port shows it.

The figures below come from ``make reset-check`` and ``make coverage`` on the
working tree over commit 59a0afb.

Runs
----

Each pulse spans exactly the minimum number of rising edges of its own clock:
one for ``core_rst_n``, ``adc_rst_n`` and ``tx_rst_n``, and four core edges
for ``s_axi_aresetn``, which the interface gives as the minimum configuration
reset.

=============  ==============================================================
run            resets
=============  ==============================================================
``apart``      core, adc, configuration and transmit resets one after the
               other, 30 core cycles apart, from a power-up with every reset
               high
``reverse``    the same in the opposite order, so the core reset comes last
``together``   all four low from power-up and released on one edge after
               four core cycles
=============  ==============================================================

From 24 core cycles after the resets that a group depends on, the bench
checks at every falling core clock edge that ``dout_valid``, ``cfg_clk_out``,
``scan_out``, the ready, valid and response outputs of the AXI4-Lite port are
known, that ``dout_data`` is known and zero while ``dout_valid`` is low, and
that ``s_axi_rdata`` is zero between reads. ``dac_out`` must be zero at the
fourth transmit edge of its reset, known from then on, and equal to
``dac_in`` two cycles late from the eighth edge after the release. The core
outputs are judged only after both the core and the adc resets, because the
read side starts from the writers' flags.

After the resets the converter raises every valid on one frame with random
samples, the receive enable goes high, and ``dout_valid`` must rise within
120 core cycles. Meanwhile the bench reads ``ID`` (``0x54534301``) and
``STATUS``, and writes and reads back ``EST_CONTROL``. ``cfg_clk_out`` must
give at least 20 rising edges. A watchdog ends the run at 5 us.

Results
-------

The first runs, on commit 59a0afb with the working tree's bench:

=================================  =====================  ======
run                                outcome                status
=================================  =====================  ======
``apart``                          ``RESET PASS``         pass
``reverse +status_flags``          ``RESET PASS``         pass
``together +status_flags``         ``RESET PASS``         pass
``together`` on the bad input      ``bvalid x``, fails    pass
``apart +status_flags``            ``STATUS`` read        fails
                                   ``0200xxxx``
=================================  =====================  ======

After the fix below (commit f1e757c) every order passes with
``+status_flags``. ``make reset-check`` runs the three orders with it and the
bad input, and fails unless every run prints its pass line and the copy
fails on the write response.

Bad input
^^^^^^^^^

The target writes a copy of ``rtl/axi_regs.sv`` into
``build/reset4/check/broken/`` with the line ``s_axi_bvalid <= 1'b0;``
removed from the reset branch, checks that exactly one line differs, and runs
the ``together`` order on it. The run fails from the first judged cycle::

   RESET FAIL 28.0 ns: write response unknown: bvalid x bresp 00

Three other failures were each seen once and are not repeated by the
target. With the simulator's name replaced by a missing file every run
printed ``reset ...: FAIL`` and make stopped with ``Error 1``. A copy of the
bench with the watchdog at 50 ns ended with ``RESET FAIL watchdog at 50.0 ns``
and exit 1. ``make coverage COVERAGE_LEVELS=bad:nonexistent`` stopped with
``SIGNOFF ERROR`` and ``Error 1``.

Fixed: fifo flags after the core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the core reset is released before the first adc reset, the writers'
flags are still unknown, so the read side can start from them and set
``fifo_overflow`` and ``fifo_underflow``. Both are sticky, and the later adc
reset clears neither, so ``STATUS`` bits 15:0 read unknown until a write of
ones clears them or a core reset comes. In silicon they can read as spurious
ones. The ``reverse`` and ``together`` orders leave them at zero.

The top now holds its copies of the flags and the lanes' flags clear from a
core reset until the read side starts (``status_hold`` in the alignment
control, commit f1e757c), so no check can run on unknown writer flags. The
``apart`` order then passes with ``+status_flags``, and the testbench's
twelve runs still pass.

Coverage
--------

``make coverage`` runs the sign-off coverage check of each level over all
twelve bench runs, with 4 jobs each (``signoff run signoff/sagunto_tsc.toml
--only coverage --out build/signoff/coverage-top -j 4``, then the same for
``signoff/tsc_lane.toml`` into ``coverage-lane``). Each took 57 to 65 s. The
target is 90% of lines and of branches.

=================  =====================  =====================  ======
level              lines                  branches               status
=================  =====================  =====================  ======
``sagunto_tsc``    99.86% (717 of 718)    99.68% (310 of 311)    pass
``tsc_lane``       100% (170 of 170)      100% (55 of 55)        pass
=================  =====================  =====================  ======

Each level left out 10 points in constant functions or in code that
parameters switch off. The only line not reached is
``rtl/axi_regs.sv:206``, the ``default: state <= IDLE;`` arm of the AXI state
machine. The state register holds 10 of 16 codes and no input leads to the
others. No exclusion was added, since both levels are above the target.

Not checked
-----------

* Reset pulses shorter than one clock edge, and a configuration reset with
  ``core_clk`` stopped, which the interface does not allow.
* Scan mode. ``test_mode`` and ``scan_en`` stay low, and ``scan_out`` is tied
  low in the RTL.
* Netlists. The check runs on the RTL alone.
* Reset pulses in mid-traffic in four states. The main bench's ``resets``
  and ``pulses`` runs apply them in two states only.
