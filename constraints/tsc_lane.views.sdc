source /opt/signoff/sdc.tcl

# grade
# the 1.0 GHz grade's period, lane budgets (ps) and timed scan inputs, unless
# a grade's own settings were read first
if {![info exists ::clock_period]} { set ::clock_period 1000 }
if {![info exists ::lane_port_delay]} { set ::lane_port_delay 635 }
if {![info exists ::lane_swap_delay]} { set ::lane_swap_delay 300 }
if {![info exists ::scan_in_setup_free]} { set ::scan_in_setup_free 0 }

# core clock
# The lane's constraints put the one core clock on all three pins. A timing
# view then ties every register to the core_clk pin and takes the worst
# transition at rx_clk and shadow_clk for its late arcs, so the hand-off views
# give each pin a clock of its own. The three keep the period and waveform of
# the core clock and are timed against each other as one clock.
create_clock -name core_clk -period $::clock_period [get_ports core_clk]
create_clock -name rx_clk -period $::clock_period [get_ports rx_clk]
create_clock -name shadow_clk -period $::clock_period [get_ports shadow_clk]

# converter clocks
create_clock -name adc0_clk -period $::clock_period [get_ports adc0_clk]
create_clock -name adc1_clk -period $::clock_period [get_ports adc1_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# loads
# No driving cell on the inputs, which the view writer would add to every arc.
set_load 10 [all_outputs]

# converter words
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
# as in the lane's own constraints: a grade may leave their setup untimed,
# since scan_en is held at 0 and no value at scan_in reaches a register
if {$::scan_in_setup_free} {
  set_false_path -setup -from [get_ports scan_in*]
}

# coefficient swap
set_input_delay {*}$core -max $::lane_swap_delay [get_ports coef_swap]
set_input_delay {*}$core -min 0 [get_ports coef_swap]

# outputs to the top and the peer lanes
set_output_delay {*}$core -max $::lane_port_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# raw adc reset
# Asynchronous at the pin, with a two-flop synchronizer on each channel's
# clock, as in the lane's constraints.
set_input_delay -clock adc0_clk -max 700 [get_ports adc_rst_n]
set_input_delay -clock adc0_clk -min 0 [get_ports adc_rst_n]
set_max_delay -ignore_clock_latency $::clock_period -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# fifo crossings
# Gray pointers and writer flags enter two-flop synchronizers on the core
# clock, and the words are read only after the synchronized pointer has
# passed them. The bound keeps them within one core cycle, to each of the
# three core clock pins.
set core_clocks [get_clocks {core_clk rx_clk shadow_clk}]
set_max_delay -ignore_clock_latency $::clock_period -from [get_clocks adc0_clk] -to $core_clocks
set_false_path -hold -from [get_clocks adc0_clk] -to $core_clocks
set_max_delay -ignore_clock_latency $::clock_period -from [get_clocks adc1_clk] -to $core_clocks
set_false_path -hold -from [get_clocks adc1_clk] -to $core_clocks
