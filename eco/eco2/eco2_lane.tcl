source [file join [file dirname [info script]] eco2_common.tcl]

proc net_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# the Liberty function of a cell's output, such as "A*B"
proc output_function {inst} {
  set master [[$inst getMaster] getName]
  foreach pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $pin direction] eq "output"} {
      return [get_property $pin function]
    }
  }
  return ""
}

# The register behind a net, through buffers and inverters: {inst pin
# inverted}, where inverted is 1 if the net carries the register's complement.
proc source_register {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set iterm [net_driver $net]
    set inst [$iterm getInst]
    switch -- [output_function $inst] {
      A {}
      !A { set inverted [expr {!$inverted}] }
      default {
        set pin [[$iterm getMTerm] getName]
        return [list $inst $pin [expr {$pin eq "QN" ? !$inverted : $inverted}]]
      }
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  utl::error FLW 1013 "eco2: no register within 16 cells of net [$net getName]"
}

# The gate ahead of a flop's D pin, past the buffers between them: {gate
# load}, where load is the pin that the gate's output drives.
proc gate_before {flop} {
  set load [$flop findITerm D]
  set net [pin_net $flop D]
  while 1 {
    if {[llength [net_loads $net]] != 1} {
      utl::error FLW 1014 "eco2: net [$net getName] before [$flop getName]/D has other loads"
    }
    set gate [[net_driver $net] getInst]
    if {[output_function $gate] ne "A"} {
      return [list $gate $load]
    }
    set load [lindex [input_pins $gate] 0]
    set net [$load getNet]
  }
}

# The two input nets of a reset gate as {data reset}: the data input carries
# the register data_register and the reset input carries the core reset,
# each with the polarity given.
proc gate_nets {gate function data_register data_inverted reset_inverted} {
  if {[output_function $gate] ne $function} {
    utl::error FLW 1015 "eco2: [$gate getName] ([[$gate getMaster] getName]) is not $function"
  }
  set data ""
  set reset ""
  foreach iterm [input_pins $gate] {
    set net [$iterm getNet]
    lassign [source_register $net] register pin inverted
    if {$register eq $data_register && $inverted == $data_inverted} {
      set data $net
    } elseif {$register eq $::core_reset && $inverted == $reset_inverted} {
      set reset $net
    }
  }
  if {$data eq "" || $reset eq ""} {
    utl::error FLW 1016 "eco2: the inputs of [$gate getName] are not [$data_register getName] and the core reset"
  }
  list $data $reset
}

# The edits fall between the incremental route's start and end, so its
# guides follow them.
remove_fillers
global_route -start_incremental

# edits
# Each channel's early flag synchronizer loses the core reset. Stage 1 takes
# the flag itself, on the wire of the reset gate's output, and stage 2 takes
# stage 1 through an inverter in place of its reset gate, since the scan
# flops give only QN. The flops take the reference netlist's names.
set core_reset [find_inst "u_io.reset_n\$_DFF_P_"]
set touched {}
set removed {}
set added {}
set renamed {}
foreach channel {0 1} {
  set early [find_inst "g_channel\[$channel\].u_capture.early\$_DFFE_PP_"]
  set sync "g_channel\[$channel\].u_fifo.u_early_sync"
  set stage1 [find_inst "$sync.stage1\$_SDFF_PP0_"]
  set stage2 [find_inst "$sync.stage2\$_SDFF_PP0_"]

  lassign [gate_before $stage1] gate1 load1
  lassign [gate_nets $gate1 "A*B" $early 0 0] flag reset1
  lassign [gate_before $stage2] gate2 load2
  lassign [gate_nets $gate2 "!A*!B" $stage1 1 1] stage1_n reset2

  set gate1_net [$load1 getNet]
  lappend removed [list [$gate1 getName] [[$gate1 getMaster] getName]]
  odb::dbInst_destroy $gate1
  $load1 disconnect
  $load1 connect $flag
  odb::dbNet_destroy $gate1_net
  lappend touched $flag $reset1

  # the inverter takes the left end of the reset gate's sites, in its row
  # and orientation
  set stage2_d [$load2 getNet]
  set master [regsub {^[^_]+} [[$gate2 getMaster] getName] INVx1]
  set inverter_master [$db findMaster $master]
  if {$inverter_master eq "NULL"} {
    utl::error FLW 1017 "eco2: no cell $master"
  }
  if {[$inverter_master getWidth] > [[$gate2 getMaster] getWidth]} {
    utl::error FLW 1018 "eco2: $master is wider than [[$gate2 getMaster] getName]"
  }
  lassign [$gate2 getLocation] x y
  set orient [$gate2 getOrient]
  lappend removed [list [$gate2 getName] [[$gate2 getMaster] getName]]
  odb::dbInst_destroy $gate2
  set inverter [odb::dbInst_create $block $inverter_master eco2_early${channel}_stage1]
  $inverter setOrient $orient
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $stage1_n
  [$inverter findITerm Y] connect $stage2_d
  lappend added $inverter
  lappend touched $stage1_n $stage2_d $reset2

  foreach flop [list $stage1 $stage2] {
    set old [$flop getName]
    set new [string map {$_SDFF_PP0_ $_DFF_P_} $old]
    if {[$block findInst $new] ne "NULL"} {
      utl::error FLW 1019 "eco2: an instance $new is already there"
    }
    $flop rename $new
    lappend renamed [list $old $new]
  }
}

note "eco2: [llength $removed] reset gates removed"
foreach gate $removed {
  note [format "  %-50s %s" {*}$gate]
}
note "eco2: [llength $added] cells added"
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "  %-50s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
note "eco2: [llength $renamed] flops renamed"
foreach pair $renamed {
  note [format "  %-50s to %s" {*}$pair]
}

# The inverters stand on sites that their gates freed, so nothing moves.
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

route_again $touched

# timing of the edited paths on the layout tool's extraction, both corners
extract $::env(RESULTS_DIR)/5_6_eco2.spef
report_worst_slack -max
report_worst_slack -min
foreach pair $renamed {
  set name [lindex $pair 1]
  foreach kind {max min} {
    set path [find_timing_paths -to [get_pins $name/D] -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      note [format "  %-50s %s untimed" $name $kind]
    } else {
      note [format "  %-50s %s slack %8.2f ps" $name $kind [get_property [lindex $path 0] slack]]
    }
  }
}
note [format "eco2: done in %d s" [expr {[clock seconds] - $started}]]
close $record
orfs_write_db $::env(RESULTS_DIR)/5_6_eco2.odb
