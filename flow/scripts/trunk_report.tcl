source [file dirname [info script]]/routed_session.tcl

set block [ord::get_db_block]
set view $::env(VIEW)
set lines {}
set misses 0

proc net_of {inst pin} {
  set found [[ord::get_db_block] findInst $inst]
  if {$found == "NULL"} {
    utl::error FLW 990 "no instance $inst"
  }
  return [[$found findITerm $pin] getNet]
}

proc judge {text value limit} {
  upvar lines lines misses misses
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    incr misses
  }
  lappend lines [format "%-44s %8.1f ps  limit %5.0f  %s" $text $value $limit $verdict]
}

proc judge_least {text value least} {
  upvar lines lines misses misses
  set verdict [expr {$value >= $least ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    incr misses
  }
  lappend lines [format "  %-42s %8.1f ps  least %5.0f  %s" $text $value $least $verdict]
}

proc judge_window {text early late least latest} {
  upvar lines lines misses misses
  set arrival [expr {($early + $late) / 2.0}]
  set verdict [expr {$arrival >= $least && $arrival <= $latest ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    incr misses
  }
  lappend lines [format "  %-20s %7.1f %7.1f %7.1f ps  window %4.0f %4.0f  %s" $text $early $late $arrival $least $latest $verdict]
}

# latency inside a lane, from each clock pin to its registers
set inside {}
set spread_inside {}
set file [open $::env(LANE_ABSTRACT)/clock_pins_$view.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line pin mean lowest highest
  dict set inside $pin $mean
  dict set spread_inside $pin [list [expr {$lowest - $mean}] [expr {$highest - $mean}]]
}
close $file

# root to gate
lappend lines "root to gate, $view corner"
set gate_times {}
foreach gate {root estimator capture shadow0 shadow1 shadow2 shadow3} {
  set time [clock_pin_arrival u_clock_reset.u_gate_$gate.u_cell/CLK ""]
  lappend gate_times $time
  lappend lines [format "  %-42s %8.1f ps" u_gate_$gate $time]
}
set ungated_time [clock_pin_arrival u_clock_reset.u_buffer_ungated.u_cell/A ""]
lappend lines [format "  %-42s %8.1f ps" u_buffer_ungated $ungated_time]
judge "root-to-gate latency, latest" [tcl::mathfunc::max {*}$gate_times] 250
judge "root-to-gate spread" [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}] 40

# regions of the core clock
# Lane regions count from the lane's pin, plus the lane's own latency to its
# registers, lowest to highest. The srams and the root's registers are sinks
# like any register.
lappend lines "core clock regions, $view corner: lowest, mean, highest arrival at registers"
set regions [list \
  ungated [net_of u_clock_reset.u_buffer_ungated.u_cell Y] \
  estimator [net_of u_clock_reset.u_gate_estimator.u_cell GCLK] \
  capture [net_of u_clock_reset.u_gate_capture.u_cell GCLK] \
  lanes_core_clk [net_of clock_lane_core Y] \
  lanes_rx_clk [net_of u_clock_reset.u_gate_root.u_cell GCLK] \
  root_registers [net_of clock_root_registers Y]]
foreach lane {0 1 2 3} {
  lappend regions lane${lane}_shadow_clk [net_of u_clock_reset.u_gate_shadow$lane.u_cell GCLK]
}
set all_lowest {}
set all_highest {}
foreach {name net} $regions {
  set lowest {}
  set highest {}
  set times {}
  foreach sink [clock_sinks $net] {
    lassign $sink inst pin
    set time [clock_pin_arrival $inst/$pin ""]
    if {$time eq ""} {
      continue
    }
    set master [[[$block findInst $inst] getMaster] getName]
    if {[dict exists $inside $master/$pin]} {
      lassign [dict get $spread_inside $master/$pin] below above
      set time [expr {$time + [dict get $inside $master/$pin]}]
      lappend lowest [expr {$time + $below}]
      lappend highest [expr {$time + $above}]
    } elseif {$master eq "tsc_lane"} {
      utl::error FLW 961 "no latency inside the lane from $master/$pin"
    } else {
      lappend lowest $time
      lappend highest $time
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    utl::error FLW 991 "no register behind region $name"
  }
  set low [tcl::mathfunc::min {*}$lowest]
  set high [tcl::mathfunc::max {*}$highest]
  lappend all_lowest $low
  lappend all_highest $high
  lappend lines [format "  %-30s %8.1f %8.1f %8.1f ps  (%d sinks)" $name $low \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [llength $times]]
}
judge "core_clk insertion, latest register" [tcl::mathfunc::max {*}$all_highest] 600
judge "core_clk skew, both levels" \
  [expr {[tcl::mathfunc::max {*}$all_highest] - [tcl::mathfunc::min {*}$all_lowest]}] 100

# the divider generates cfg_clk, so it belongs to the tree, not to its sinks
lassign [clock_net_spread [net_of clock_divider Y] ""] low mean high count
lappend lines [format "  %-30s %8.1f %8.1f %8.1f ps  (%d sinks, not counted above)" divider $low $mean $high $count]

# transmit clock
lassign [clock_net_spread [net_of u_clock_reset.u_mux_tx.u_cell Y] ""] low mean high count
lappend lines "transmit clock, $view corner"
judge "tx_clk insertion, latest register" $high 350
judge "tx_clk skew" [expr {$high - $low}] 80

# divided clock
lassign [clock_net_spread [net_of u_clock_reset.u_mux_cfg.u_cell Y] ""] low mean high count
lappend lines [format "cfg_clk registers, $view corner %8.1f %8.1f %8.1f ps  (%d sinks)" $low $mean $high $count]

# clock gate enables
# Each gate's enable is judged for setup and hold against the gate's clock,
# and a gate that lacks either check stops the report.
lappend lines "clock gate enables, $view corner: setup and hold slack"
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [get_pins [$inst getName]/ENA]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $enable $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      utl::error FLW 963 "no $check check on [$inst getName]/ENA"
    }
    judge_least "[$inst getName] $check" $slack 0
  }
  incr gates
}
if {$gates < 7} {
  utl::error FLW 964 "$gates clock gates, expected the seven regional gates at least"
}

# lane clock pins against their windows
# Functional mode first, then shift with test_mode = 1. In shift only clock
# arrivals are read, so its port budgets may stay on the ideal edge. A speed
# grade gives the windows derived from its own lane.
if {[info exists ::env(LANE_CLOCK_WINDOWS)]} {
  source $::env(LANE_CLOCK_WINDOWS)
} else {
  source [file dirname [info script]]/../../constraints/tsc_lane.arrival.tcl
}
set lanes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tsc_lane" ? [$inst getName] : [continue]}
}]
if {[llength $lanes] != 4} {
  utl::error FLW 965 "[llength $lanes] lanes, expected 4"
}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    foreach port {scan_clk test_mode scan_en} {
      unset_case_analysis [get_ports $port]
    }
    set ::clock_tree_built 0
    read_sdc [file dirname [info script]]/../../constraints/sagunto_tsc.shift.sdc
    set_propagated_clock [all_clocks]
  }
  lappend lines "lane clock pins, $mode, $view corner: early, late and midway arrival, window"
  foreach lane [lsort $lanes] {
    foreach pin {core_clk rx_clk shadow_clk adc0_clk adc1_clk} {
      set windows [clock_pin_windows $lane/$pin ""]
      set clocks [dict keys $windows]
      if {$mode eq "shift"} {
        set expected [expr {$clocks eq "scan_clk"}]
      } elseif {[string match adc* $pin]} {
        set expected [expr {[llength $clocks] == 1 && [string match adc*_clk $clocks]}]
      } else {
        set expected [expr {$clocks eq "core_clk"}]
      }
      if {!$expected} {
        utl::error FLW 962 "$lane/$pin takes [expr {$clocks eq {} ? {no clock} : $clocks}] in $mode"
      }
      lassign [dict get $windows $clocks] early late
      judge_window "$lane/$pin" $early $late {*}[lane_clock_window $mode $view $pin]
    }
  }
}

set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
puts $file [expr {$misses == 0 ? "trunk report, $view corner: every target met" : "trunk report, $view corner: $misses targets missed"}]
close $file
puts [join $lines "\n"]
