include = "signoff/sagunto_tsc.limits.toml"
design = "design.json"

[vars]
run = "base"
lane_views = "build/flow/tsc_lane/abstract"

[files]
synth = "build/flow/sagunto_tsc/synth/sagunto_tsc.v"
def = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.def"
gds = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagunto_tsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagunto_tsc.shift.sdc"]

# srams of the coefficient table and the capture buffers
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# hardened lane, from its own flow
[[macro]]
name = "tsc_lane"
lef = "$lane_views/tsc_lane.lef"
gds = "build/flow/tsc_lane/results/asap7/tsc_lane/$run/6_final.gds"
lib = { slow = "$lane_views/tsc_lane_slow.lib", typical = "$lane_views/tsc_lane_typical.lib", fast = "$lane_views/tsc_lane_fast.lib" }

# crossings
[[crossing]]
scheme = "other"
from = ["adc_rst_n"]
to = ["u_lane*.adc_rst_n"]
modes = ["func"]
reason = "each lane takes the raw adc reset into a two-flop synchronizer on each of its adc clocks, which the lane's own crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "s_axi_aresetn", "tx_rst_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer before any register of the top uses it"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and functional operation holds scan_en and test_mode at 0"
