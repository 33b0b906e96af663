foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# the ECO's cells in red, its registers in yellow, the lanes and srams
# in blue and the other cells in green
set prefix $::env(ECO_PREFIX)
set registers $::env(ECO_REGISTERS)
set marked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $registers $name] >= 0} {
    gui::highlight_inst $name 1
    lappend marked [$inst getBBox]
  } elseif {[string match $prefix* $name]} {
    gui::highlight_inst $name 4
    lappend marked [$inst getBBox]
  } elseif {[$inst isBlock]} {
    gui::highlight_inst $name 7
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    gui::highlight_inst $name 5
  }
}
if {[llength $marked] != $::env(ECO_CELLS)} {
  utl::error FLW 970 "[llength $marked] cells of the ECO found, expected $::env(ECO_CELLS)"
}

# a marker on each of the ECO's cells, which are too small to see at the
# scale of the whole top
foreach box $marked {
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -anchor center -color red -size 12 "+"
}
foreach control {Shape\ Types/Routing/* Nets/Power Nets/Ground Instances/Physical/*
  Blockages/* Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Misc/Regions} {
  gui::set_display_controls $control visible false
}

set die [$block getDieArea]
lassign [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $dbu}] dx0 dy0 dx1 dy1
set pixel [expr {($dx1 - $dx0) / ($::env(IMAGE_WIDTH) - 20.0)}]
set legend "+ and red: the [llength $marked] cells of the ECO"
if {[llength $registers] > 0} {
  append legend ", yellow: its [llength $registers] registers"
}
add_label -position [list $dx0 [expr {$dy1 + 20 * $pixel}]] -anchor "bottom left" -color white -size 12 \
  "$legend, blue: lanes and SRAMs, green: other cells"
file delete $::env(IMAGE)
save_image -area [list [expr {$dx0 - 10 * $pixel}] [expr {$dy0 - 10 * $pixel}] \
  [expr {$dx1 + 10 * $pixel}] [expr {$dy1 + 40 * $pixel}]] -width $::env(IMAGE_WIDTH) $::env(IMAGE)

# close up on the cells within 30 um of their median, the bulk of the edit
set xs [lsort -real [lmap box $marked {microns [expr {([$box xMin] + [$box xMax]) / 2}]}]]
set median [lindex $xs [expr {[llength $xs] / 2}]]
set near [lmap box $marked {
  expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $median) < 30.0 ? $box : [continue]}
}]
set margin 6.0
set zoom [list [expr {[microns [tcl::mathfunc::min {*}[lmap box $near {$box xMin}]]] - $margin}] \
  [expr {[microns [tcl::mathfunc::min {*}[lmap box $near {$box yMin}]]] - $margin}] \
  [expr {[microns [tcl::mathfunc::max {*}[lmap box $near {$box xMax}]]] + $margin}] \
  [expr {[microns [tcl::mathfunc::max {*}[lmap box $near {$box yMax}]]] + $margin}]]
gui::set_display_controls Misc/Instances/Names visible true
file delete $::env(ZOOM_IMAGE)
save_image -area $zoom -width $::env(IMAGE_WIDTH) $::env(ZOOM_IMAGE)
foreach image [list $::env(IMAGE) $::env(ZOOM_IMAGE)] {
  if {![file exists $image]} {
    utl::error FLW 971 "no picture written to $image"
  }
}
