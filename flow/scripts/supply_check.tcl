# every supply pin on a net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 920 "$open supply pins are not connected"
}
# each supply net in one piece
# Until detailed placement the cells stand off the rails, so only the grid
# itself is checked.
set grid_only [expr {![info exists legal] || !$legal ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_only
}
