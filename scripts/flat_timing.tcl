# Flat timing of the routed top with its four routed lanes, one mode and one
# corner per session. Every figure is printed before the verdict, and the
# session exits 1 on a negative slack, a missed clock target or anything it
# could not read.
#
# Environment: FLAT_LANE and FLAT_TOP (folders with layout/final.v and
# parasitics/CORNER.spef), FLAT_MODE (func or shift), FLAT_CORNER (slow or
# fast), FLAT_SDC, FLAT_LIBS, FLAT_OUT (folder for the reports). FLAT_LANE_PATHS
# overrides the lane instances that take the lane's parasitics.

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
  return $path
}

set lane_dir [need FLAT_LANE]
set top_dir [need FLAT_TOP]
set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set sdc [need_file [need FLAT_SDC]]
set libs [need FLAT_LIBS]
set out [need FLAT_OUT]
file mkdir $out
set lane_paths {u_lane0 u_lane1 u_lane2 u_lane3}
if {[info exists ::env(FLAT_LANE_PATHS)]} {
  set lane_paths $::env(FLAT_LANE_PATHS)
}
set spef_corner [dict get {slow SS fast FF} $corner]

set summary [open $out/timing_${mode}_${corner}.txt w]
proc line {args} {
  set text [join $args]
  puts $text
  puts $::summary $text
}

# libraries and netlists
# the kit's output-pin timing groups warn once for each cell
suppress_msg 1212
foreach lib $libs {
  read_liberty [need_file $lib]
}
read_verilog [need_file $lane_dir/layout/final.v]
read_verilog [need_file $top_dir/layout/final.v]
if {![link_design sagunto_tsc]} {
  puts "FAIL: the top did not link"
  exit 1
}

# Every lane instance must be the lane's netlist, not a black box, and every
# other leaf instance must have a library cell.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set instance [get_cells -quiet $lane]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    fail "$lane is not linked to the lane netlist"
  }
}
set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
$iterator finish
line "leaf instances: $leaves"
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances without a library cell, first [lrange $unlinked 0 4]"
}

# parasitics
# Each lane's SPEF is read under its instance. A path that names no instance
# annotates nothing, which the count below catches.
foreach lane $lane_paths {
  if {[llength [get_cells -quiet $lane]] != 1} {
    fail "parasitics path $lane names no instance"
  }
  if {![read_spef -path $lane [need_file $lane_dir/parasitics/$spef_corner.spef]]} {
    fail "the lane parasitics under $lane were not read"
  }
}
if {![read_spef [need_file $top_dir/parasitics/$spef_corner.spef]]} {
  fail "the top parasitics were not read"
}

set annotation $out/annotation_${mode}_${corner}.txt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set text [read [set channel [open $annotation]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "the annotation report could not be parsed"
  set unannotated -1
  set partial -1
}
line "unannotated drivers: $unannotated, partially annotated: $partial"
# The tie cells and the constant nets at the lane pins carry no extracted wire
# of their own, so a handful is normal.
set annotation_limit 20
if {$unannotated > $annotation_limit || $partial > $annotation_limit} {
  fail "more than $annotation_limit drivers without full parasitics (see $annotation)"
}

# constraints
# The SDC's port budgets count from the mean clock arrival, which the helper
# only gives after the trees are built.
set ::clock_tree_built 1
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}

# slack
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }
set unconstrained [llength [find_timing_paths -path_delay max -unconstrained -group_path_count 1]]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check paths found"
    continue
  }
  set worst [ps [sta::worst_slack_cmd $delay]]
  set total [ps [sta::total_negative_slack_cmd $delay]]
  line [format "%-6s WNS %8s ps   TNS %10s ps" $check $worst $total]
  if {$worst < 0} {
    fail "$check slack $worst ps"
  }
}

# worst paths
set detail $out/paths_${mode}_${corner}.txt
sta::redirect_file_begin $detail
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 1
}
sta::redirect_file_end
line "worst endpoints:"
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
    line [format "  %-4s %8.1f  %s -> %s" $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# A group of paths, by worst setup and hold slack and endpoint count. Finding
# none is a failure, because every group asked for exists in the design.
proc path_group {label args} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
      fail "$label: no paths found"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
        set first $path
      }
    }
    set check [dict get {max setup min hold} $delay]
    line [format "  %-34s %-5s %8.1f ps  %6d endpoints  %s" $label $check $worst [llength $paths] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
    if {$worst < 0} {
      fail "$label $check slack $worst ps"
    }
  }
}

if {$mode eq "func"} {
  set swap [get_cells -quiet {u_coef_table.coef_swap$*}]
  if {[llength $swap] != 1} {
    fail "the swap strobe register was not found"
  } else {
    line "swap strobe to the active coefficient registers:"
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      set active [get_cells -quiet $lane/u_stage*.active*]
      line "  $lane: [llength $active] active coefficient registers"
      path_group "$lane" -from $swap -through [get_pins $lane/coef_swap] -to $active
    }
  }
  line "lane-to-lane exchange:"
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    path_group "into $lane s1_peer, s2_peers" -through [get_pins "$lane/s1_peer* $lane/s2_peers*"]
  }
}
if {$mode eq "shift"} {
  line "across the lane boundary:"
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    path_group "into $lane" -to [get_cells $lane/*] -through [get_pins $lane/*]
    path_group "out of $lane" -from [get_cells $lane/*] -through [get_pins $lane/*]
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
line "timing result: $verdict"
close $summary

# clock trees
# Arrivals are the late ones at every register clock pin, so they include the
# 5% derate and the source latency at the port. Only the functional mode has
# these clocks.
if {$mode eq "func"} {
  set clock_file [open $out/clock_${corner}.txt w]
  set clock_failures {}
  proc clock_line {text} {
    puts $text
    puts $::clock_file $text
  }
  proc spread {label pins insertion_limit skew_limit} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        lappend ::clock_failures "$label: no arrival at [get_full_name $pin]"
        continue
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      lappend ::clock_failures "$label: no register clock pins"
      clock_line [format "%-24s no register clock pins" $label]
      return
    }
    set arrivals [lsort -real $arrivals]
    set latest [lindex $arrivals end]
    set skew [expr {$latest - [lindex $arrivals 0]}]
    set verdict ok
    if {$insertion_limit ne "" && $latest > $insertion_limit} {
      lappend ::clock_failures "$label insertion [format %.1f $latest] ps above $insertion_limit ps"
      set verdict miss
    }
    if {$skew > $skew_limit} {
      lappend ::clock_failures "$label skew [format %.1f $skew] ps above $skew_limit ps"
      set verdict miss
    }
    clock_line [format "%-24s %6d pins  insertion %6.1f ps  skew %6.1f ps  %s" \
      $label [llength $arrivals] $latest $skew $verdict]
  }

  set core_pins [all_registers -edge_triggered -clock core_clk -clock_pins]
  spread "core_clk flat" $core_pins 600 100
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set lane_pins {}
    foreach pin $core_pins {
      if {[string match $lane/* [get_full_name $pin]]} {
        lappend lane_pins $pin
      }
    }
    spread "core_clk in $lane" $lane_pins "" 80
  }
  spread "tx_clk" [all_registers -edge_triggered -clock tx_clk -clock_pins] 350 80
  foreach text $clock_failures {
    clock_line "FAIL: $text"
  }
  clock_line "clock result: [expr {[llength $clock_failures] ? "FAIL" : "PASS"}]"
  close $clock_file
  set failures [concat $failures $clock_failures]
}

if {[llength $failures] > 0} {
  exit 1
}
exit 0
