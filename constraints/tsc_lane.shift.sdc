source /opt/signoff/sdc.tcl

# scan clock
# the top's scan muxes put scan_clk on every clock pin of the lane.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk shadow_clk adc0_clk adc1_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# scan_en is 1 for the whole of this mode, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port on the scan clock
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {
  adc0_data* adc0_valid adc1_data* adc1_valid adc_rst_n core_rst_n lane_index* rx_enable
  read_load read_pointer* status_clear coef_* s1_peer* s2_peers* scan_in*
}]
set_input_delay {*}$scan -max 5250 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5250 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
