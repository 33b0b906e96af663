foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc trunk_buffer {name} {
  foreach pattern {clock_trunk clock_hub clock_delay_* clock_lane_core clock_root_registers
    clock_divider u_clock_reset.u_mux_core.u_cell u_clock_reset.u_buffer_ungated.u_cell} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# cells
# Highlight groups have fixed colours: 1 yellow, 3 magenta, 4 red, 5 dark
# green, 7 blue. Fill, decap and tap cells are left out.
set legend [list #80ff80 "standard cells"]
set gates {}
set trunk 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clock_reset.u_gate_*.u_cell $name]} {
    gui::highlight_inst $name 4
    lappend gates [$inst getBBox]
  } elseif {[trunk_buffer $name]} {
    gui::highlight_inst $name 3
    incr trunk
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    gui::highlight_inst $name 5
    continue
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      gui::highlight_net [[$iterm getNet] getName] 3
    }
  }
}

# lanes, and srams in pairs named after their wrapper
set pairs {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "tsc_lane"} {
    gui::highlight_inst $name 7
    add_label -position [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color white -size 16 $name
  } else {
    gui::highlight_inst $name 1
    regsub {_(low|high)\.u_macro$} $name {} pair
    dict lappend pairs $pair [$box xMin] [$box xMax] [$box yMax]
  }
}
if {[dict size $pairs] > 0} {
  lappend legend yellow SRAMs
}

# pair names alternate between two heights, so that close pairs keep them apart
set labels {}
dict for {pair edges} $pairs {
  set x0 [tcl::mathfunc::min {*}[lmap {west east top} $edges {set west}]]
  set x1 [tcl::mathfunc::max {*}[lmap {west east top} $edges {set east}]]
  set y1 [tcl::mathfunc::max {*}[lmap {west east top} $edges {set top}]]
  lappend labels [list [microns [expr {($x0 + $x1) / 2}]] [microns $y1] $pair]
}
set row 0
foreach label [lsort -real -index 0 $labels] {
  lassign $label x y text
  add_label -position [list $x [expr {$y + 1.0 + 6.0 * $row}]] -anchor "bottom center" \
    -color yellow -size 11 $text
  set row [expr {1 - $row}]
}

# gate hub, circled
if {[llength $gates] > 0} {
  set x0 [tcl::mathfunc::min {*}[lmap box $gates {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $gates {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $gates {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $gates {$box yMax}]]
  set x [microns [expr {($x0 + $x1) / 2}]]
  set y [microns [expr {($y0 + $y1) / 2}]]
  add_label -position [list $x $y] -anchor center -color red -size 40 "\u25cb"
  add_label -position [list [expr {$x + 10.0}] $y] -anchor "left center" -color white -size 14 "gate hub"
  lappend legend red "regional clock gates"
}
if {$trunk > 0} {
  lappend legend magenta "clock trunk"
}

# die size and legend, with margins in pixels
set die [$block getDieArea]
lassign [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $dbu}] x0 y0 x1 y1
set pixel [expr {($x1 - $x0) / ($::env(IMAGE_WIDTH) - 70.0)}]
set area [list [expr {$x0 - 55 * $pixel}] [expr {$y0 - 35 * $pixel}] \
  [expr {$x1 + 15 * $pixel}] [expr {$y1 + 45 * $pixel}]]
gui::add_ruler $x0 [expr {$y0 - 22 * $pixel}] $x1 [expr {$y0 - 22 * $pixel}] "" "" 0
gui::add_ruler [expr {$x0 - 38 * $pixel}] $y0 [expr {$x0 - 38 * $pixel}] $y1 "" "" 0
# about 9.5 pixels a character at size 12
set x $x0
foreach {color text} $legend {
  add_label -position [list $x [expr {$y1 + 25 * $pixel}]] -anchor "bottom left" -color $color -size 12 $text
  set x [expr {$x + 9.5 * $pixel * ([string length $text] + 3)}]
}

# no wires, supply rails, regions or cell names beyond the highlights
foreach control {Shape\ Types/Routing/* Nets/Power Nets/Ground Instances/Physical/*
  Blockages/* Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Misc/Regions} {
  gui::set_display_controls $control visible false
}

# a failed write is only a warning
file delete $::env(IMAGE)
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  utl::error FLW 945 "no picture written to $::env(IMAGE)"
}
