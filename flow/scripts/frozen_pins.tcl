# pins of a released layout
# A speed grade replaces the released level in the chip's floorplan, so every
# signal pin takes the layer, shape and place that it has in the released
# routed DEF, and is fixed there. The supply pins come from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set frozen $::env(FROZEN_PINS_DEF)
set source [open $frozen]
set units 0
set inside 0
set pins 0
set name ""
while {[gets $source line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^PINS \d+} $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }

  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set special [string match "*+ SPECIAL*" $line]
    set boxes {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    lappend boxes [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orientation]} {
    if {$special} {
      continue
    }
    if {$orientation ne "N"} {
      utl::error FLW 981 "$frozen: pin $name has orientation $orientation, only N is read"
    }
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
      utl::error FLW 982 "$frozen: pin $name is not a port of [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]
    }
    $bpin setPlacementStatus FIRM
    incr pins
  }
}
close $source

# the DEF's units must be the database's, and every signal port must be placed
if {$units != [$block getDefUnits]} {
  utl::error FLW 983 "$frozen: $units units a micron, the design has [$block getDefUnits]"
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 984 "$frozen: [llength $missing] ports have no pin there, such as [lindex $missing 0]"
}
utl::info FLW 985 "frozen pins: $pins from $frozen"
