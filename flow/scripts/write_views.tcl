foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN)
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set name [expr {$::env(MODE) eq "func" ? "${design}_$view" : "${design}_$::env(MODE)_$view"}]

# parasitics
# Where the level has been signed off, its views are written from sign-off's
# extraction of the corner, and that extraction is handed over. The layout
# tool's own extraction differs from it by 1 to 5 fF on some nets, which
# moved a pass-through arc of the top by 26 ps. The platform has one set of
# extraction rules, so every corner gets the same wires. A later mode reads
# the corner's parasitics back.
if {$::env(MODE) eq "func"} {
  if {$::env(SPEF) ne ""} {
    if {![file isfile $::env(SPEF)]} {
      utl::error FLW 966 "no sign-off parasitics at $::env(SPEF)"
    }
    file copy -force $::env(SPEF) $views/${design}_$view.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$view.spef
  }
}
read_spef $views/${design}_$view.spef

# timing view and abstract
# The view is written from the mode's constraints without set_driving_cell,
# which would add the driver's delay to every arc. A LEF given in LEF is
# handed over in place of a new abstract.
if {$::env(MODEL_SDC) ne ""} {
  set source [open $::env(MODEL_SDC)]
  set model_sdc $views/check/${name}_model.sdc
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
  write_timing_model -library_name $name $views/$name.lib
  if {$::env(MODE) eq "func" && $view eq "slow"} {
    if {$::env(LEF) ne ""} {
      file copy -force $::env(LEF) $views/$design.lef
    } else {
      write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }
  }
}
