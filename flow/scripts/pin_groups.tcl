proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index]} {
      if {$index eq ""} {
        set index 0
      }
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 910 "no port matches $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_of {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# Lays groups of ports side by side along one edge, from low to high
# coordinate, each in a stretch as long as its share of the pins.
proc spread_groups {edge begin end groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set step [expr {($end - $begin) / double($total)}]
  set position $begin
  foreach group $groups {
    set length [expr {[llength $group] * $step}]
    set stretch [format "%.3f-%.3f" $position [expr {$position + $length}]]
    set_io_pin_constraint -pin_names $group -region $edge:$stretch
    set_io_pin_constraint -pin_names $group -group -order
    set position [expr {$position + $length}]
  }
}

# Pins placed by a hook are fixed, so that the flow's own pin placement
# leaves them where they are.
proc fix_pins {} {
  set open 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      incr open
    }
    foreach pin $pins {
      $pin setPlacementStatus FIRM
    }
  }
  if {$open > 0} {
    utl::error FLW 911 "$open ports have no pin"
  }
}
