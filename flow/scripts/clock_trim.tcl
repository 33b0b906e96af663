source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_arrival.tcl
source [file dirname [info script]]/../../constraints/tsc_lane.arrival.tcl
set started [clock seconds]

set report_file $::env(REPORTS_DIR)/5_5_clock_trim.txt
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

set block [ord::get_db_block]
set db [ord::get_db]
set corners {slow fast}
set modes {func shift}
set pins {core_clk rx_clk shadow_clk adc0_clk adc1_clk}

# routed parasitics
set spef $::env(RESULTS_DIR)/5_5_clock_trim.spef
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
}
extract

set lanes [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tsc_lane" ? [$inst getName] : [continue]}
}]]
if {[llength $lanes] != 4} {
  utl::error FLW 942 "[llength $lanes] lanes, expected 4"
}

# midway arrival at one pin, or at every lane pin, in the mode loaded
proc pin_arrival {pin corner} {
  set windows [clock_pin_windows $pin $corner]
  if {[dict size $windows] != 1} {
    utl::error FLW 943 "$pin takes [expr {[dict size $windows] ? [dict keys $windows] : {no clock}}] at the $corner corner"
  }
  lassign [lindex [dict values $windows] 0] early late
  expr {($early + $late) / 2.0}
}

proc lane_arrivals {} {
  set arrivals {}
  foreach corner $::corners {
    foreach lane $::lanes {
      foreach pin $::pins {
        dict set arrivals $corner $lane/$pin [pin_arrival $lane/$pin $corner]
      }
    }
  }
  return $arrivals
}

proc slacks {} {
  set slacks {}
  foreach corner $::corners {
    dict set slacks $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $slacks
}

# The shift constraints replace the functional ones in a mode of their own,
# so shift is timed inside a trial that is then taken back.
proc in_shift {script} {
  begin_trial
  set ::clock_tree_built 1
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set result [uplevel 1 $script]
  end_trial -undo
  return $result
}

proc measure {} {
  dict set result func arrivals [lane_arrivals]
  dict set result func slacks [slacks]
  dict set result shift [in_shift {dict create arrivals [lane_arrivals] slacks [slacks]}]
  return $result
}

# Worst distance of a pin's midway arrival from the nominal, over both modes
# and corners, as a share of the tolerance; over 1 is out of a window.
proc window_share {measured pin delays} {
  set name [lindex [split $pin /] end]
  set worst 0.0
  foreach mode $::modes {
    foreach corner $::corners {
      lassign [dict get $::lane_clock_windows $mode $corner $name] nominal tolerance
      set arrival [expr {[dict get $measured $mode arrivals $corner $pin] + [dict get $delays $corner]}]
      set worst [expr {max($worst, abs($arrival - $nominal) / $tolerance)}]
    }
  }
  return $worst
}

set before [measure]
set no_delay [dict create slow 0.0 fast 0.0]

# buffers for the trim
# Only the pin's own net changes: its driver takes a smaller buffer, which
# fits where the driver stands, or a buffer goes in beside the pin. RVT is
# the slowest threshold of the flow.
set trim_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  set master [$db findMaster BUFx${size}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 944 "no cell BUFx${size}_ASAP7_75t_R"
  }
  lappend trim_cells $master
}
# A pin is left alone while its midway arrival keeps 30% of the tolerance
# from both edges of every window. A trim must gain a tenth of it.
set inside 0.7
set least_gain 0.1
# the sign-off clock check's limit on clock-pin slew at the typical corner,
# held here at the slow corner
set max_slew 60.0

proc pin_location {pin} {
  set box [[$::block findITerm $pin] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc apply_trim {pin kind master} {
  set iterm [$::block findITerm $pin]
  set net [$iterm getNet]
  if {$kind eq "resize"} {
    set driver [[$net getFirstOutput] getInst]
    $driver swapMaster $master
    return [list $driver [list $net [[$driver findITerm A] getNet]]]
  }
  set buffer [insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $pin] \
    -location [pin_location $pin] -buffer_name clock_trim -net_name clock_trim]
  set buffer [$::block findInst [get_full_name $buffer]]
  return [list $buffer [list $net [[$buffer findITerm Y] getNet]]]
}

# delay that each way of trimming adds at the pin, each timed in a trial on
# the wires as routed, the new net unrouted
proc trial_delays {pin kind master} {
  begin_trial
  apply_trim $pin $kind $master
  set delays {}
  foreach corner $::corners {
    set base [dict get $::before func arrivals $corner $pin]
    dict set delays $corner [expr {[pin_arrival $pin $corner] - $base}]
  }
  set slew [get_property [get_pins $pin] slew_max]
  end_trial -undo
  list $delays $slew
}

set trims {}
foreach lane $lanes {
  foreach name $pins {
    set pin $lane/$name
    set share [window_share $before $pin $no_delay]
    if {$share <= $inside} {
      continue
    }
    set net [[$block findITerm $pin] getNet]
    set driver [expr {[$net getITermCount] == 2 ? [$net getFirstOutput] : "NULL"}]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]] \
          || [[$driver getInst] isDoNotTouch]} {
      note [format "%-18s at %.2f of its tolerance, not trimmed: its net has no buffer of its own" $pin $share]
      continue
    }
    set driver [$driver getInst]
    set best [list none "" $no_delay $share]
    foreach kind {resize insert} {
      foreach master $trim_cells {
        if {$kind eq "resize" && ($master eq [$driver getMaster] \
              || [$master getWidth] > [[$driver getMaster] getWidth])} {
          continue
        }
        lassign [trial_delays $pin $kind $master] delays slew
        if {$slew > $max_slew} {
          continue
        }
        set candidate [window_share $before $pin $delays]
        if {$candidate < [lindex $best 3] - 1e-6} {
          set best [list $kind $master $delays $candidate]
        }
      }
    }
    lassign $best kind master delays candidate
    if {$kind eq "none" || $candidate > $share - $least_gain} {
      note [format "%-18s at %.2f of its tolerance, no trim gains" $pin $share]
      continue
    }
    note [format "%-18s at %.2f of its tolerance, %s %s: %+.1f ps slow, %+.1f ps fast, foreseen at %.2f" \
      $pin $share [expr {$kind eq "resize" ? "[[$driver getMaster] getName] to" : "insert"}] \
      [$master getName] [dict get $delays slow] [dict get $delays fast] $candidate]
    dict set trims $pin [list $kind $master]
  }
}

# incremental route of an edit
# Every cell that stands is locked while the new ones are legalized, and the
# nets that the edit names lose their wires. The edit returns its cells and
# nets.
proc route_edit {edit} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  lassign [uplevel 1 $edit] cells nets
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/5_5_clock_trim_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  if {![file exists $drc] || [file size $drc] > 0} {
    utl::error FLW 945 "the trim's route left violations, see $drc"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_clock_trim_antennas.log]
  if {$antennas != 0} {
    utl::error FLW 947 "$antennas antenna violations after the trim's route"
  }
  extract
  return $cells
}

set cells {}
if {[dict size $trims] > 0} {
  set cells [route_edit {
    set changed {}
    set nets {}
    dict for {pin trim} $trims {
      lassign [apply_trim $pin {*}$trim] cell touched
      lappend changed $cell
      lappend nets {*}$touched
    }
    list $changed $nets
  }]
}
set inserted [llength [lmap cell $cells {expr {[string match clock_trim* [$cell getName]] ? $cell : [continue]}}]]
set after [measure]

# hold
# A functional hold miss that the trim made is repaired on its own wires.
# The top has no hold repair in shift, so a miss there stops the stage.
proc new_misses {before after} {
  set misses {}
  foreach mode $::modes {
    foreach corner $::corners {
      set was [lindex [dict get $before $mode slacks $corner] 2]
      set now [lindex [dict get $after $mode slacks $corner] 2]
      if {$now < min($was, 0.0) - 0.5} {
        lappend misses $mode $corner
      }
    }
  }
  return $misses
}
set misses [new_misses $before $after]
if {[dict exists $misses func]} {
  note "func: the trim made a hold miss, repaired"
  route_edit {
    set existing {}
    foreach inst [$::block getInsts] {
      dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin 0
    set repairs [lmap inst [$::block getInsts] {
      expr {[dict exists $existing [$inst getName]] ? [continue] : $inst}
    }]
    list $repairs {}
  }
  set after [measure]
  set misses [new_misses $before $after]
}

# table
note ""
note "midway arrival at each lane pin before and after the trim, in ps"
note [format "%-18s %-16s%-16s%-16s%-16s  %s" "" " func slow" " shift slow" " func fast" " shift fast" "trim"]
set failed 0
foreach lane $lanes {
  foreach name $pins {
    set pin $lane/$name
    set line [format "%-18s" $pin]
    foreach corner $corners {
      foreach mode $modes {
        append line [format " %6.1f > %6.1f" [dict get $before $mode arrivals $corner $pin] \
          [dict get $after $mode arrivals $corner $pin]]
      }
    }
    set share_before [window_share $before $pin $no_delay]
    set share_after [window_share $after $pin $no_delay]
    if {[dict exists $trims $pin]} {
      lassign [dict get $trims $pin] kind master
      append line "  $kind [$master getName]"
      if {$share_after > 1.0} {
        append line ", out of its window"
        set failed 1
      }
    } elseif {$share_before <= 1.0 && $share_after > 1.0} {
      append line "  left its window"
      set failed 1
    }
    note $line
  }
}

note ""
foreach mode $modes {
  foreach corner $corners {
    lassign [dict get $before $mode slacks $corner] setup tns hold
    lassign [dict get $after $mode slacks $corner] setup_after tns_after hold_after
    note [format "%-6s %-5s setup %8.2f > %8.2f ps (tns %.2f > %.2f), hold %7.2f > %7.2f ps" \
      $mode $corner $setup $setup_after $tns $tns_after $hold $hold_after]
    if {$setup_after < 0.0 && $setup_after < $setup - 0.5} {
      note "$mode $corner: the trim made a setup miss"
      set failed 1
    }
  }
}
foreach {mode corner} $misses {
  note "$mode $corner: the trim made a hold miss"
  set failed 1
}
note [format "%d pins trimmed, %d buffers inserted, %d resized, in %d s" [dict size $trims] \
  $inserted [expr {[llength $cells] - $inserted}] [expr {[clock seconds] - $started}]]
close $report
if {$failed} {
  utl::error FLW 946 "clock trim: a lane pin out of its window or a new miss, see $report_file"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_clock_trim.odb
