source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# forwarded scan clock
# the cfg scan mux passes scan_clk here, and it leaves the block at cfg_clk_out.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# test_mode is 1 for the whole of this mode, so every clock root, the cfg mux
# included, takes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 for the whole of this mode, so every clock gate is open and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# the functional clock pins reach no register while test_mode is 1.
set_case_analysis 0 [get_ports {core_clk adc0_clk adc1_clk adc2_clk adc3_clk adc4_clk adc5_clk adc6_clk adc7_clk tx_clk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have a typical view only, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port on the scan clock
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {
  scan_in* adc*_data* adc*_valid tdd_rx_en dac_in*
  s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready
}]
set outputs [get_ports {
  scan_out* dout_data* dout_valid dac_out* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
  s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid
}]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# raw resets
# timed on the scan clock like every other port, hold included. their
# synchronizers are clocked after the mean arrival, so the flow delays each
# reset input at the endpoints that would miss hold.
set resets [get_ports {core_rst_n adc_rst_n s_axi_aresetn tx_rst_n}]
set_input_delay {*}$scan -max 4000 $resets
set_input_delay {*}$scan -min 0 $resets
