# Register clock pins and macro clock pins that a net reaches through the
# tree's buffers and inverters, as {instance pin} pairs.
proc clock_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {BUF|INV|HB} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend todo [$output getNet]
        }
      } elseif {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Rising-edge arrival at a pin, midway between early and late, at one corner
# (or the only one, where the corner is empty); empty where no clock edge
# arrives.
proc clock_pin_arrival {pin corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Lowest, mean and highest arrival over the sinks of a net, adding to each
# macro pin the latency inside the macro that the table gives.
proc clock_net_spread {net corner {inside {}}} {
  set times {}
  foreach sink [clock_sinks $net] {
    lassign $sink inst pin
    set time [clock_pin_arrival $inst/$pin $corner]
    if {$time eq ""} {
      continue
    }
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    if {[dict exists $inside $master/$pin]} {
      set time [expr {$time + [dict get $inside $master/$pin]}]
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Early and late rising-edge arrival of each clock at a pin, as a dict of
# clock names, at one corner (or the only one, where the corner is empty).
proc clock_pin_windows {pin corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  set windows {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set windows $clock [list $early $late]
    }
  }
  return $windows
}
