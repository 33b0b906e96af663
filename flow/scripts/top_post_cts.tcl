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
source [file dirname [info script]]/clock_arrival.tcl
set inside {}
set file [open $::env(LANE_ABSTRACT)/clock_pins_slow.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set inside [lindex $line 0] [lindex $line 1]
}
close $file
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
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delays 0
set steps {}
set previous {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name driver} $regions {
    lassign $driver inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set means $name [lindex [clock_net_spread $net slow $inside] 1]
  }
  if {$round == 0} {
    set aim [tcl::mathfunc::max {*}[dict values $means]]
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
    dict set previous $name [dict create mean $mean count [expr {max($count, 0)}]]
    set inst [$block findInst $inst_name]
    for {set index 0} {$index < $count} {incr index} {
      set net [[$inst findITerm $pin_name] getNet]
      set buffer [odb::dbInst_create $block $delay_master clock_delay_$delays]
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
utl::info FLW 988 "$delays delay buffers after the gates"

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
