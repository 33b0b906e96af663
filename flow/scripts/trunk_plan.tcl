source [file dirname [info script]]/routed_session.tcl

set block [ord::get_db_block]
set lines {}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.3f\t%.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 975 "no trunk cell $name"
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 976 "[$inst getName] drives nothing"
}

proc arrival {inst iterm} {
  set time [clock_pin_arrival [$inst getName]/[[$iterm getMTerm] getName] ""]
  if {$time eq ""} {
    utl::error FLW 977 "no clock edge at [$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [format %.1f $time]
}

# A branch runs from its first cell through the cells that the plan placed
# (named clock_* and shift_delay_*), each the only load of the one before,
# and ends where the tree builder's buffers or the sinks begin.
proc branch {name first {sinks 1}} {
  upvar lines lines
  set inst [find $first]
  set order 0
  while {1} {
    lappend lines [join [list cell $name $order [$inst getName] [[$inst getMaster] getName] [place_of $inst]] "\t"]
    incr order
    set output [output_of $inst]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![regexp {^(clock_|shift_delay_)} [$next getName]]} {
      break
    }
    set inst $next
  }
  set net [$output getNet]
  set spread [expr {$sinks ? [clock_net_spread $net ""] : ""}]
  if {$spread eq ""} {
    lappend lines [join [list end $name [$inst getName]/[[$output getMTerm] getName] [arrival $inst $output] 0 - - -] "\t"]
  } else {
    lassign $spread low mean high count
    lappend lines [join [list end $name [$inst getName]/[[$output getMTerm] getName] [arrival $inst $output] \
      $count [format %.1f $low] [format %.1f $mean] [format %.1f $high]] "\t"]
  }
}

# root and gates
set root [find u_clock_reset.u_mux_core.u_cell]
lappend lines [join [list root [$root getName] [[$root getMaster] getName] [place_of $root] \
  [arrival $root [output_of $root]]] "\t"]
foreach gate {root estimator capture shadow0 shadow1 shadow2 shadow3} {
  set inst [find u_clock_reset.u_gate_$gate.u_cell]
  lappend lines [join [list gate u_gate_$gate [$inst getName] [[$inst getMaster] getName] [place_of $inst] \
    [arrival $inst [$inst findITerm CLK]]] "\t"]
}

# branches
branch hub clock_trunk 0
foreach gate {root estimator capture shadow0 shadow1 shadow2 shadow3} {
  branch $gate u_clock_reset.u_gate_$gate.u_cell
}
branch ungated u_clock_reset.u_buffer_ungated.u_cell
branch lanes_core_clk clock_lane_core
branch root_registers clock_root_registers
branch divider clock_divider

set file [open $::env(OUTPUT) w]
puts $file [join $lines "\n"]
puts $file "end of plan"
close $file
