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
set spef [need_file [need FLAT_SPEF]]
set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set sdc [need_file [need FLAT_SDC]]
set libs [need FLAT_LIBS]
set out [need FLAT_OUT]
file mkdir $out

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
# One SPEF for the whole design, in which every net that crosses a lane pin
# is one D_NET with the top's and the lane's wire joined at the pin. A
# warning while it is read means a node or net that the netlist lacks.
set spef_log $out/read_spef_${mode}_${corner}.txt
sta::redirect_file_begin $spef_log
set spef_read [read_spef $spef]
sta::redirect_file_end
set text [read [set channel [open $spef_log]]]
close $channel
set spef_warnings [regexp -all -line {^Warning} $text]
if {!$spef_read} {
  fail "$spef was not read"
}
if {$spef_warnings > 0} {
  fail "$spef_warnings warnings while reading $spef (see $spef_log)"
}

# Every driver must have its whole net annotated. A driver whose net has no
# load at all (an unused adder output) has no wire to extract, and is
# counted apart.
proc has_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

set annotation $out/annotation_${mode}_${corner}.txt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set text [read [set channel [open $annotation]]]
close $channel
set unannotated {}
set partial {}
set dangling {}
set section ""
set counts {}
foreach text_line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $text_line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $text_line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$section eq "unannotated" && [llength $pin] == 1 && ![has_load $pin]} {
      lappend dangling $name
    } elseif {$section eq "unannotated"} {
      lappend unannotated $name
    } else {
      lappend partial $name
    }
  } elseif {[string trim $text_line] ne ""} {
    fail "unread line in the annotation report: $text_line"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]
    || [dict get $counts unannotated] != [llength $unannotated] + [llength $dangling]
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
  fail "the annotation report could not be parsed (see $annotation)"
}
line "unannotated drivers: [llength $unannotated], partially annotated: [llength $partial],\
  drivers of nets without a load: [llength $dangling]"
foreach name [lrange $unannotated 0 9] {
  line "  unannotated: $name"
}
foreach name [lrange $partial 0 9] {
  line "  partially annotated: $name"
}
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
  fail "[expr {[llength $unannotated] + [llength $partial]}] drivers without full parasitics (see $annotation)"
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
# Skew is the spread of the mean of the early and late arrival at each sink,
# so the 5% derate counts in neither direction, as in the trunk report.
# Insertion is the latest late arrival, derate and source latency included.
# Sinks are the clock pins of the edge-triggered registers and the srams. A
# register that generates a clock (the divider) belongs to the tree and is
# left out, with its arrival printed. Only the functional mode has these
# clocks.
if {$mode eq "func"} {
  set clock_file [open $out/clock_${corner}.txt w]
  set path_file [open $out/clock_paths_${corner}.txt w]
  set clock_failures {}
  proc clock_line {text} {
    puts $text
    puts $::clock_file $text
  }

  proc has_clock {pin name} {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $name} {
        return 1
      }
    }
    return 0
  }

  proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
      return {}
    }
    return [list [expr {($early + $late) / 2.0}] $late]
  }

  # leaf driver of the net on a pin, across the lane boundary, and the lane
  # pins that the net passes
  proc net_driver {pin} {
    set driver ""
    set boundary {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_hierarchical]} {
        lappend boundary $other
      } elseif {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
        set driver $other
      }
    }
    $iterator finish
    return [list $driver $boundary]
  }

  proc cell_pins {instance direction} {
    set pins {}
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
    $iterator finish
    return $pins
  }

  # Pins from the clock port to a sink, each with the edge that ends in a
  # rising edge at the sink. At each cell the input that carries the clock
  # is followed.
  proc clock_path {sink clock} {
    set stages {}
    set edge rise
    set pin $sink
    for {set depth 0} {$depth < 100} {incr depth} {
      lappend stages [list $pin $edge]
      lassign [net_driver $pin] driver boundary
      foreach lane_pin $boundary {
        lappend stages [list $lane_pin $edge]
      }
      if {$driver eq ""} {
        return {}
      }
      lappend stages [list $driver $edge]
      if {[$driver is_top_level_port]} {
        return [lreverse $stages]
      }
      set instance [$driver instance]
      if {[string match INV* [get_property $instance ref_name]]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set pin ""
      foreach input [cell_pins $instance input] {
        if {[has_clock $input $clock]} {
          set pin $input
          break
        }
      }
      if {$pin eq ""} {
        return {}
      }
    }
    return {}
  }

  proc print_path {sink clock} {
    set stages [clock_path $sink $clock]
    if {[llength $stages] == 0} {
      lappend ::clock_failures "no clock path found to [get_full_name $sink]"
      return
    }
    lassign [arrival $sink rise] mean late
    puts $::path_file [format "%s  mean %.1f ps, late %.1f ps" [get_full_name $sink] $mean $late]
    foreach stage $stages {
      lassign $stage pin edge
      set cell [expr {[$pin is_leaf] ? [get_property [$pin instance] ref_name] : \
        ([$pin is_top_level_port] ? "port" : "lane pin")}]
      set times [arrival $pin $edge]
      if {[llength $times] == 0} {
        set times {- -}
      } else {
        set times [lmap time $times {format %.1f $time}]
      }
      puts $::path_file [format "  %8s %8s  %-4s  %-24s %s" {*}$times $edge $cell [get_full_name $pin]]
    }
    puts $::path_file ""
  }

  # Registers behind a generated clock's source, through the cells between
  # them, are part of that clock's tree.
  proc generators {registers} {
    set found {}
    set todo {}
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
          lappend todo [list $source 0]
        }
      }
    }
    while {[llength $todo] > 0} {
      lassign [lindex $todo 0] pin depth
      set todo [lrange $todo 1 end]
      set driver $pin
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        set driver [lindex [net_driver $pin] 0]
      }
      if {$driver eq "" || [$driver is_top_level_port]} {
        continue
      }
      set instance [$driver instance]
      set name [get_full_name $instance]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      } elseif {$depth < 8} {
        foreach input [cell_pins $instance input] {
          lappend todo [list $input [expr {$depth + 1}]]
        }
      }
    }
    return [dict keys $found]
  }

  # sinks of a clock by level, each as {mean late pin}
  proc sinks {clock skipped} {
    set latches {}
    foreach pin [all_registers -level_sensitive -clock $clock -clock_pins] {
      dict set latches [get_full_name $pin] 1
    }
    set levels {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $latches $name] || [dict exists $skipped [get_full_name [$pin instance]]]} {
        continue
      }
      # the converter muxes take the core clock on their test input, which the
      # register search follows past the mode's case analysis
      if {![has_clock $pin $clock]} {
        continue
      }
      set times [arrival $pin rise]
      if {[llength $times] == 0} {
        lappend ::clock_failures "$clock: no arrival at $name"
        continue
      }
      set level top
      regexp {^(u_lane\d+)/} $name -> level
      dict lappend levels $level [concat $times [list $pin]]
    }
    return $levels
  }

  proc spread {label entries insertion_limit skew_limit} {
    if {[llength $entries] == 0} {
      lappend ::clock_failures "$label: no sinks"
      clock_line [format "%-28s no sinks" $label]
      return
    }
    set means [lsort -real [lmap entry $entries {lindex $entry 0}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set skew [expr {[lindex $means end] - [lindex $means 0]}]
    set verdict ok
    if {$insertion_limit ne "" && $latest > $insertion_limit} {
      lappend ::clock_failures "$label insertion [format %.1f $latest] ps above $insertion_limit ps"
      set verdict miss
    }
    if {$skew > $skew_limit} {
      lappend ::clock_failures "$label skew [format %.1f $skew] ps above $skew_limit ps"
      set verdict miss
    }
    clock_line [format "%-28s %6d sinks  mean %6.1f to %6.1f ps  skew %6.1f ps  insertion %6.1f ps  %s" \
      $label [llength $entries] [lindex $means 0] [lindex $means end] $skew $latest $verdict]
  }

  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set skipped {}
  foreach name [generators $registers] {
    dict set skipped $name 1
  }
  clock_line "core_clk, $corner corner"
  foreach name [dict keys $skipped] {
    foreach pin [get_pins -quiet $name/*] {
      if {[has_clock $pin core_clk]} {
        lassign [arrival $pin rise] mean late
        clock_line [format "  %s generates a clock and is left out of the figures: mean %.1f ps, late %.1f ps" \
          [get_full_name $pin] $mean $late]
      }
    }
  }

  set levels [sinks core_clk $skipped]
  set all {}
  dict for {level entries} $levels {
    set all [concat $all $entries]
  }
  spread "core_clk, both levels" $all 600 100
  if {[dict exists $levels top]} {
    spread "core_clk in the top" [dict get $levels top] "" 100
  } else {
    lappend clock_failures "no core_clk sinks in the top"
  }
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $levels $lane]} {
      lappend clock_failures "no core_clk sinks in $lane"
      continue
    }
    spread "core_clk in $lane" [dict get $levels $lane] "" 80
  }

  # Behind each lane pin: the arrival at the lane's first clock cell and the
  # lane's own latency from there to its registers, against the latency from
  # the pin that the lane's view gives and the trunk aims with. The pin
  # itself is a node inside one net and has no arrival of its own.
  set view {}
  set file [open [need_file [need FLAT_CLOCK_PINS]]]
  foreach view_line [split [string trim [read $file]] "\n"] {
    lassign $view_line name mean lowest highest
    dict set view [lindex [split $name /] end] [list $mean $lowest $highest]
  }
  close $file
  clock_line [format "  %-20s %-34s %7s %5s %6s %26s %6s" "lane pin" "first clock cell" arrival slew sinks \
    "inside: least  mean latest" view]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach port [cell_pins [get_cells $lane] input] {
      lassign [net_driver $port] driver
      if {$driver eq "" || ![has_clock $driver core_clk]} {
        continue
      }
      set port_name [lindex [split [get_full_name $port] /] end]
      set first ""
      set iterator [$port connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf] && [$other is_load] && [string match $lane/* [get_full_name $other]]} {
          set first $other
        }
      }
      $iterator finish
      set inside {}
      if {$first ne ""} {
        lassign [arrival $first rise] first_mean
        foreach entry [dict get $levels $lane] {
          set path [clock_path [lindex $entry 2] core_clk]
          if {[lsearch -exact [lmap stage $path {get_full_name [lindex $stage 0]}] [get_full_name $first]] >= 0} {
            lappend inside [expr {[lindex $entry 0] - $first_mean}]
          }
        }
      }
      if {[llength $inside] == 0 || ![dict exists $view $port_name]} {
        lappend clock_failures "no registers or no view latency behind [get_full_name $port]"
        continue
      }
      set inside [lsort -real $inside]
      clock_line [format "  %-20s %-34s %7.1f %5.1f %6d %12.1f %6.1f %6.1f %6.1f" [get_full_name $port] \
        [get_full_name $first] $first_mean [get_property $first slew_max_rise] [llength $inside] [lindex $inside 0] \
        [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}] [lindex $inside end] \
        [lindex [dict get $view $port_name] 0]]
    }
  }

  # ten earliest and ten latest of each level, with their clock paths
  dict for {level entries} $levels {
    set sorted [lsort -real -index 0 $entries]
    set count [llength $sorted]
    set shown [lrange $sorted 0 9]
    if {$count > 10} {
      set shown [concat $shown [lrange $sorted [expr {max(10, $count - 10)}] end]]
    }
    puts $path_file "== core_clk in [expr {$level eq "top" ? "the top" : $level}], $corner corner:\
      ten earliest and ten latest of $count sinks"
    clock_line "  [expr {$level eq "top" ? "top" : $level}]: earliest and latest sinks (mean, late)"
    foreach entry $shown {
      lassign $entry mean late pin
      clock_line [format "    %7.1f %7.1f  %s" $mean $late [get_full_name $pin]]
      print_path $pin core_clk
    }
  }

  clock_line "tx_clk, $corner corner"
  set tx {}
  dict for {level entries} [sinks tx_clk {}] {
    set tx [concat $tx $entries]
  }
  spread "tx_clk" $tx 350 80

  foreach text $clock_failures {
    clock_line "FAIL: $text"
  }
  clock_line "clock result: [expr {[llength $clock_failures] ? "FAIL" : "PASS"}]"
  close $clock_file
  close $path_file
  set failures [concat $failures $clock_failures]
}

if {[llength $failures] > 0} {
  exit 1
}
exit 0
