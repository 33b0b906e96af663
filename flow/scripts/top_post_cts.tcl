# srams onto the register tree
# Each sram is clocked beside the leaf of the nearest register that its old
# clock net reaches through the tree's buffers, with no inversion.
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/sram_clocks.txt]
set pairs [split [string trim [read $file]] "\n"]
close $file
set sram_count 0
foreach pair $pairs {
  lassign $pair name net_name
  set inst [$block findInst $name]
  set root [$block findNet $net_name]
  if {$inst == "NULL" || $root == "NULL"} {
    utl::error FLW 981 "sram $name or its clock net $net_name is gone"
  }
    set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  set todo [list [list $root 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {BUF|INV|HB} $master]} {
        set output [$cell findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend todo [list [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]]
        }
      } elseif {[string match SDF* $master] && !$inverted} {
        set box [$cell getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    set masters [lsort -unique [lmap iterm [$root getITerms] {[[$iterm getInst] getMaster] getName}]]
    utl::error FLW 982 "no register behind $net_name for sram $name; the net reaches $masters"
  }
  # A buffer of the leaf's own size, fed like the leaf buffer, drives the
  # sram, which would slow the edges of the leaf's registers on the leaf net.
  set leaf [lindex [lmap iterm [$best getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set feed [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_sram_$sram_count]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_sram_${sram_count}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  [$inst findITerm clk] connect $output
  incr sram_count
  utl::info FLW 983 [format "%s clocked beside %s, %.1f um away" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# adc scan branches
# Each lane's two adc mux test inputs are fed by a branch that starts at the
# hub beside the buffer of the lanes' core_clk branch, runs to a repeater
# beside the leaf that drives the lane's core_clk pin, and ends in a buffer
# in the south strip between the two muxes. Taken from the leaf itself, the
# branch reached the adc registers some 80 ps after the aim below, which no
# delay can take back. The branch is then brought to the regions' arrival
# below, counted at the lane's adc pins, so that in test mode the lane's adc
# registers are clocked with its core registers.
set block [ord::get_db_block]
set hub_net [[[$block findInst clock_hub] findITerm Y] getNet]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set scan_pins {}
set lane_count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tsc_lane"} {
    continue
  }
  set name [$lane getName]
  set leaf ""
  foreach iterm [[[$lane findITerm core_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 993 "no driver on the core_clk pin of $name"
  }
  set muxes {}
  foreach pin {adc0_clk adc1_clk} {
    set net [[$lane findITerm $pin] getNet]
    set mux ""
    while {$mux eq "" && $net != "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      } elseif {[string match u_clock_reset.u_mux_adc*.u_cell [$driver getName]]} {
        set mux $driver
      } elseif {[regexp {BUF|INV} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$mux eq "" || [[$mux findITerm B1] getNet] != "NULL"} {
      utl::error FLW 994 "no free adc mux test input behind $name/$pin"
    }
    lappend muxes $mux
  }

  set input $hub_net
  foreach {stage place} [list clock_scan_tap_$lane_count [[$block findInst clock_lane_core] getLocation] \
                           clock_scan_repeater_$lane_count [$leaf getLocation]] {
    set buffer [odb::dbInst_create $block $strong $stage]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${stage}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }

  lassign [[lindex $muxes 0] getLocation] x0 y0
  lassign [[lindex $muxes 1] getLocation] x1 y1
  set split [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clock_scan_$lane_count]
  $split setLocation [expr {($x0 + $x1) / 2}] [expr {min($y0, $y1)}]
  $split setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block clock_scan_${lane_count}_out]
  $split_net setSigType CLOCK
  [$split findITerm A] connect $input
  [$split findITerm Y] connect $split_net
  foreach mux $muxes {
    [$mux findITerm B1] connect $split_net
  }
  dict set scan_pins ${name}_scan [list $name/adc0_clk $name/adc1_clk]
  utl::info FLW 995 "$name adc scan branch from the hub, beside [$leaf getName], through clock_scan_$lane_count"
  incr lane_count
}
if {$lane_count != 4} {
  utl::error FLW 996 "$lane_count lanes, expected 4"
}
global_connect

# regions to one arrival
# Each gate's tree, the ungated tree and the lanes' core_clk pins have trees
# of their own, so their registers see the edge at different times. A lane
# pin counts with the mean latency from that pin to the lane's registers.
# The latest region before any delay is added sets the aim, which is the
# lanes' as a rule, since their pins lie up to 150 um from the hub and their
# registers another tree behind. Every region that is early by more than
# half a buffer is delayed by buffers right after its gate, each round by
# what the last buffers were seen to add. The aim stays put, so that no
# region chases another one's overshoot.
# A lane's three core pins count with one latency, the mean over all of the
# lane's core registers, so that the pins are brought to one arrival. That
# arrival does not follow the differences between the lane's own trees, which
# change from one lane run to the next, so the lane's constraints can hold it
# in a window. The adc pins count with their own latency.
source [file dirname [info script]]/clock_arrival.tcl
set inside {}
set core_total 0.0
set core_count 0
set file [open $::env(LANE_ABSTRACT)/clock_pins_slow.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line pin mean lowest highest count
  dict set inside $pin $mean
  if {$pin in {tsc_lane/core_clk tsc_lane/rx_clk tsc_lane/shadow_clk}} {
    set core_total [expr {$core_total + $mean * $count}]
    incr core_count $count
  }
}
close $file
foreach pin {tsc_lane/core_clk tsc_lane/rx_clk tsc_lane/shadow_clk} {
  dict set inside $pin [expr {$core_total / $core_count}]
}
set regions [dict create \
  root_registers {clock_root_registers Y} \
  ungated {u_clock_reset.u_buffer_ungated.u_cell Y} \
  estimator {u_clock_reset.u_gate_estimator.u_cell GCLK} \
  capture {u_clock_reset.u_gate_capture.u_cell GCLK} \
  lane_core {clock_lane_core Y} \
  root {u_clock_reset.u_gate_root.u_cell GCLK}]
foreach lane {0 1 2 3} {
  dict set regions shadow$lane [list u_clock_reset.u_gate_shadow$lane.u_cell GCLK]
}
set index 0
foreach name [dict keys $scan_pins] {
  dict set regions $name [list clock_scan_$index Y]
  incr index
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delays 0
set steps {}
set previous {}
# The scan branches are timed through the muxes' test inputs, which the
# functional constraints hold off, so test_mode is left free until the
# branches are set. Their registers follow the aim and never set it.
unset_case_analysis [get_ports test_mode]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name driver} $regions {
    if {[dict exists $scan_pins $name]} {
      set times {}
      foreach pin [dict get $scan_pins $name] {
        set windows [clock_pin_windows $pin slow]
        if {![dict exists $windows core_clk]} {
          utl::error FLW 997 "no core clock at $pin through its adc mux"
        }
        lassign [dict get $windows core_clk] early late
        set port tsc_lane/[lindex [split $pin /] end]
        lappend times [expr {($early + $late) / 2.0 + [dict get $inside $port]}]
      }
      dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      continue
    }
    lassign $driver inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set means $name [lindex [clock_net_spread $net slow $inside] 1]
  }
  if {$round == 0} {
    set aim [tcl::mathfunc::max {*}[dict values [dict filter $means script {name mean} {
      expr {![dict exists $scan_pins $name]}
    }]]]
    # A speed grade whose lane clock windows lie later than its lanes'
    # branch (LANE_WINDOW_AIM) takes the aim from the core_clk window, so
    # that every region, the lanes' branch too, is brought there.
    if {[info exists ::env(LANE_WINDOW_AIM)] && $::env(LANE_WINDOW_AIM)} {
      source $::env(LANE_CLOCK_WINDOWS)
      lassign [dict get $lane_clock_windows func slow core_clk] nominal
      set aim [expr {max($aim, $nominal + [dict get $inside tsc_lane/core_clk])}]
    }
  }
  utl::info FLW 987 "round $round, aim [format %.0f $aim], mean arrivals: [dict map {name mean} $means {format %.0f $mean}]"
  set added 0
  dict for {name driver} $regions {
    lassign $driver inst_name pin_name
    set mean [dict get $means $name]
    if {[dict exists $previous $name] && [dict get $previous $name count] > 0} {
      set seen [expr {($mean - [dict get $previous $name mean]) / [dict get $previous $name count]}]
      if {$seen > 2.0} {
        dict set steps $name $seen
      }
    }
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 28.0}]
    set count [expr {int(floor(($aim - $mean) / $step + 0.5))}]
    # A region named in TRUNK_HALF_STEP_REGIONS takes a faster buffer, about
    # half a step, for a remainder between a quarter and three quarters of a
    # step, since its pins must land inside windows narrower than one step.
    set masters [lrepeat [expr {max($count, 0)}] $delay_master]
    set weight [expr {max($count, 0)}]
    if {[info exists ::env(TRUNK_HALF_STEP_REGIONS)] && $name in $::env(TRUNK_HALF_STEP_REGIONS) && $round == 0} {
      set ratio [expr {($aim - $mean) / $step}]
      set whole [expr {int(floor($ratio))}]
      set remainder [expr {$ratio - $whole}]
      if {$whole >= 0 && $remainder >= 0.25 && $remainder < 0.75} {
        set masters [lrepeat $whole $delay_master]
        lappend masters [[ord::get_db] findMaster $::env(TRUNK_HALF_STEP_MASTER)]
        set count [expr {$whole + 1}]
        set weight [expr {$whole + 0.5}]
      }
    }
    dict set previous $name [dict create mean $mean count $weight]
    set inst [$block findInst $inst_name]
    for {set index 0} {$index < $count} {incr index} {
      set net [[$inst findITerm $pin_name] getNet]
      set buffer [odb::dbInst_create $block [lindex $masters $index] clock_delay_$delays]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_delay_${delays}_out]
      $output setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      incr delays
      incr added
    }
  }
  global_connect
  if {$added == 0} {
    break
  }
}
utl::info FLW 988 "$delays delay buffers after the gates and the adc scan branches"
set_case_analysis 0 [get_ports test_mode]

# divided clock in shift
# In shift the cfg mux takes the scan clock straight from its pin, past the
# divider, so the configuration registers would be clocked some 300 ps
# ahead of the core registers that they talk to, where in functional mode
# they are clocked after them, and every such path would miss hold. The
# scan clock's branch into the cfg mux is delayed by what the functional
# side spends up to the mux (about 28 ps a buffer at the slow corner).
set cfg_mux [$block findInst u_clock_reset.u_mux_cfg.u_cell]
set functional [clock_pin_arrival u_clock_reset.u_mux_cfg.u_cell/A1 slow]
set count [expr {int(round($functional / 28.0))}]
for {set index 0} {$index < $count} {incr index} {
  set input [$cfg_mux findITerm B1]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master shift_delay_$index]
  $buffer setLocation {*}[$cfg_mux getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block shift_delay_${index}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
}
global_connect
utl::info FLW 992 [format "%d delay buffers ahead of the cfg mux's scan input, for %.0f ps" $count $functional]
detailed_placement

source [file dirname [info script]]/post_cts.tcl
