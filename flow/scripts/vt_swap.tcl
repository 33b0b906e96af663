source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_4_vt_swap.txt
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

set setup_margin $::env(VT_SWAP_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# routed parasitics
set spef $::env(RESULTS_DIR)/5_4_vt_swap.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# cells that may move to lvt
# Physical cells and macros stay as they are. So does every cell on a clock
# net, since a slower clock buffer moves the capture edge and can cost hold.
set physical [find_physical_only_masters]
set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_* $name] || [lsearch -exact $physical $name] >= 0} {
    continue
  }
  incr cells
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  lappend slvt $inst
}
set slvt_before [llength $slvt]

proc lvt_twin {master} {
  set name [regsub {_SL$} [$master getName] {_L}]
  set twin [$::db findMaster $name]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# worst setup slack of the paths through a cell, at its outputs
proc slack_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc mode_slacks {} {
  list [worst_slack -max -corner $::slow] [total_negative_slack -max -corner $::slow] \
    [worst_slack -min -corner $::fast]
}

proc note_slacks {mode when slacks} {
  lassign $slacks setup tns hold
  note [format "%-6s %-6s setup %8.2f ps (tns %.2f) at %s, hold %8.2f ps at %s" \
    $mode $when $setup $tns $::slow $hold $::fast]
}

# least period at each clock pin of the timing view
proc least_periods {file} {
  write_timing_model -scene $::slow -library_name vt_swap_view $file
  set periods {}
  set pin ""
  set period 0
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line - name]} {
      set pin $name
    } elseif {[string match "*timing_type : minimum_period*" $line]} {
      set period 1
    } elseif {$period && [regexp {values\s*\(\s*"([-0-9.e]+)"} $line - value]} {
      dict set periods $pin $value
      set period 0
    }
  }
  close $source
  return $periods
}

set func_before [mode_slacks]
note_slacks func before $func_before
set view [env_var_equals VT_SWAP_VIEW 1]
if {$view} {
  set periods_before [least_periods $::env(OBJECTS_DIR)/vt_swap_view_before.lib]
  set period 1e30
  foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
  }
  # a grade may keep its view some way under the period
  if {[info exists ::env(VT_SWAP_VIEW_MARGIN)]} {
    set period [expr {$period - $::env(VT_SWAP_VIEW_MARGIN)}]
  }
}

# functional mode: largest slack first
set candidates {}
set kept 0
foreach inst $slvt {
  if {[on_clock_net $inst] || [$inst isDoNotTouch]} {
    incr kept
    continue
  }
  set twin [lvt_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set slack [slack_through $inst]
  if {$slack > $setup_margin} {
    lappend candidates [list $inst $twin $slack]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
note "slvt cells $slvt_before of $cells, [llength $candidates] with setup slack over $setup_margin ps, $kept on clock nets or fixed"

set swapped {}
foreach candidate $candidates {
  lassign $candidate inst twin
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[slack_through $inst] < $setup_margin} {
    $inst swapMaster $master
  } else {
    lappend swapped [list $inst $master $twin]
  }
}

# A swap can slow a neighbour's path through the load it puts on a shared
# driver, so the swapped cells are checked once more, and taken back where
# they now miss.
proc take_back {mode} {
  set standing {}
  set back 0
  foreach swap $::swapped {
    lassign $swap inst master
    if {[slack_through $inst] < $::setup_margin} {
      $inst swapMaster $master
      incr back
    } else {
      lappend standing $swap
    }
  }
  set ::swapped $standing
  note "$mode: $back swapped cells taken back under $::setup_margin ps"
  return $back
}
while {[take_back func] > 0} {}

# the view's least periods
# The lane's timing view gives a clock pin a least period that the slack of
# the paths through a cell does not foretell: swaps that kept 45 ps raised it
# at core_clk from 999.0 to 1020.0 ps. Where it rises above both its value
# before and the clock period, the swaps are cut back from the end of the
# list, which holds the cells with the least slack, to the longest start of
# the list that keeps the view, found by halving to a 256th of the list.
proc view_rises {periods} {
  dict for {pin after} $periods {
    if {$after > max([dict get $::periods_before $pin], $::period) + 0.5} {
      return 1
    }
  }
  return 0
}

proc keep_swaps {count} {
  set index 0
  foreach swap $::swapped {
    lassign $swap inst master twin
    set wanted [expr {$index < $count ? $twin : $master}]
    if {[$inst getMaster] ne $wanted} {
      $inst swapMaster $wanted
    }
    incr index
  }
}

if {$view} {
  set view_file $::env(OBJECTS_DIR)/vt_swap_view_after.lib
  set periods_after [least_periods $view_file]
  if {[view_rises $periods_after]} {
    set good 0
    set bad [llength $swapped]
    set step [expr {max(1, $bad / 256)}]
    while {$bad - $good > $step} {
      set middle [expr {($good + $bad) / 2}]
      keep_swaps $middle
      if {[view_rises [least_periods $view_file]]} {
        set bad $middle
      } else {
        set good $middle
      }
    }
    keep_swaps $good
    note "view: swaps cut back from [llength $swapped] to $good"
    set swapped [lrange $swapped 0 [expr {$good - 1}]]
    set periods_after [least_periods $view_file]
  }
}
set func_after [mode_slacks]

# shift mode, from its own constraints
# read_sdc -mode replaces the functional constraints, so the shift figures
# before the swap are taken with the swaps undone for a moment. A cell taken
# back here only gains functional setup.
set ::clock_tree_built 1
read_sdc -mode shift $::env(VT_SWAP_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach swap $swapped {
  lassign $swap inst master
  $inst swapMaster $master
}
set shift_before [mode_slacks]
foreach swap $swapped {
  lassign $swap inst master twin
  $inst swapMaster $twin
}
while {[take_back shift] > 0} {}
set shift_after [mode_slacks]

note_slacks func after $func_after
note_slacks shift before $shift_before
note_slacks shift after $shift_after
set slvt_after [expr {$slvt_before - [llength $swapped]}]
note [format "slvt cells before %d of %d (%.1f%%), after %d (%.1f%%), %d swapped to lvt" \
  $slvt_before $cells [expr {100.0 * $slvt_before / $cells}] \
  $slvt_after [expr {100.0 * $slvt_after / $cells}] [llength $swapped]]

# A slower data cell only adds to hold slack, and setup was held above the
# margin cell by cell. Each end must still be as good as before, or as the
# margin asks, whichever is lower.
set failed 0
foreach mode {func shift} {
  lassign [set ${mode}_before] setup_before - hold_before
  lassign [set ${mode}_after] setup_after - hold_after
  if {$setup_after < min($setup_before, $setup_margin) - 0.5} {
    note "$mode: setup fell from $setup_before to $setup_after ps"
    set failed 1
  }
  if {$hold_after < min($hold_before, $hold_margin) - 0.5} {
    note "$mode: hold fell from $hold_before to $hold_after ps"
    set failed 1
  }
}

# no clock pin of the view may ask for more than the clock period, or than it
# did before the swap
if {$view} {
  dict for {pin before} $periods_before {
    set after [dict get $periods_after $pin]
    note [format "view   least period at %-10s %8.2f ps before, %8.2f ps after" $pin $before $after]
  }
  if {[view_rises $periods_after]} {
    note "view: a least period rose"
    set failed 1
  }
  if {[dict size $periods_before] == 0} {
    note "view: no least period found"
    set failed 1
  }
}
close $report
if {$failed} {
  error "threshold swap: slack lost, see $report_file"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_vt_swap.odb
