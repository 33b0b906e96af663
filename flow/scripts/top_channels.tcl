set block [ord::get_db_block]
set narrow [ord::microns_to_dbu 18.0]

# macros in rows of equal bottom edge, west to east
set rows {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# Gaps between macros too narrow for rows with taps (the channels between the
# lanes, and between abutting sram pairs) are left to routing. They get a
# placement blockage, and the tap and end cells that the tap step put there
# are removed.
set gaps {}
dict for {bottom macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    lassign [lindex $macros [expr {$index - 1}]] west_x0 west_x1 west_top
    lassign [lindex $macros $index] east_x0 east_x1 east_top
    set top [expr {min($west_top, $east_top)}]
    if {$east_x0 > $west_x1 && $east_x0 - $west_x1 < $narrow} {
      odb::dbBlockage_create $block $west_x1 $bottom $east_x0 $top
      lappend gaps [list $west_x1 $bottom $east_x0 $top]
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 955 "[llength $gaps] narrow gaps left to routing, $removed tap cells removed"
