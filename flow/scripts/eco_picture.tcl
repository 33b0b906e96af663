foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# the ECO's cells in red, its two registers in yellow, the lanes and srams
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

# the ECO's cells, circled on the whole top
set x0 [tcl::mathfunc::min {*}[lmap box $marked {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $marked {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $marked {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $marked {$box yMax}]]
foreach control {Shape\ Types/Routing/* Nets/Power Nets/Ground Instances/Physical/*
  Blockages/* Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Misc/Regions} {
  gui::set_display_controls $control visible false
}

set die [$block getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $dbu}]
lassign $area dx0 dy0 dx1 dy1
set pixel [expr {($dx1 - $dx0) / ($::env(IMAGE_WIDTH) - 20.0)}]
add_label -position [list [microns $x0] [expr {[microns $y1] + 4.0}]] -anchor "bottom left" \
  -color red -size 14 "eco1: [llength $marked] cells"
add_label -position [list $dx0 [expr {$dy1 + 20 * $pixel}]] -anchor "bottom left" -color white -size 12 \
  "red: cells of the ECO, yellow: its two registers, blue: lanes and SRAMs, green: other cells"
file delete $::env(IMAGE)
save_image -area [list [expr {$dx0 - 10 * $pixel}] [expr {$dy0 - 10 * $pixel}] \
  [expr {$dx1 + 10 * $pixel}] [expr {$dy1 + 40 * $pixel}]] -width $::env(IMAGE_WIDTH) $::env(IMAGE)

# and the region around them, closer
set margin 12.0
set zoom [list [expr {[microns $x0] - $margin}] [expr {[microns $y0] - $margin}] \
  [expr {[microns $x1] + $margin}] [expr {[microns $y1] + $margin}]]
file delete $::env(ZOOM_IMAGE)
save_image -area $zoom -width $::env(IMAGE_WIDTH) $::env(ZOOM_IMAGE)
foreach image [list $::env(IMAGE) $::env(ZOOM_IMAGE)] {
  if {![file exists $image]} {
    utl::error FLW 971 "no picture written to $image"
  }
}
