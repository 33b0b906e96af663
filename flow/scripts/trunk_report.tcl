foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_arrival.tcl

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
# registers, lowest to highest.
lappend lines "core clock regions, $view corner: lowest, mean, highest arrival at registers"
set regions [list \
  ungated [net_of u_clock_reset.u_buffer_ungated.u_cell Y] \
  estimator [net_of u_clock_reset.u_gate_estimator.u_cell GCLK] \
  capture [net_of u_clock_reset.u_gate_capture.u_cell GCLK] \
  lanes_core_clk [net_of clock_lane_core Y] \
  lanes_rx_clk [net_of u_clock_reset.u_gate_root.u_cell GCLK]]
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
    if {[[[$block findInst $inst] getMaster] isBlock]} {
      if {![dict exists $inside $master/$pin]} {
        continue
      }
      lassign [dict get $spread_inside $master/$pin] below above
      set time [expr {$time + [dict get $inside $master/$pin]}]
      lappend lowest [expr {$time + $below}]
      lappend highest [expr {$time + $above}]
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

# root registers: the reset synchronizers, brought to the regions' arrival,
# and the divider, which the plan puts at the root ahead of them
lassign [clock_net_spread [net_of clock_root_registers Y] ""] low mean high count
lappend lines [format "  %-30s %8.1f %8.1f %8.1f ps  (%d sinks, not counted above)" root_registers $low $mean $high $count]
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

set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
puts $file [expr {$misses == 0 ? "trunk report, $view corner: every target met" : "trunk report, $view corner: $misses targets missed"}]
close $file
puts [join $lines "\n"]
