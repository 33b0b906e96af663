source /opt/signoff/sdc.tcl

# grade
# the 1.0 GHz grade's period, lane budgets (ps) and timed scan inputs, unless
# a grade's own settings were read first
if {![info exists ::clock_period]} { set ::clock_period 1000 }
if {![info exists ::lane_port_delay]} { set ::lane_port_delay 635 }
if {![info exists ::lane_swap_delay]} { set ::lane_swap_delay 300 }
if {![info exists ::scan_in_setup_free]} { set ::scan_in_setup_free 0 }

# core clock
# the three pins carry the one core clock from the gate hub: core_clk ungated,
# rx_clk behind the root gate and shadow_clk behind this lane's shadow gate.
create_clock -name core_clk -period $::clock_period [get_ports {core_clk rx_clk shadow_clk}]

# converter clocks
create_clock -name adc0_clk -period $::clock_period [get_ports adc0_clk]
create_clock -name adc1_clk -period $::clock_period [get_ports adc1_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation
# scan_en is 0 outside scan shift, so every scan flop takes its data pin.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# converter words
# counted from the adc clock pin. the top's clock mux and word buffer may differ
# by 30 ps either way, so the earliest word comes before the clock.
set_input_delay -clock adc0_clk -max 380 [get_ports {adc0_data* adc0_valid}]
set_input_delay -clock adc0_clk -min -30 [get_ports {adc0_data* adc0_valid}]
set_input_delay -clock adc1_clk -max 380 [get_ports {adc1_data* adc1_valid}]
set_input_delay -clock adc1_clk -min -30 [get_ports {adc1_data* adc1_valid}]

# inputs from the top and the peer lanes
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {
  core_rst_n lane_index* rx_enable read_load read_pointer* status_clear
  coef_write coef_select* coef_data* s1_peer* s2_peers* scan_in*
}]
set_input_delay {*}$core -max $::lane_port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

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

# coefficient swap
# coef_swap has no lane register and fans out to every active set's select, so
# the top keeps only its swap register and the repeated wire to the pin.
set_input_delay {*}$core -max $::lane_swap_delay [get_ports coef_swap]
set_input_delay {*}$core -min 0 [get_ports coef_swap]

# outputs to the top and the peer lanes
set_output_delay {*}$core -max $::lane_port_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# raw adc reset
set_input_delay -clock adc0_clk -max 700 [get_ports adc_rst_n]
set_input_delay -clock adc0_clk -min 0 [get_ports adc_rst_n]
# adc_rst_n is asynchronous at the pin and enters a two-flop synchronizer on
# each channel's clock, so it is bounded rather than timed against adc0_clk.
set_max_delay -ignore_clock_latency $::clock_period -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# fifo crossings
# each channel's Gray write pointer and writer flags enter two-flop synchronizers
# on core_clk, and its words are read only after the synchronized pointer has
# passed them. the bound keeps the Gray bits and the words within one core cycle.
set_max_delay -ignore_clock_latency $::clock_period -from [get_clocks adc0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc0_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $::clock_period -from [get_clocks adc1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc1_clk] -to [get_clocks core_clk]
