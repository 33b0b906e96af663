source /opt/signoff/sdc.tcl

# grade
# the 1.0 GHz grade's period (ps) and timed scan inputs, unless a grade's own
# settings were read first
if {![info exists ::clock_period]} { set ::clock_period 1000 }
if {![info exists ::scan_in_setup_free]} { set ::scan_in_setup_free 0 }

# core clock
create_clock -name core_clk -period $::clock_period [get_ports core_clk]

# configuration clock
# cfg_clk is created on the output of its scan mux, one cell after the divider
# register, because a clock on the divider's own output stops the clock tree builder.
# synthesis names the pin through the kept hierarchy, the layout by its flat name.
set cfg_root [get_pins -quiet u_clock_reset.u_mux_cfg.u_cell/Y]
if {[llength $cfg_root] == 0} {
  set cfg_root [get_pins u_clock_reset/u_mux_cfg/u_cell/Y]
}
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_root

# forwarded configuration clock
# the AXI master runs on cfg_clk_out, so the AXI budgets count from its edge at the pin.
create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

# converter clocks
foreach channel {0 1 2 3 4 5 6 7} {
  create_clock -name adc${channel}_clk -period $::clock_period [get_ports adc${channel}_clk]
}

# transmit clock
create_clock -name tx_clk -period $::clock_period [get_ports tx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation
# test_mode is 0 outside scan shift, so every clock root takes its own clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside scan shift, so the clock gates follow their enables and the
# scan flops take their data pins.
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs only while the chains shift, and no root selects it here.
set_case_analysis 0 [get_ports scan_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have a typical view only, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# converter words
# the converter abuts and sends its clock with the words, so they count from the
# adc clock pin rather than from the mean arrival.
foreach channel {0 1 2 3 4 5 6 7} {
  set words [get_ports "adc${channel}_data* adc${channel}_valid"]
  set_input_delay -clock adc${channel}_clk -max 350 $words
  set_input_delay -clock adc${channel}_clk -min 0 $words
}

# receive enable and corrected output
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 550 [get_ports tdd_rx_en]
set_input_delay {*}$core -min 0 [get_ports tdd_rx_en]
set_output_delay {*}$core -max 450 [get_ports {dout_data* dout_valid}]
set_output_delay {*}$core -min 0 [get_ports {dout_data* dout_valid}]

# axi on the forwarded clock
set axi_inputs [get_ports {
  s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid
}]
set_input_delay -clock cfg_clk_out -max 1000 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 1000 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs

# pass-through
set tx [at_mean_arrival tx_clk]
set_input_delay {*}$tx -max 400 [get_ports dac_in*]
set_input_delay {*}$tx -min 0 [get_ports dac_in*]
set_output_delay {*}$tx -max 400 [get_ports dac_out*]
set_output_delay {*}$tx -min 0 [get_ports dac_out*]

# scan ports, idle here
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan inputs in functional operation
# scan_en is held at 0 outside scan shift, so every scan flop takes its data
# pin and no value at scan_in reaches a register; the layout's equivalence
# with the RTL, whose scan inputs are unread, is proved with scan_en at 0. A
# grade whose period leaves the first hop of a chain short, once shift mode
# has its hold delay on it, sets scan_in_setup_free to leave the setup of
# these paths untimed here. Their hold stays timed.
if {$::scan_in_setup_free} {
  set_false_path -setup -from [get_ports scan_in*]
}

# raw resets
# their budget counts from the clock pin, not from the mean arrival, because the
# bound below drops the capture clock's latency and the launch must not carry it.
set core_resets [get_ports {core_rst_n adc_rst_n s_axi_aresetn}]
set_input_delay -clock core_clk -max 500 $core_resets
set_input_delay -clock core_clk -min 0 $core_resets
set_input_delay -clock tx_clk -max 500 [get_ports tx_rst_n]
set_input_delay -clock tx_clk -min 0 [get_ports tx_rst_n]
# every raw reset is asynchronous at its pin and reaches registers only through
# two-flop synchronizers, in the lanes too, so it is bounded rather than timed
# against one clock.
set_max_delay -ignore_clock_latency $::clock_period -from [get_ports {core_rst_n adc_rst_n s_axi_aresetn tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n s_axi_aresetn tx_rst_n}]
