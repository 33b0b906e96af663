foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model is written from constraints without set_driving_cell, which would
# add the driver's delay to every arc. The port budgets count from the built
# tree.
set source [open $::env(RESULTS_DIR)/1_2_yosys.sdc]
set model_sdc $::env(ABSTRACT_DIR)/model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# mean latency from each clock pin to its registers, for the top's trunk
source [file dirname [info script]]/clock_arrival.tcl
set view $::env(VIEW)
set file [open $::env(ABSTRACT_DIR)/clock_pins_$view.txt w]
foreach port {core_clk rx_clk shadow_clk adc0_clk adc1_clk} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [clock_net_spread $net ""] lowest mean highest count
  puts $file [format "tsc_lane/%s %.1f %.1f %.1f %d" $port $mean $lowest $highest $count]
}
close $file

write_timing_model -library_name tsc_lane_$view $::env(ABSTRACT_DIR)/tsc_lane_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/tsc_lane.lef
}
