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

# supply bumps
# one bump of each rail every 50 um, vss offset by 25 um in both directions,
# each fed at nine points along its M9 strap under the 16 um pad. written by
# make bump-sources from the routed top, which fails while these lines differ.
[power]
sources.VDD = [["M9", 18.956, 10.102], ["M9", 18.956, 12.102], ["M9", 18.956, 14.102], ["M9", 18.956, 16.102], ["M9", 18.956, 18.102], ["M9", 18.956, 20.102], ["M9", 18.956, 22.102], ["M9", 18.956, 24.102], ["M9", 18.956, 26.102], ["M9", 18.956, 60.102], ["M9", 18.956, 62.102], ["M9", 18.956, 64.102], ["M9", 18.956, 66.102], ["M9", 18.956, 68.102], ["M9", 18.956, 70.102], ["M9", 18.956, 72.102], ["M9", 18.956, 74.102], ["M9", 18.956, 76.102], ["M9", 18.956, 110.102], ["M9", 18.956, 112.102], ["M9", 18.956, 114.102], ["M9", 18.956, 116.102], ["M9", 18.956, 118.102], ["M9", 18.956, 120.102], ["M9", 18.956, 122.102], ["M9", 18.956, 124.102], ["M9", 18.956, 126.102], ["M9", 18.956, 160.102], ["M9", 18.956, 162.102], ["M9", 18.956, 164.102], ["M9", 18.956, 166.102], ["M9", 18.956, 168.102], ["M9", 18.956, 170.102], ["M9", 18.956, 172.102], ["M9", 68.956, 10.102], ["M9", 68.956, 12.102], ["M9", 68.956, 14.102], ["M9", 68.956, 16.102], ["M9", 68.956, 18.102], ["M9", 68.956, 20.102], ["M9", 68.956, 22.102], ["M9", 68.956, 24.102], ["M9", 68.956, 26.102], ["M9", 68.956, 60.102], ["M9", 68.956, 62.102], ["M9", 68.956, 64.102], ["M9", 68.956, 66.102], ["M9", 68.956, 68.102], ["M9", 68.956, 70.102], ["M9", 68.956, 72.102], ["M9", 68.956, 74.102], ["M9", 68.956, 76.102], ["M9", 68.956, 110.102], ["M9", 68.956, 112.102], ["M9", 68.956, 114.102], ["M9", 68.956, 116.102], ["M9", 68.956, 118.102], ["M9", 68.956, 120.102], ["M9", 68.956, 122.102], ["M9", 68.956, 124.102], ["M9", 68.956, 126.102], ["M9", 68.956, 160.102], ["M9", 68.956, 162.102], ["M9", 68.956, 164.102], ["M9", 68.956, 166.102], ["M9", 68.956, 168.102], ["M9", 68.956, 170.102], ["M9", 68.956, 172.102], ["M9", 118.956, 10.102], ["M9", 118.956, 12.102], ["M9", 118.956, 14.102], ["M9", 118.956, 16.102], ["M9", 118.956, 18.102], ["M9", 118.956, 20.102], ["M9", 118.956, 22.102], ["M9", 118.956, 24.102], ["M9", 118.956, 26.102], ["M9", 118.956, 60.102], ["M9", 118.956, 62.102], ["M9", 118.956, 64.102], ["M9", 118.956, 66.102], ["M9", 118.956, 68.102], ["M9", 118.956, 70.102], ["M9", 118.956, 72.102], ["M9", 118.956, 74.102], ["M9", 118.956, 76.102], ["M9", 118.956, 110.102], ["M9", 118.956, 112.102], ["M9", 118.956, 114.102], ["M9", 118.956, 116.102], ["M9", 118.956, 118.102], ["M9", 118.956, 120.102], ["M9", 118.956, 122.102], ["M9", 118.956, 124.102], ["M9", 118.956, 126.102], ["M9", 118.956, 160.102], ["M9", 118.956, 162.102], ["M9", 118.956, 164.102], ["M9", 118.956, 166.102], ["M9", 118.956, 168.102], ["M9", 118.956, 170.102], ["M9", 118.956, 172.102], ["M9", 168.956, 10.102], ["M9", 168.956, 12.102], ["M9", 168.956, 14.102], ["M9", 168.956, 16.102], ["M9", 168.956, 18.102], ["M9", 168.956, 20.102], ["M9", 168.956, 22.102], ["M9", 168.956, 24.102], ["M9", 168.956, 26.102], ["M9", 168.956, 60.102], ["M9", 168.956, 62.102], ["M9", 168.956, 64.102], ["M9", 168.956, 66.102], ["M9", 168.956, 68.102], ["M9", 168.956, 70.102], ["M9", 168.956, 72.102], ["M9", 168.956, 74.102], ["M9", 168.956, 76.102], ["M9", 168.956, 110.102], ["M9", 168.956, 112.102], ["M9", 168.956, 114.102], ["M9", 168.956, 116.102], ["M9", 168.956, 118.102], ["M9", 168.956, 120.102], ["M9", 168.956, 122.102], ["M9", 168.956, 124.102], ["M9", 168.956, 126.102], ["M9", 168.956, 160.102], ["M9", 168.956, 162.102], ["M9", 168.956, 164.102], ["M9", 168.956, 166.102], ["M9", 168.956, 168.102], ["M9", 168.956, 170.102], ["M9", 168.956, 172.102], ["M9", 218.956, 10.102], ["M9", 218.956, 12.102], ["M9", 218.956, 14.102], ["M9", 218.956, 16.102], ["M9", 218.956, 18.102], ["M9", 218.956, 20.102], ["M9", 218.956, 22.102], ["M9", 218.956, 24.102], ["M9", 218.956, 26.102], ["M9", 218.956, 60.102], ["M9", 218.956, 62.102], ["M9", 218.956, 64.102], ["M9", 218.956, 66.102], ["M9", 218.956, 68.102], ["M9", 218.956, 70.102], ["M9", 218.956, 72.102], ["M9", 218.956, 74.102], ["M9", 218.956, 76.102], ["M9", 218.956, 110.102], ["M9", 218.956, 112.102], ["M9", 218.956, 114.102], ["M9", 218.956, 116.102], ["M9", 218.956, 118.102], ["M9", 218.956, 120.102], ["M9", 218.956, 122.102], ["M9", 218.956, 124.102], ["M9", 218.956, 126.102], ["M9", 218.956, 160.102], ["M9", 218.956, 162.102], ["M9", 218.956, 164.102], ["M9", 218.956, 166.102], ["M9", 218.956, 168.102], ["M9", 218.956, 170.102], ["M9", 218.956, 172.102], ["M9", 268.956, 10.102], ["M9", 268.956, 12.102], ["M9", 268.956, 14.102], ["M9", 268.956, 16.102], ["M9", 268.956, 18.102], ["M9", 268.956, 20.102], ["M9", 268.956, 22.102], ["M9", 268.956, 24.102], ["M9", 268.956, 26.102], ["M9", 268.956, 60.102], ["M9", 268.956, 62.102], ["M9", 268.956, 64.102], ["M9", 268.956, 66.102], ["M9", 268.956, 68.102], ["M9", 268.956, 70.102], ["M9", 268.956, 72.102], ["M9", 268.956, 74.102], ["M9", 268.956, 76.102], ["M9", 268.956, 110.102], ["M9", 268.956, 112.102], ["M9", 268.956, 114.102], ["M9", 268.956, 116.102], ["M9", 268.956, 118.102], ["M9", 268.956, 120.102], ["M9", 268.956, 122.102], ["M9", 268.956, 124.102], ["M9", 268.956, 126.102], ["M9", 268.956, 160.102], ["M9", 268.956, 162.102], ["M9", 268.956, 164.102], ["M9", 268.956, 166.102], ["M9", 268.956, 168.102], ["M9", 268.956, 170.102], ["M9", 268.956, 172.102], ["M9", 318.956, 10.102], ["M9", 318.956, 12.102], ["M9", 318.956, 14.102], ["M9", 318.956, 16.102], ["M9", 318.956, 18.102], ["M9", 318.956, 20.102], ["M9", 318.956, 22.102], ["M9", 318.956, 24.102], ["M9", 318.956, 26.102], ["M9", 318.956, 60.102], ["M9", 318.956, 62.102], ["M9", 318.956, 64.102], ["M9", 318.956, 66.102], ["M9", 318.956, 68.102], ["M9", 318.956, 70.102], ["M9", 318.956, 72.102], ["M9", 318.956, 74.102], ["M9", 318.956, 76.102], ["M9", 318.956, 110.102], ["M9", 318.956, 112.102], ["M9", 318.956, 114.102], ["M9", 318.956, 116.102], ["M9", 318.956, 118.102], ["M9", 318.956, 120.102], ["M9", 318.956, 122.102], ["M9", 318.956, 124.102], ["M9", 318.956, 126.102], ["M9", 318.956, 160.102], ["M9", 318.956, 162.102], ["M9", 318.956, 164.102], ["M9", 318.956, 166.102], ["M9", 318.956, 168.102], ["M9", 318.956, 170.102], ["M9", 318.956, 172.102], ["M9", 368.956, 10.102], ["M9", 368.956, 12.102], ["M9", 368.956, 14.102], ["M9", 368.956, 16.102], ["M9", 368.956, 18.102], ["M9", 368.956, 20.102], ["M9", 368.956, 22.102], ["M9", 368.956, 24.102], ["M9", 368.956, 26.102], ["M9", 368.956, 60.102], ["M9", 368.956, 62.102], ["M9", 368.956, 64.102], ["M9", 368.956, 66.102], ["M9", 368.956, 68.102], ["M9", 368.956, 70.102], ["M9", 368.956, 72.102], ["M9", 368.956, 74.102], ["M9", 368.956, 76.102], ["M9", 368.956, 110.102], ["M9", 368.956, 112.102], ["M9", 368.956, 114.102], ["M9", 368.956, 116.102], ["M9", 368.956, 118.102], ["M9", 368.956, 120.102], ["M9", 368.956, 122.102], ["M9", 368.956, 124.102], ["M9", 368.956, 126.102], ["M9", 368.956, 160.102], ["M9", 368.956, 162.102], ["M9", 368.956, 164.102], ["M9", 368.956, 166.102], ["M9", 368.956, 168.102], ["M9", 368.956, 170.102], ["M9", 368.956, 172.102], ["M9", 418.956, 10.102], ["M9", 418.956, 12.102], ["M9", 418.956, 14.102], ["M9", 418.956, 16.102], ["M9", 418.956, 18.102], ["M9", 418.956, 20.102], ["M9", 418.956, 22.102], ["M9", 418.956, 24.102], ["M9", 418.956, 26.102], ["M9", 418.956, 60.102], ["M9", 418.956, 62.102], ["M9", 418.956, 64.102], ["M9", 418.956, 66.102], ["M9", 418.956, 68.102], ["M9", 418.956, 70.102], ["M9", 418.956, 72.102], ["M9", 418.956, 74.102], ["M9", 418.956, 76.102], ["M9", 418.956, 110.102], ["M9", 418.956, 112.102], ["M9", 418.956, 114.102], ["M9", 418.956, 116.102], ["M9", 418.956, 118.102], ["M9", 418.956, 120.102], ["M9", 418.956, 122.102], ["M9", 418.956, 124.102], ["M9", 418.956, 126.102], ["M9", 418.956, 160.102], ["M9", 418.956, 162.102], ["M9", 418.956, 164.102], ["M9", 418.956, 166.102], ["M9", 418.956, 168.102], ["M9", 418.956, 170.102], ["M9", 418.956, 172.102]]
sources.VSS = [["M9", 43.956, 35.102], ["M9", 43.956, 37.102], ["M9", 43.956, 39.102], ["M9", 43.956, 41.102], ["M9", 43.956, 43.102], ["M9", 43.956, 45.102], ["M9", 43.956, 47.102], ["M9", 43.956, 49.102], ["M9", 43.956, 51.102], ["M9", 43.956, 85.102], ["M9", 43.956, 87.102], ["M9", 43.956, 89.102], ["M9", 43.956, 91.102], ["M9", 43.956, 93.102], ["M9", 43.956, 95.102], ["M9", 43.956, 97.102], ["M9", 43.956, 99.102], ["M9", 43.956, 101.102], ["M9", 43.956, 135.102], ["M9", 43.956, 137.102], ["M9", 43.956, 139.102], ["M9", 43.956, 141.102], ["M9", 43.956, 143.102], ["M9", 43.956, 145.102], ["M9", 43.956, 147.102], ["M9", 43.956, 149.102], ["M9", 43.956, 151.102], ["M9", 93.956, 35.102], ["M9", 93.956, 37.102], ["M9", 93.956, 39.102], ["M9", 93.956, 41.102], ["M9", 93.956, 43.102], ["M9", 93.956, 45.102], ["M9", 93.956, 47.102], ["M9", 93.956, 49.102], ["M9", 93.956, 51.102], ["M9", 93.956, 85.102], ["M9", 93.956, 87.102], ["M9", 93.956, 89.102], ["M9", 93.956, 91.102], ["M9", 93.956, 93.102], ["M9", 93.956, 95.102], ["M9", 93.956, 97.102], ["M9", 93.956, 99.102], ["M9", 93.956, 101.102], ["M9", 93.956, 135.102], ["M9", 93.956, 137.102], ["M9", 93.956, 139.102], ["M9", 93.956, 141.102], ["M9", 93.956, 143.102], ["M9", 93.956, 145.102], ["M9", 93.956, 147.102], ["M9", 93.956, 149.102], ["M9", 93.956, 151.102], ["M9", 143.956, 35.102], ["M9", 143.956, 37.102], ["M9", 143.956, 39.102], ["M9", 143.956, 41.102], ["M9", 143.956, 43.102], ["M9", 143.956, 45.102], ["M9", 143.956, 47.102], ["M9", 143.956, 49.102], ["M9", 143.956, 51.102], ["M9", 143.956, 85.102], ["M9", 143.956, 87.102], ["M9", 143.956, 89.102], ["M9", 143.956, 91.102], ["M9", 143.956, 93.102], ["M9", 143.956, 95.102], ["M9", 143.956, 97.102], ["M9", 143.956, 99.102], ["M9", 143.956, 101.102], ["M9", 143.956, 135.102], ["M9", 143.956, 137.102], ["M9", 143.956, 139.102], ["M9", 143.956, 141.102], ["M9", 143.956, 143.102], ["M9", 143.956, 145.102], ["M9", 143.956, 147.102], ["M9", 143.956, 149.102], ["M9", 143.956, 151.102], ["M9", 193.956, 35.102], ["M9", 193.956, 37.102], ["M9", 193.956, 39.102], ["M9", 193.956, 41.102], ["M9", 193.956, 43.102], ["M9", 193.956, 45.102], ["M9", 193.956, 47.102], ["M9", 193.956, 49.102], ["M9", 193.956, 51.102], ["M9", 193.956, 85.102], ["M9", 193.956, 87.102], ["M9", 193.956, 89.102], ["M9", 193.956, 91.102], ["M9", 193.956, 93.102], ["M9", 193.956, 95.102], ["M9", 193.956, 97.102], ["M9", 193.956, 99.102], ["M9", 193.956, 101.102], ["M9", 193.956, 135.102], ["M9", 193.956, 137.102], ["M9", 193.956, 139.102], ["M9", 193.956, 141.102], ["M9", 193.956, 143.102], ["M9", 193.956, 145.102], ["M9", 193.956, 147.102], ["M9", 193.956, 149.102], ["M9", 193.956, 151.102], ["M9", 243.956, 35.102], ["M9", 243.956, 37.102], ["M9", 243.956, 39.102], ["M9", 243.956, 41.102], ["M9", 243.956, 43.102], ["M9", 243.956, 45.102], ["M9", 243.956, 47.102], ["M9", 243.956, 49.102], ["M9", 243.956, 51.102], ["M9", 243.956, 85.102], ["M9", 243.956, 87.102], ["M9", 243.956, 89.102], ["M9", 243.956, 91.102], ["M9", 243.956, 93.102], ["M9", 243.956, 95.102], ["M9", 243.956, 97.102], ["M9", 243.956, 99.102], ["M9", 243.956, 101.102], ["M9", 243.956, 135.102], ["M9", 243.956, 137.102], ["M9", 243.956, 139.102], ["M9", 243.956, 141.102], ["M9", 243.956, 143.102], ["M9", 243.956, 145.102], ["M9", 243.956, 147.102], ["M9", 243.956, 149.102], ["M9", 243.956, 151.102], ["M9", 293.956, 35.102], ["M9", 293.956, 37.102], ["M9", 293.956, 39.102], ["M9", 293.956, 41.102], ["M9", 293.956, 43.102], ["M9", 293.956, 45.102], ["M9", 293.956, 47.102], ["M9", 293.956, 49.102], ["M9", 293.956, 51.102], ["M9", 293.956, 85.102], ["M9", 293.956, 87.102], ["M9", 293.956, 89.102], ["M9", 293.956, 91.102], ["M9", 293.956, 93.102], ["M9", 293.956, 95.102], ["M9", 293.956, 97.102], ["M9", 293.956, 99.102], ["M9", 293.956, 101.102], ["M9", 293.956, 135.102], ["M9", 293.956, 137.102], ["M9", 293.956, 139.102], ["M9", 293.956, 141.102], ["M9", 293.956, 143.102], ["M9", 293.956, 145.102], ["M9", 293.956, 147.102], ["M9", 293.956, 149.102], ["M9", 293.956, 151.102], ["M9", 343.956, 35.102], ["M9", 343.956, 37.102], ["M9", 343.956, 39.102], ["M9", 343.956, 41.102], ["M9", 343.956, 43.102], ["M9", 343.956, 45.102], ["M9", 343.956, 47.102], ["M9", 343.956, 49.102], ["M9", 343.956, 51.102], ["M9", 343.956, 85.102], ["M9", 343.956, 87.102], ["M9", 343.956, 89.102], ["M9", 343.956, 91.102], ["M9", 343.956, 93.102], ["M9", 343.956, 95.102], ["M9", 343.956, 97.102], ["M9", 343.956, 99.102], ["M9", 343.956, 101.102], ["M9", 343.956, 135.102], ["M9", 343.956, 137.102], ["M9", 343.956, 139.102], ["M9", 343.956, 141.102], ["M9", 343.956, 143.102], ["M9", 343.956, 145.102], ["M9", 343.956, 147.102], ["M9", 343.956, 149.102], ["M9", 343.956, 151.102], ["M9", 393.956, 35.102], ["M9", 393.956, 37.102], ["M9", 393.956, 39.102], ["M9", 393.956, 41.102], ["M9", 393.956, 43.102], ["M9", 393.956, 45.102], ["M9", 393.956, 47.102], ["M9", 393.956, 49.102], ["M9", 393.956, 51.102], ["M9", 393.956, 85.102], ["M9", 393.956, 87.102], ["M9", 393.956, 89.102], ["M9", 393.956, 91.102], ["M9", 393.956, 93.102], ["M9", 393.956, 95.102], ["M9", 393.956, 97.102], ["M9", 393.956, 99.102], ["M9", 393.956, 101.102], ["M9", 393.956, 135.102], ["M9", 393.956, 137.102], ["M9", 393.956, 139.102], ["M9", 393.956, 141.102], ["M9", 393.956, 143.102], ["M9", 393.956, 145.102], ["M9", 393.956, 147.102], ["M9", 393.956, 149.102], ["M9", 393.956, 151.102]]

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

# axi byte address
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are word aligned and bits 1:0 are ignored, as the interface's AXI4-Lite section states"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock region to another, transparent while the launching clock is low, so that a shift between regions whose trees differ cannot race"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and functional operation holds scan_en and test_mode at 0"
