# Sagunto-TSC top level after its second functional change (eco2, on
# eco1's top): the specification's limits of the top, unchanged. The
# change's own targets (cells added, cells moved, nets rerouted) stand in
# its configuration.
kind = "block"
kit = "asap7"
cells = 28000                     # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.7                 # the top's share of 2% per rail; a lane holds 0.3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"           # M8 and M9 carry the chip's power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5 }

[timing]
max_delay_ns = 1.0                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "cfg_clk*"                 # divided by two on block from core_clk, and its forwarded copy
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                        # core_clk, adc0_clk to adc7_clk, tx_clk
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                        # scan_clk, scan shift only
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*_rst_n"                  # core_rst_n, adc_rst_n, tx_rst_n: asynchronous, each into two-flop synchronizers
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = "s_axi_aresetn"            # asynchronous like the other raw resets, so it stands before s_axi_*
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = "adc*_data*"               # sub-ADC words, south; the converter abuts and sends its clock with them
modes = ["func"]
input_ns = [0.0, 0.35]
against = "pin"

[[timing.port]]
name = "adc*_valid"
modes = ["func"]
input_ns = [0.0, 0.35]
against = "pin"

[[timing.port]]
name = "dout_*"                   # corrected output to the digital downconverter, north
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "tdd_rx_en"                # TDD receive enable, north
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axi_*"                  # AXI4-Lite on cfg_clk, east
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "dac_*"                    # transmit pass-through on tx_clk, west in, east out
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle of the sustained workload
min = 8.0

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles: sub-ADC capture to output register
max = 26

[[goal]]
figure = "die_area_um2"              # the outline at RTL freeze: 437.91 x 175.15 um, 2.5:1, 52% utilization
max = 76702
