source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_clock_trim.odb 5_route.sdc
set_propagated_clock [all_clocks]

# setup ECO on the routed top
# Functional hold repair puts buffers on paths that a later step can leave
# short of setup, such as an input whose shift mode hold then took delay
# buffers of its own. Where an endpoint misses setup at the slow corner and
# its functional and shift hold slack at both corners leave room, hold
# buffers of the functional repair on its path are taken out, the slowest
# first, each counted at its delay on the fast corner's hold path. The nets
# are then routed again, and shift mode's hold is checked on the routed
# wires.
set report [open $::env(REPORTS_DIR)/5_6_setup_eco.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}
set started [clock seconds]
set block [ord::get_db_block]
set margin $::env(SETUP_ECO_MARGIN)
set hold_margin $::env(SETUP_ECO_HOLD_MARGIN)
set fast_delay $::env(SETUP_ECO_FAST_DELAY)
set spef $::env(RESULTS_DIR)/5_6_setup_eco.spef

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc endpoint_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 971 "setup eco: no $kind path to $pin at the $corner corner"
  }
  get_property [lindex $paths 0] slack
}

# buffers of the functional hold repair on the worst path to an endpoint,
# read from the path reports: {name master delay}
proc path_buffers {pin kind corner} {
  with_output_to_variable text {
    report_checks -to [get_pins $pin] -path_delay $kind -corner $corner -format full -digits 3
  }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(?:\S+\s+){0,3}?(-?[0-9.]+)\s+[0-9.]+\s+[v^]\s+(hold\d+)/Y\s+\((BUF\S+)\)} $line -> delay name master]} {
      lappend found [list $name $master $delay]
    }
  }
  return $found
}

# {name master slow_delay fast_delay}, the slowest first; a buffer that the
# fast hold path does not pass counts at SETUP_ECO_FAST_DELAY
proc hold_buffers {pin} {
  set fast {}
  foreach buffer [path_buffers $pin min fast] {
    dict set fast [lindex $buffer 0] [lindex $buffer 2]
  }
  set found {}
  foreach buffer [path_buffers $pin max slow] {
    lassign $buffer name master delay
    lappend found [list $name $master $delay \
      [expr {[dict exists $fast $name] ? [dict get $fast $name] : $::fast_delay}]]
  }
  lsort -real -decreasing -index 2 $found
}

extract $spef
set ::clock_tree_built 1

# functional mode: the endpoints that miss, their buffers and hold slack
set plan {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set hold [endpoint_slack $pin min fast]
  dict set plan $pin [dict create setup $slack func_hold $hold buffers [hold_buffers $pin]]
}
note "setup eco: [dict size $plan] endpoints under $margin ps of setup at the slow corner"
if {[dict size $plan] == 0} {
  note "setup eco: nothing to do"
}

# shift mode: the same endpoints' hold at both corners
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set removed {}
dict for {pin entry} $plan {
  set room [dict get $entry func_hold]
  foreach corner {slow fast} {
    set room [expr {min($room, [endpoint_slack $pin min $corner])}]
  }
  set room [expr {$room - $hold_margin}]
  set need [expr {$margin - [dict get $entry setup]}]
  set chosen {}
  set gain 0.0
  set start_room $room
  foreach buffer [dict get $entry buffers] {
    lassign $buffer name master delay fast
    if {$gain >= $need} {
      break
    }
    if {$fast > $room} {
      continue
    }
    lappend chosen $name
    set gain [expr {$gain + $delay}]
    set room [expr {$room - $fast}]
  }
  note [format "  %-40s setup %7.2f ps, hold room %6.2f ps after the margin, takes out %s (%.1f ps at the slow corner)" \
    $pin [dict get $entry setup] $start_room [expr {[llength $chosen] ? [join $chosen] : "nothing"}] $gain]
  lappend removed {*}$chosen
}

# take the buffers out: their loads go to their input net
global_route -start_incremental
set touched {}
foreach name [lsort -unique $removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    utl::error FLW 972 "setup eco: $name is no buffer of the design"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 973 "setup eco: $name drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend touched $input
}
if {[llength $touched] > 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/5_6_setup_eco_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  if {![file exists $drc] || [file size $drc] > 0} {
    utl::error FLW 974 "setup eco: the route left violations, see $drc"
  }
  extract $spef
} else {
  global_route -end_incremental
}
note "setup eco: [llength [lsort -unique $removed]] buffers taken out"

# shift mode hold at the endpoints, as routed
set failed 0
dict for {pin entry} $plan {
  foreach corner {slow fast} {
    set hold [endpoint_slack $pin min $corner]
    note [format "  %-40s shift hold %7.2f ps at the %s corner" $pin $hold $corner]
    if {$hold < $hold_margin} {
      set failed 1
    }
  }
}
if {$failed} {
  utl::error FLW 975 "setup eco: shift hold below $hold_margin ps, see the report"
}
note [format "setup eco: done in %d s; the functional figures follow in the final report" \
  [expr {[clock seconds] - $started}]]
close $report
orfs_write_db $::env(RESULTS_DIR)/5_6_setup_eco.odb
