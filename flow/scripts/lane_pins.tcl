source [file dirname [info script]]/pin_groups.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2.0}]
set corner 1.0

# south: each converter channel under its own half, the raw adc reset
# between them, nearest to the centre channel's reset pin of the top
spread_groups bottom $corner [expr {$middle - $corner}] [list \
  [ports_of {adc0_data adc0_clk adc0_valid}]]
spread_groups bottom [expr {$middle - 0.5}] [expr {$middle + 0.5}] [list \
  [ports_of adc_rst_n]]
spread_groups bottom [expr {$middle + $corner}] [expr {$width - $corner}] [list \
  [ports_of {adc1_data adc1_clk adc1_valid}]]

# north, west half: the exchange buses, which run along the band above
spread_groups top $corner [expr {$middle - 1.0}] [list \
  [ports_of s1_peer] \
  [ports_of s1_data] \
  [ports_of s2_peers] \
  [ports_of s2_data]]

# north, middle: the three clock pins side by side
spread_groups top [expr {$middle - 1.0}] [expr {$middle + 1.0}] [list \
  [ports_of {shadow_clk core_clk rx_clk}]]

# north, east half: the output column, which rises to the capture pair,
# the estimator and the output register, then control and coefficients
spread_groups top [expr {$middle + 1.0}] [expr {$width - $corner}] [list \
  [ports_of {s3_data s3_valid raw_data}] \
  [ports_of {wr_pointer writer_running fifo_overflow fifo_underflow valid_early}] \
  [ports_of {core_rst_n lane_index rx_enable read_load read_pointer status_clear}] \
  [ports_of {scan_en scan_in scan_out}] \
  [ports_of {coef_swap coef_write coef_select coef_data}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
fix_pins
