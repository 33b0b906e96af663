# shift hold of the raw resets and the pass-through inputs, on routed wires
# In shift these inputs count from the scan clock's mean arrival, while the
# reset synchronizers and the pass-through's first stage are clocked later
# than the mean and miss hold. The top has no general shift hold repair, so
# each of their endpoints that misses gets delay buffers on its own wire,
# and no other path changes. The shift constraints are read for this step
# alone. In functional mode the resets' bound and the pass-through budget
# have over 150 ps to spare at these endpoints.
set spef $::env(RESULTS_DIR)/input_hold.spef
# the flow sources this inside a procedure, and margin_of reads these two
global margin scan_margin
set margin $::env(INPUT_HOLD_MARGIN)
set scan_margin $::env(INPUT_HOLD_SCAN_MARGIN)
set inputs [get_ports $::env(INPUT_HOLD_PORTS)]
# a grade may add outputs whose registers are clocked before the mean
set outputs {}
if {[info exists ::env(OUTPUT_HOLD_PORTS)]} {
  set outputs [get_ports $::env(OUTPUT_HOLD_PORTS)]
}
set delay_cell BUFx2_ASAP7_75t_R
# least delay of one buffer at each corner, so that a round rarely falls short
set step [dict create slow 25.0 fast 10.0]

# the scan inputs keep a smaller margin, since their functional setup pays
# for each buffer about twice what it gives at the fast corner; a grade may
# name more inputs whose setup is short (INPUT_HOLD_SCAN_PORTS)
global narrow_ports
set narrow_ports [expr {[info exists ::env(INPUT_HOLD_SCAN_PORTS)] ? $::env(INPUT_HOLD_SCAN_PORTS) : "scan_in*"}]
proc margin_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  foreach pattern $::narrow_ports {
    if {[string match $pattern $start]} {
      return $::scan_margin
    }
  }
  return $::margin
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

extract $spef
set ::clock_tree_built 1
# Read as a mode of their own, the shift constraints replace the functional
# ones in this session. Read over them, cfg_clk would stay on the cfg mux and
# hide the scan clock from the configuration registers.
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set counts [dict create]
  foreach corner {slow fast} {
    set paths [find_timing_paths -from $inputs -path_delay min -corner $corner \
                 -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $outputs] > 0} {
      lappend paths {*}[find_timing_paths -to $outputs -path_delay min -corner $corner \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    }
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set own_margin [margin_of $path]
      if {$slack >= $own_margin} {
        continue
      }
      set count [expr {int(ceil(($own_margin - $slack) / [dict get $step $corner]))}]
      utl::info FLW 995 [format "round %d, %s at the %s corner: hold slack %.1f ps" \
        $round $pin $corner $slack]
      if {![dict exists $counts $pin] || [dict get $counts $pin] < $count} {
        dict set counts $pin $count
      }
    }
  }
  if {[dict size $counts] == 0} {
    break
  }

  global_route -start_incremental
  dict for {pin count} $counts {
    # an output gets its buffers after the net's driver, beside the pin
    set bterm [$block findBTerm $pin]
    if {$bterm != "NULL"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets [[$bterm getNet] getName]] -location $place \
          -buffer_name output_hold -net_name output_hold
        incr added
      }
      continue
    }
    set iterm [$block findITerm $pin]
    # at the pin itself, since a lane's origin lies up to 100 um from its pins
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location $place \
        -buffer_name input_hold -net_name input_hold
      incr added
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_input_hold_drc.rpt -droute_end_iter 64 -verbose 1
  extract $spef
}

utl::info FLW 996 [format "%d delay buffers on the inputs, worst shift hold slack %.1f ps" \
  $added [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach corner {slow fast} {
  report_checks -from $inputs -path_delay min -corner $corner -format end -group_path_count 10
}
set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 2000 \
             -endpoint_path_count 1 -slack_max $margin]
if {[llength $outputs] > 0} {
  report_checks -to $outputs -path_delay min -format end -group_path_count 10
  lappend paths {*}[find_timing_paths -to $outputs -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $margin]
}
foreach path $paths {
  if {[get_property $path slack] < [margin_of $path]} {
    utl::error FLW 997 "ports still miss shift hold by the margin after $round rounds"
  }
}
