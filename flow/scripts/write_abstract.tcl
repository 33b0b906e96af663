foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The model is written from constraints without set_driving_cell, which would
# add the driver's delay to every arc.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set model_sdc $::env(ABSTRACT_DIR)/model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set view $::env(VIEW)
write_timing_model -library_name tsc_lane_$view $::env(ABSTRACT_DIR)/tsc_lane_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/tsc_lane.lef
}
