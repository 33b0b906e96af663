source [file dirname [info script]]/pin_groups.tcl
source [file dirname [info script]]/top_plan.tcl

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_x0 + $die_x1) / 2.0}]
lassign [plan::master_size tsc_lane] lane_width lane_height

# south: each converter's ports right under the matching lane pins, so that
# they rise straight through the strip (lane k takes channels k and k + 4)
foreach lane {0 1 2 3} {
  lassign [plan::lane_origin $lane] lane_x lane_y
  foreach {local channel} [list 0 $lane 1 [expr {$lane + 4}]] {
    set span {}
    foreach pin [ports_of "adc${local}_data adc${local}_clk adc${local}_valid"] {
      lappend span [expr {$lane_x + [plan::lane_pin_x $pin]}]
    }
    set begin [expr {[tcl::mathfunc::min {*}$span] - 0.5}]
    set end [expr {[tcl::mathfunc::max {*}$span] + 0.5}]
    spread_groups bottom $begin $end [list \
      [ports_of "adc${channel}_data adc${channel}_clk adc${channel}_valid"]]
  }
}

# south: each lane's scan ports under that lane, below its own scan pins on
# the north edge, because in functional mode they keep the core ports' budget
# and a wire to a far edge does not fit in it
foreach lane {0 1 2 3} {
  lassign [plan::lane_origin $lane] lane_x lane_y
  set ports {}
  set span {}
  foreach name {scan_in scan_out} {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend ports "${name}\[[expr {4 * $lane + $chain}]\]"
      lappend span [expr {$lane_x + [plan::lane_pin_x "${name}\[$chain\]"]}]
    }
  }
  spread_groups bottom [expr {[tcl::mathfunc::min {*}$span] - 2.0}] \
    [expr {[tcl::mathfunc::max {*}$span] + 2.0}] [list $ports]
}

# south, centre channel: clocks, resets and test controls beside the root
lassign [plan::lane_origin 1] lane1_x lane1_y
lassign [plan::lane_origin 2] lane2_x lane2_y
spread_groups bottom [expr {$lane1_x + $lane_width}] $lane2_x [list \
  [ports_of {core_rst_n adc_rst_n test_mode scan_clk core_clk scan_en}]]

# north: samples k and k + 4 above lane k, valid and receive enable at the
# centre
foreach lane {0 1 2 3} {
  lassign [plan::lane_origin $lane] lane_x lane_y
  set bits {}
  foreach sample [list $lane [expr {$lane + 4}]] {
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend bits "dout_data\[[expr {12 * $sample + $bit}]\]"
    }
  }
  spread_groups top [expr {$lane_x + 2.0}] [expr {$lane_x + $lane_width - 2.0}] [list $bits]
}
spread_groups top [expr {$middle - 1.5}] [expr {$middle + 1.5}] [list \
  [ports_of {dout_valid tdd_rx_en}]]

# west and east: the pass-through bus at the height of the north band, where
# its two register columns stand, with the tx controls and the top's own scan
# ports below it on the west and the axi port below it on the east, beside the
# register file
set band [expr {[plan::sram_bottom] + [lindex [plan::master_size fakeram_256x64] 1]}]
spread_groups left [expr {$band + 1.0}] [expr {$die_y1 - 1.0}] [list [ports_of dac_in]]
spread_groups left [expr {[plan::lane_top]}] [expr {$band - 1.0}] [list \
  [ports_of {tx_clk tx_rst_n}] \
  [list {*}[lrange [port_bits scan_in] 16 19] {*}[lrange [port_bits scan_out] 16 19]]]
spread_groups right [expr {$band + 1.0}] [expr {$die_y1 - 1.0}] [list [ports_of dac_out]]
spread_groups right [expr {[plan::lane_top]}] [expr {$band - 1.0}] [list \
  [ports_of {cfg_clk_out s_axi_aresetn}] \
  [ports_of {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid
    s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready}] \
  [ports_of {s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid
    s_axi_rready}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
fix_pins
