source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_arrival.tcl
# the lane's clock pin windows, or a speed grade's, derived from its own lane
if {[info exists ::env(LANE_CLOCK_WINDOWS)]} {
  source $::env(LANE_CLOCK_WINDOWS)
} else {
  source [file dirname [info script]]/../../constraints/tsc_lane.arrival.tcl
}
set started [clock seconds]

# The trims are chosen in trials, which leave the wires of the nets they
# touched unrouted after the undo, so a first session only writes the plan,
# and a second one applies it to the saved database.
set step $::env(CLOCK_TRIM_STEP)
set plan_file $::env(RESULTS_DIR)/5_5_clock_trim_plan.tcl
set report_file $::env(REPORTS_DIR)/[expr {$step eq "plan" ? "5_5_clock_trim_plan.txt" : "5_5_clock_trim.txt"}]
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
# Only the pin's own branch changes: its driver takes a smaller buffer,
# which fits where the driver stands, a buffer goes in beside the pin, or one
# goes in ahead of a driver whose input net feeds it alone. RVT is the
# slowest threshold of the flow.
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
  set driver [[$net getFirstOutput] getInst]
  if {$kind eq "resize"} {
    $driver swapMaster $master
    return [list $driver [list $net [[$driver findITerm A] getNet]]]
  }
  if {$kind eq "ahead"} {
    set input [[$driver findITerm A] getNet]
    set location [$driver getLocation]
    set buffer [insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [$driver getName]/A] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name clock_trim -net_name clock_trim]
    set buffer [$::block findInst [get_full_name $buffer]]
    return [list $buffer [list $input [[$buffer findITerm Y] getNet]]]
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

# every way of trimming a pin, with the delay it adds at each corner and the
# pin's slew, each timed in a trial
proc pin_candidates {pin} {
  set net [[$::block findITerm $pin] getNet]
  set driver [expr {[$net getITermCount] == 2 ? [$net getFirstOutput] : "NULL"}]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]] \
        || [[$driver getInst] isDoNotTouch]} {
    return {}
  }
  set driver [$driver getInst]
  set candidates {}
  foreach kind {resize insert ahead} {
    foreach master $::trim_cells {
      if {$kind eq "resize" && ($master eq [$driver getMaster] \
            || [$master getWidth] > [[$driver getMaster] getWidth])} {
        continue
      }
      if {$kind eq "ahead" && [[[$driver findITerm A] getNet] getITermCount] != 2} {
        continue
      }
      lassign [trial_delays $pin $kind $master] delays slew
      if {$slew > $::max_slew} {
        continue
      }
      lappend candidates [list $kind $master $delays $slew]
      note [format "  trial %-18s %-6s %-20s %+6.1f ps slow %+6.1f ps fast, slew %.1f ps" \
        $pin $kind [$master getName] [dict get $delays slow] [dict get $delays fast] $slew]
    }
  }
  return $candidates
}

proc describe_trim {pin kind master} {
  if {$kind eq "resize"} {
    set driver [[[$::block findITerm $pin] getNet] getFirstOutput]
    return "[[[$driver getInst] getMaster] getName] to [$master getName]"
  }
  return "$kind [$master getName]"
}

# A lane's shadow registers hand their sets to its active registers on
# core_clk, and in flat timing those transfers hold by 0.7 to 6 ps at the fast
# corner, while the loads into the shadow registers hold by over 30 ps. Where
# core_clk is trimmed, shadow_clk of the same lane is trimmed with it, so
# that it gains on core_clk at the fast corner by the planned lead, and the
# routed result must keep the lead within its limits. The plan leaves room
# for the routed wires, which came within 3 ps of the trials.
set planned_lead {fast {0.5 8.0} slow {-10.0 15.0}}
set lead_limits {fast {-0.3 12.0} slow {-12.0 20.0}}
# Routed, the trims came up to 2.5 ps short of their trials on core_clk and
# up to 4 ps over them on shadow_clk, so a planned core_clk pin keeps a tenth
# of its tolerance from the window's edges and a planned shadow_clk pin 30%.
set core_share 0.9
set partner_share 0.7

proc choose {pin candidates share} {
  set best [list none "" $::no_delay $share]
  foreach candidate $candidates {
    lassign $candidate kind master delays slew
    set candidate_share [window_share $::before $pin $delays]
    if {$candidate_share < [lindex $best 3] - 1e-6} {
      set best [list $kind $master $delays $candidate_share]
    }
  }
  return $best
}

proc shadow_partner {pin candidates core_delays} {
  set best {}
  set best_share 1e9
  foreach candidate [linsert $candidates 0 [list none "" $::no_delay 0.0]] {
    lassign $candidate kind master delays slew
    set fits 1
    foreach corner $::corners {
      set lead [expr {[dict get $delays $corner] - [dict get $core_delays $corner]}]
      lassign [dict get $::planned_lead $corner] lowest highest
      if {$lead < $lowest || $lead > $highest} {
        set fits 0
      }
    }
    set share [window_share $::before $pin $delays]
    if {!$fits || $share > $::partner_share} {
      continue
    }
    if {$share < $best_share} {
      set best [list $kind $master $delays $share]
      set best_share $share
    }
  }
  return $best
}

if {$step eq "plan"} {
  set trims {}
  foreach lane $lanes {
    # core_clk with its shadow_clk
    set pin $lane/core_clk
    set shadow $lane/shadow_clk
    set share [window_share $before $pin $no_delay]
    if {$share > $inside} {
      set candidates [pin_candidates $pin]
      set shadow_candidates [pin_candidates $shadow]
      set ranked [lsort -real -index 1 [lmap candidate $candidates {
        list $candidate [window_share $before $pin [lindex $candidate 2]]
      }]]
      set chosen {}
      foreach entry $ranked {
        lassign $entry candidate candidate_share
        if {$candidate_share > min($share - $least_gain, $core_share)} {
          break
        }
        lassign $candidate kind master delays slew
        set partner [shadow_partner $shadow $shadow_candidates $delays]
        if {$partner ne ""} {
          set chosen [list [list $kind $master $delays $candidate_share] $partner]
          break
        }
      }
      if {$chosen eq ""} {
        note [format "%-18s at %.2f of its tolerance, no trim gains with a shadow_clk partner" $pin $share]
      } else {
        foreach trimmed [list $pin $shadow] choice $chosen {
          lassign $choice kind master delays candidate_share
          if {$kind eq "none"} {
            note [format "%-18s at %.2f of its tolerance, left as it is: the lead holds" \
              $trimmed [window_share $before $trimmed $no_delay]]
            continue
          }
          note [format "%-18s at %.2f of its tolerance, %s: %+.1f ps slow, %+.1f ps fast, foreseen at %.2f" \
            $trimmed [window_share $before $trimmed $no_delay] [describe_trim $trimmed $kind $master] \
            [dict get $delays slow] [dict get $delays fast] $candidate_share]
          dict set trims $trimmed [list $kind $master]
        }
      }
    }

    # rx_clk and the others on their own
    foreach name {rx_clk shadow_clk adc0_clk adc1_clk} {
      set pin $lane/$name
      if {[dict exists $trims $pin]} {
        continue
      }
      set share [window_share $before $pin $no_delay]
      if {$share <= $inside} {
        continue
      }
      set candidates [pin_candidates $pin]
      if {[llength $candidates] == 0} {
        note [format "%-18s at %.2f of its tolerance, not trimmed: its net has no buffer of its own" $pin $share]
        continue
      }
      lassign [choose $pin $candidates $share] kind master delays candidate_share
      if {$kind eq "none" || $candidate_share > min($share - $least_gain, $partner_share)} {
        note [format "%-18s at %.2f of its tolerance, no trim gains" $pin $share]
        continue
      }
      note [format "%-18s at %.2f of its tolerance, %s: %+.1f ps slow, %+.1f ps fast, foreseen at %.2f" \
        $pin $share [describe_trim $pin $kind $master] [dict get $delays slow] [dict get $delays fast] $candidate_share]
      dict set trims $pin [list $kind $master]
    }
  }

  set channel [open $plan_file w]
  puts $channel "set planned_trims {"
  dict for {pin trim} $trims {
    lassign $trim kind master
    puts $channel "  $pin {$kind [$master getName]}"
  }
  puts $channel "}"
  close $channel
  note "[dict size $trims] pins to trim, planned in [expr {[clock seconds] - $started}] s"
  close $report
  exit
}

set trims {}
source $plan_file
dict for {pin trim} $planned_trims {
  lassign $trim kind name
  dict set trims $pin [list $kind [$db findMaster $name]]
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

# shadow_clk against core_clk on the routed wires
note ""
foreach lane $lanes {
  set line [format "%-18s" "$lane shadow lead"]
  foreach corner $corners {
    set moved {}
    foreach name {core_clk shadow_clk} {
      dict set moved $name [expr {[dict get $after func arrivals $corner $lane/$name] \
        - [dict get $before func arrivals $corner $lane/$name]}]
    }
    set lead [expr {[dict get $moved shadow_clk] - [dict get $moved core_clk]}]
    append line [format "  %s %+.1f ps" $corner $lead]
    lassign [dict get $lead_limits $corner] lowest highest
    if {$lead < $lowest || $lead > $highest} {
      append line " (out of $lowest to $highest)"
      set failed 1
    }
  }
  note $line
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
