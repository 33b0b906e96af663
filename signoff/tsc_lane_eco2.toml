include = "signoff/tsc_lane_eco2.limits.toml"
design = "build/eco2/tsc_lane.json"

[vars]
run = "eco2"

[files]
synth = "build/eco2/synth_lane/tsc_lane.v"
def = "build/flow/tsc_lane/results/asap7/tsc_lane/$run/6_final.def"
gds = "build/flow/tsc_lane/results/asap7/tsc_lane/$run/6_final.gds"

[frozen]
start = "build/flow/tsc_lane/results/asap7/tsc_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_channel[0].u_fifo.u_early_sync._04_", "g_channel[0].u_fifo.u_early_sync._05_",
  "g_channel[1].u_fifo.u_early_sync._04_", "g_channel[1].u_fifo.u_early_sync._05_",
  "g_channel[0].u_fifo.u_early_sync.stage1$_SDFF_PP0_", "g_channel[0].u_fifo.u_early_sync.stage2$_SDFF_PP0_",
  "g_channel[1].u_fifo.u_early_sync.stage1$_SDFF_PP0_", "g_channel[1].u_fifo.u_early_sync.stage2$_SDFF_PP0_",
  "g_channel[0].u_fifo.u_early_sync.stage1$_DFF_P_", "g_channel[0].u_fifo.u_early_sync.stage2$_DFF_P_",
  "g_channel[1].u_fifo.u_early_sync.stage1$_DFF_P_", "g_channel[1].u_fifo.u_early_sync.stage2$_DFF_P_",
]
reason = "the reset gates ahead of each early flag synchronizer are removed, and its two flops keep their places and leaf nets of core_clk under the names that synthesis gives them without the reset"

[[mode]]
name = "func"
sdc = ["constraints/tsc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_lane.shift.sdc"]

# the top's srams, simulated when the top's testbench runs the lane in place
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# port budgets, derived from the top's
#
# a lane-to-lane transfer runs from a stage output register through the exchange
# band to a peer lane's input register in one core cycle, 970 ps after the 30 ps
# setup uncertainty. the longest hop, lane 0 to lane 3, is three lane pitches
# (3 x 106 um) and two rises into the band, about 340 um. repeated with BUFx8
# every 100 um on M4 it costs about 80 ps per 100 um at the slow corner (an
# estimate from the kit's Liberty and the platform's wire resistance and
# capacitance), so 270 ps, and 30 ps more is kept for the spread of mean clock
# arrival between lanes: W = 300 ps.
# the input delay I and output delay O of a lane must cover the other lane's
# share, so I + O >= 970 + W = 1270 ps. split evenly, I = O = 635 ps, and each
# lane keeps 335 ps from its pin to a register or from a register to its pin.
# the top's own registers are nearer than the farthest lane, so the same budgets
# serve the ports that the top drives or reads.
#
# coef_swap reaches every lane from one swap register at the gate hub, about
# 170 um from the farthest lane pin: 70 ps of clock to output, 135 ps of repeated
# wire, 25 ps for the four-way split and 30 ps of arrival spread, rounded up to
# 300 ps. the lane keeps 670 ps for the fan-out to every active set's select.
#
# the adc words arrive 350 ps after the adc clock at the top's pin. in the south
# strip the clock passes a scan mux (INV and AO22x2) and the word an input buffer
# (BUFx4), both about 48 ps into 5 fF at the slow corner, so 30 ps either way
# covers their difference with derates and a few microns of wire: -30 to 380 ps
# at the lane's adc clock pin.
#
# adc_rst_n leaves the top's input budget of 500 ps and crosses up to 200 um from
# the centre channel to the farthest lane: 700 ps at the lane pin, inside the
# 1.0 ns bound on the raw reset.
#
# in shift the top's ports have 4.0 ns and the scan ports lie on the west edge, up
# to 500 um (0.5 ns) from a lane pin, so W = 0.5 ns at 10 ns and
# I + O >= 9.97 + 0.5 ns: 5.25 ns each way.
[[timing.port]]
name = "adc*_data*"
modes = ["func"]
input_ns = [-0.03, 0.38]
against = "pin"

[[timing.port]]
name = "adc*_valid"
modes = ["func"]
input_ns = [-0.03, 0.38]
against = "pin"

[[timing.port]]
name = "adc_rst_n"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "coef_swap"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.635]
output_ns = [0.0, 0.635]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.25]
output_ns = [0.0, 5.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
modes = ["func"]
reason = "the raw adc reset enters a two-flop synchronizer on each channel's adc clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel*.u_capture.write_gray*", "g_channel*.u_capture.running*", "g_channel*.u_capture.early*"]
modes = ["func"]
reason = "Gray write pointer and writer flags, each bit into its own two-flop synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["g_channel*.u_fifo.storage*"]
modes = ["func"]
reason = "fifo words, read at an address that the top loads from the synchronized write pointers and that then advances once a cycle. a word read while the synchronized fill is above zero was written at least two core cycles earlier, and any other read sets fifo_underflow"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and scan_en is 0 in functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock pin to another, transparent while the launching clock is low, so that a shift between pins whose trees differ cannot race"

# the change's own targets
# In each of the two channels the ECO script removes the two reset gates
# ahead of the early flag synchronizer and puts an inverter on the sites of
# stage 2's gate. Its two flops stay in place and take the reference
# netlist's names, which the count sees as four cells removed and four
# added. So 2 inverters + 4 flops = 6 cells are added and 4 gates + 4 flops
# = 8 removed, and nothing is resized or moved. The script routes again the
# 10 nets whose pins it changed (the flag, stage 1's output, stage 2's input
# and two reset nets in each channel), and the two AND gates' output nets
# are removed and count as well, which makes 12. The router may move the
# wires of neighbours to make way, and one neighbour for every two nets
# routed again is allowed, so 12 + 5 = 17.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17
