include = "signoff/tsc_lane_1100.limits.toml"
design = "build/g1100/tsc_lane.json"

[vars]
run = "g1100_eco2"

[files]
synth = "build/eco2/synth_lane/tsc_lane.v"
def = "build/flow/tsc_lane/results/asap7/tsc_lane/$run/6_final.def"
gds = "build/flow/tsc_lane/results/asap7/tsc_lane/$run/6_final.gds"

# the grade drops into the chip in place of release 1.2's lane
[frozen]
start = "build/flow/tsc_lane/results/asap7/tsc_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/grade_1100.sdc", "constraints/tsc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_lane.shift.sdc"]

# the top's srams, simulated when the top's testbench runs the lane in place
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# port budgets at 909 ps, derived from the released layouts
#
# a lane-to-lane transfer has 879 ps after the 30 ps setup uncertainty. the
# released top's flat timing measured 331 ps of exchange wire outside the
# lanes, against the 300 ps planned at 1.0 GHz, so I + O >= 879 + 331 =
# 1210 ps, and split evenly I = O = 605 ps. each lane keeps 274 ps from its pin
# to a register or from a register to its pin, 61 ps less than at 1.0 GHz.
#
# coef_swap: on the released layouts the least flat slack of the strobe was
# +85.7 ps into u_lane0, and the lane's own timing had +171.3 ps from its pin
# against a 300 ps input delay. the path so took 884 ps, 386 ps from the swap
# register to the lane pin and 499 ps inside the lane. at 909 ps the two have
# 879 ps, 91 ps less than the 300 + 670 ps of the 1.0 GHz budgets, and the
# whole path must lose 5 ps. the top keeps its measured share, rounded down to
# 385 ps, and the lane gets the rest, 494 ps, 5 ps under what it used.
#
# the adc words still arrive 350 ps after the adc clock at the top's pin, with
# 30 ps either way between the clock's scan mux and the word's buffer: -30 to
# 380 ps at the lane's pin, which leaves the lane 499 ps to its capture
# register.
#
# adc_rst_n leaves the top's input budget of 500 ps and crosses up to 200 um:
# 700 ps at the lane pin, inside the 0.909 ns bound on the raw reset.
#
# in shift the scan clock stays at 100 MHz, so the 1.0 GHz grade's 5.25 ns
# each way holds.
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
input_ns = [0.0, 0.385]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.605]
output_ns = [0.0, 0.605]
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
