source [file join [file dirname [info script]] eco2_common.tcl]

# the change's constraints, after the start's
if {![info exists ::env(ECO2_SDC)] || ![file exists $::env(ECO2_SDC)]} {
  utl::error FLW 1030 "eco2: no constraints of the change (ECO2_SDC)"
}
read_sdc $::env(ECO2_SDC)
note [format "eco2: %s read, core clock period %.1f ps" [file tail $::env(ECO2_SDC)] \
  [get_property [get_clocks core_clk] period]]

# the Liberty function of a cell's only output, "A" for a buffer and "!A"
# for an inverter, the same in every corner's library
proc output_function {inst} {
  set functions {}
  foreach pin [get_lib_pins -quiet */[[$inst getMaster] getName]/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend functions [get_property $pin function]
    }
  }
  set functions [lsort -unique $functions]
  if {[llength $functions] != 1} {
    return ""
  }
  return [lindex $functions 0]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLW 1034 "eco2: [$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chain from an AXI output back to its register: the port buffer, the
# net that feeds it, and the cells between that net and the register's QN,
# which must be buffers and an odd number of inverters, since the port
# carries the register's true value.
proc port_chain {port register} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1035 "eco2: no connected port $port"
  }
  set buffer [[net_driver [$bterm getNet]] getInst]
  if {[output_function $buffer] ne "A"} {
    utl::error FLW 1036 "eco2: $port is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
  }
  set feed [[single_input $buffer] getNet]
  set net $feed
  set inverted 0
  set cells {}
  for {set depth 0} {$depth < 24} {incr depth} {
    set iterm [net_driver $net]
    set inst [$iterm getInst]
    if {$inst eq $register} {
      if {[[$iterm getMTerm] getName] ne "QN" || !$inverted} {
        utl::error FLW 1037 "eco2: $port does not carry [$register getName] true"
      }
      return [list $buffer $feed $cells]
    }
    switch -- [output_function $inst] {
      A {}
      !A { set inverted [expr {!$inverted}] }
      default {
        utl::error FLW 1038 "eco2: $port reaches [$inst getName] ([[$inst getMaster] getName]) before [$register getName]"
      }
    }
    lappend cells $inst
    set net [[single_input $inst] getNet]
  }
  utl::error FLW 1039 "eco2: [$register getName] is not within 24 cells of $port"
}

# edits
# The five outputs are gated between their chains and their port buffers,
# so the buffers keep driving the pins. The configuration reset comes from
# its register's QN through a tap buffer beside the register, and one
# inverter near the port feeds the five gates. The tap is an x4, since its
# wire crosses most of the core to the port's edge.
set cfg_reset [find_inst "u_clock_reset.cfg_rst_n\$_DFFE_PP_"]
set cfg_reset_n [pin_net $cfg_reset QN]
set outputs [list \
  s_axi_awready "u_axi.write_ready\$_SDFFE_PP0P_" \
  s_axi_wready "u_axi.write_ready\$_SDFFE_PP0P_" \
  s_axi_bvalid "u_axi.s_axi_bvalid\$_SDFFE_PP0P_" \
  s_axi_arready "u_axi.s_axi_arready\$_SDFFE_PP0P_" \
  s_axi_rvalid "u_axi.s_axi_rvalid\$_SDFFE_PP0P_"]
set chains {}
foreach {port name} $outputs {
  dict set chains $port [port_chain $port [find_inst $name]]
}

note "eco2: port chains of the start"
foreach {port name} $outputs {
  lassign [dict get $chains $port] buffer feed cells
  set names {}
  foreach inst $cells {
    lappend names "[$inst getName] ([[$inst getMaster] getName])"
  }
  note [format "  %-14s %s/QN -> %s -> %s (%s)" $port $name [join [lreverse $names] " -> "] \
    [$buffer getName] [[$buffer getMaster] getName]]
}

# timing of the start on the layout tool's extraction, both corners
# setup and hold slack at the slow and fast corners, "-" where no path is
# timed
proc slacks {args} {
  set row {}
  foreach kind {max min} {
    foreach corner {slow fast} {
      set paths [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend row -
      } else {
        lappend row [format "%.1f" [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return $row
}

proc worst_slacks {} {
  set row {}
  foreach kind {max min} {
    foreach corner {slow fast} {
      lappend row [format "%.1f" [worst_slack -$kind -corner $corner]]
    }
  }
  return $row
}

set columns [list "setup slow" "setup fast" "hold slow" "hold fast"]
extract $::env(OBJECTS_DIR)/5_5_start.spef
set start_worst [worst_slacks]
set start_ports {}
foreach {port name} $outputs {
  dict set start_ports $port [slacks -from [get_cells $name] -to [get_ports $port]]
}

# The edits fall between the incremental route's start and end, so its
# guides follow them.
remove_fillers
global_route -start_incremental

set added {}
set new_nets {}
set touched {}
proc add_cell {name master center connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 1040 "eco2: no cell $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 1041 "eco2: an instance $name is already there"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  lassign $center x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 1042 "eco2: a net $name is already there"
  }
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

proc mean_center {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

set port_buffers {}
foreach port [dict keys $chains] {
  lappend port_buffers [lindex [dict get $chains $port] 0]
}

set tap_net [new_net eco2_net_tap]
add_cell eco2_tap BUFx4_ASAP7_75t_R [inst_center $cfg_reset] [list A $cfg_reset_n Y $tap_net]
set cfg_run [new_net eco2_net_cfg_run]
add_cell eco2_cfg_run INVx2_ASAP7_75t_R [mean_center $port_buffers] [list A $tap_net Y $cfg_run]

foreach port [dict keys $chains] {
  lassign [dict get $chains $port] buffer feed
  set label [regsub {^s_axi_} $port {}]
  set gated [new_net eco2_net_$label]
  set load [single_input $buffer]
  $load disconnect
  $load connect $gated
  add_cell eco2_$label AND2x2_ASAP7_75t_R [inst_center $buffer] [list A $feed B $cfg_run Y $gated]
}

# legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set anchors {}
foreach inst $added {
  dict set anchors [$inst getName] [inst_center $inst]
}
detailed_placement -max_displacement {40 20} -report_file_name $::env(REPORTS_DIR)/5_6_eco2_placement.txt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
note "eco2: [llength $added] cells added, [llength $new_nets] nets added"
set farthest 0
foreach inst $added {
  lassign [dict get $anchors [$inst getName]] ax ay
  lassign [inst_center $inst] x y
  set moved [expr {abs($x - $ax) + abs($y - $ay)}]
  set farthest [expr {max($farthest, $moved)}]
  note [format "  %-16s %-20s at %8.3f %8.3f, %6.3f um from its anchor" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$moved / 1000.0}]]
}
note [format "eco2: new cells legalized at most %.3f um from their anchors" [expr {$farthest / 1000.0}]]
filler_placement $::env(FILL_CELLS)
global_connect

route_again $touched

# timing of the result
# Each output is timed from its register through the gate's A pin against
# the AXI budget, and from the configuration reset through its B pin against
# the change's bound, which has no hold check.
extract $::env(RESULTS_DIR)/5_6_eco2.spef
note "eco2: slack of the new paths, start and result (ps)"
note [format "  %-14s %-8s %-6s %10s %10s %10s %10s" output from layout {*}$columns]
note [format "  %-14s %-8s %-6s %10s %10s %10s %10s" design - start {*}$start_worst]
note [format "  %-14s %-8s %-6s %10s %10s %10s %10s" design - result {*}[worst_slacks]]
foreach {port name} $outputs {
  set gate [$block findInst eco2_[regsub {^s_axi_} $port {}]]
  note [format "  %-14s %-8s %-6s %10s %10s %10s %10s" $port register start {*}[dict get $start_ports $port]]
  set row [slacks -from [get_cells $name] -through [get_pins [$gate getName]/A] -to [get_ports $port]]
  note [format "  %-14s %-8s %-6s %10s %10s %10s %10s" $port register result {*}$row]
  if {[lsearch -exact $row -] >= 0} {
    utl::error FLW 1045 "eco2: a path from $name through [$gate getName]/A to $port is not timed"
  }
  set row [slacks -from [get_cells [$cfg_reset getName]] -through [get_pins [$gate getName]/B] -to [get_ports $port]]
  note [format "  %-14s %-8s %-6s %10s %10s %10s %10s" $port reset result {*}$row]
  if {[lsearch -exact [lrange $row 0 1] -] >= 0} {
    utl::error FLW 1046 "eco2: the bound from [$cfg_reset getName] through [$gate getName]/B to $port is not timed"
  }
}

# drive of the new nets and the port pins
report_check_types -max_slew -max_capacitance -max_fanout -violators
note "eco2: slew of the new nets at their driver and their slowest load, worst corner (ps)"
foreach inst $added {
  set net [pin_net $inst Y]
  set load_slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set load_slew [expr {max($load_slew, [get_property $pin slew_max])}]
    }
  }
  note [format "  %-20s %6.1f %6.1f" [$net getName] [get_property [get_pins [$inst getName]/Y] slew_max] $load_slew]
}
foreach port [dict keys $chains] {
  note [format "  %-20s %6.1f" $port [get_property [get_ports $port] slew_max]]
}

# constraints of the result, for the final stages
write_sdc $::env(RESULTS_DIR)/5_6_eco2.sdc
note [format "eco2: done in %d s" [expr {[clock seconds] - $started}]]
close $record
orfs_write_db $::env(RESULTS_DIR)/5_6_eco2.odb
