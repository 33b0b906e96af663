source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_start.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set started [clock seconds]

set block [ord::get_db_block]
set db [ord::get_db]
set record_file $::env(REPORTS_DIR)/5_6_eco1.txt
set record [open $record_file w]
proc note {text} {
  puts $text
  puts $::record $text
  flush $::record
}

# nets and pins of the start database
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "eco1: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The edits fall between the incremental route's start and end, so its
# guides follow them.
remove_fillers
global_route -start_incremental

# edits
# Each new cell is placed at the mean of the existing cells that it joins and
# then legalized with every other cell locked. A net named "eco1_*" is new,
# "@INST/PIN" is the net on a pin of the start database, and "^@INST/PIN" is
# that net through a tap buffer beside INST.
set added {}
set touched {}
set new_nets {}

proc net_of {spec} {
  if {[string match "^@*" $spec]} {
    return [tap [string range $spec 1 end]]
  }
  if {[string match "@*" $spec]} {
    lassign [split_pin [string range $spec 1 end]] name pin
    return [pin_net $name $pin]
  }
  # a new net takes the name of the cell that drives it, with "net" added,
  # since a cell and a net may not share a name in a netlist
  set name [regsub {^eco1_} $spec eco1_net_]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
  }
  return $net
}

proc split_pin {spec} {
  set pin [lindex [split $spec /] end]
  list [string range $spec 0 end-[expr {[string length $pin] + 1}]] $pin
}

# A register pin that the edit reads is tapped by a buffer placed beside the
# register, so that the register's own net gains one short load and no long
# new wire.
set taps {}
proc tap {spec} {
  if {[dict exists $::taps $spec]} {
    return [dict get $::taps $spec]
  }
  lassign [split_pin [string range $spec 1 end]] name pin
  set source [pin_net $name $pin]
  set number [dict size $::taps]
  set inst [place_cell eco1_tap$number BUFx2_ASAP7_75t_R [inst_center [find_inst $name]]]
  [$inst findITerm A] connect $source
  set net [net_of eco1_tap$number]
  [$inst findITerm Y] connect $net
  lappend ::touched $source $net
  dict set ::taps $spec $net
  return $net
}

proc place_cell {name master center} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 963 "eco1: no cell $master"
  }
  lassign $center x y
  set inst [odb::dbInst_create $::block $cell_master $name]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# A new cell is placed at the mean of the cells that it joins: the drivers
# of the nets that it reads and the cells named in joins.
proc add_cell {name master joins connections} {
  set centers {}
  foreach join $joins {
    lappend centers [inst_center [find_inst $join]]
  }
  set nets {}
  foreach {pin spec} $connections {
    set net [net_of $spec]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend centers [inst_center [$iterm getInst]]
      }
    }
    lappend nets $pin $spec
  }
  set xs 0
  set ys 0
  foreach center $centers {
    incr xs [lindex $center 0]
    incr ys [lindex $center 1]
  }
  set x [expr {$xs / [llength $centers]}]
  set y [expr {$ys / [llength $centers]}]
  set inst [place_cell $name $master [list $x $y]]
  foreach {pin spec} $nets {
    set net [net_of $spec]
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  return $inst
}

# moves one pin of an existing cell onto a new net
proc splice {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [net_of $net_name]
  $iterm connect $net
  lappend ::touched $old $net
}

set axi_registers {u_axi.state[0]$_SDFFE_PP0P_ u_axi.state[1]$_SDFFE_PP0P_ u_axi.state[2]$_SDFFE_PP0P_
  u_axi.state[3]$_SDFFE_PP0P_}
set address {}
for {set bit 2} {$bit < 16} {incr bit} {
  dict set address $bit "u_axi.address\[$bit\]\$_SDFFE_PP0P_"
}
proc address_n {bit} {
  return "^@[dict get $::address $bit]/QN"
}
proc state_n {bit} {
  return "^@u_axi.state\[$bit\]\$_SDFFE_PP0P_/QN"
}
set field u_axi.swap_in_gap\$_SDFFE_PP0P_
set bound u_coef_table.swap_gap_bound\$_DFFE_PP_
set rdata0 u_axi.s_axi_rdata\[0\]\$_SDFFE_PP0P_
set rdata1 u_axi.s_axi_rdata\[1\]\$_SDFFE_PP0P_
set rresp1 u_axi.s_axi_rresp\[1\]\$_SDFFE_PP0P_
set bresp1 u_axi.s_axi_bresp\[1\]\$_SDFFE_PP0P_
set write_data0 u_axi.write_data\[0\]\$_SDFFE_PP0P_
set write_strobe0 u_axi.write_strobe\[0\]\$_SDFFE_PP0P_
set cfg_reset u_clock_reset.cfg_rst_n\$_DFFE_PP_
set unit_reset u_clock_reset.unit_rst_n\$_DFF_P_
set root_enable u_clock_reset.root_enable\$_DFF_P_
set coef_swap u_coef_table.coef_swap\$_DFF_P_
set swap_pending u_coef_table.swap_pending\$_DFFE_PP_
set swap_toggle u_axi.swap_toggle\$_SDFFE_PP0P_
set swap_seen u_coef_table.swap_seen\$_DFF_P_
set load_seen u_coef_table.load_seen\$_DFF_P_
set capture_seen u_capture.start_seen\$_DFF_P_
set estimator_seen u_estimator.start_seen\$_DFF_P_
set seen_registers [list $load_seen $swap_seen $capture_seen $estimator_seen]

# the start's D nets, taken before any splice
set d_rdata0 "@$rdata0/D"
set d_rdata1 "@$rdata1/D"
set d_rresp1 "@$rresp1/D"
set d_bresp1 "@$bresp1/D"
set d_coef_swap "@$coef_swap/D"
set d_swap_pending "@$swap_pending/D"
foreach {name spec} [list $rdata0 $d_rdata0 $rdata1 $d_rdata1 $rresp1 $d_rresp1 $bresp1 $d_bresp1 \
  $coef_swap $d_coef_swap $swap_pending $d_swap_pending] {
  dict set start_d $name [[net_of $spec] getName]
}
foreach name $seen_registers {
  dict set start_d $name [[net_of "@$name/D"] getName]
}
proc start_d {name} {
  return [dict get $::start_d $name]
}

# address and state decode (registers keep their complement on QN)
add_cell eco1_page_low AND5x1_ASAP7_75t_R {} \
  [list A [address_n 6] B [address_n 7] C [address_n 8] D [address_n 9] E [address_n 10] Y eco1_page_low]
add_cell eco1_page_high AND5x1_ASAP7_75t_R {} \
  [list A [address_n 11] B [address_n 12] C [address_n 13] D [address_n 14] E [address_n 15] Y eco1_page_high]
add_cell eco1_word_id AND4x1_ASAP7_75t_R {} \
  [list A [address_n 2] B [address_n 3] C [address_n 4] D [address_n 5] Y eco1_word_id]
add_cell eco1_is_id AND3x1_ASAP7_75t_R {} \
  [list A eco1_page_low B eco1_page_high C eco1_word_id Y eco1_is_id]
add_cell eco1_word_swap NOR3x1_ASAP7_75t_R {} \
  [list A [address_n 2] B [address_n 3] C [address_n 5] Y eco1_word_swap]
add_cell eco1_is_swap AND4x1_ASAP7_75t_R {} \
  [list A eco1_page_low B eco1_page_high C eco1_word_swap D [address_n 4] Y eco1_is_swap]

add_cell eco1_state1 INVx1_ASAP7_75t_R {} [list A [state_n 1] Y eco1_state1]
add_cell eco1_state3 INVx1_ASAP7_75t_R {} [list A [state_n 3] Y eco1_state3]
add_cell eco1_execute AND4x1_ASAP7_75t_R {} \
  [list A [state_n 0] B eco1_state1 C [state_n 2] D [state_n 3] Y eco1_execute]
add_cell eco1_select AND4x1_ASAP7_75t_R {} \
  [list A [state_n 0] B [state_n 1] C [state_n 2] D eco1_state3 Y eco1_select]
add_cell eco1_cfg_run INVx1_ASAP7_75t_R [list {u_axi.state[1]$_SDFFE_PP0P_}] [list A "^@$cfg_reset/QN" Y eco1_cfg_run]

# SWAP_CONTROL: written in WRITE_EXECUTE under byte strobe 0, cleared by the
# configuration reset
set write [list $write_data0 $write_strobe0]
add_cell eco1_strobe0 INVx1_ASAP7_75t_R {} [list A "^@$write_strobe0/QN" Y eco1_strobe0]
add_cell eco1_write AND3x1_ASAP7_75t_R {} \
  [list A eco1_execute B eco1_is_swap C eco1_strobe0 Y eco1_write]
add_cell eco1_keep INVx1_ASAP7_75t_R {} [list A eco1_write Y eco1_keep]
add_cell eco1_field_next_n AOI22x1_ASAP7_75t_R {} \
  [list A1 eco1_write A2 "^@$write_data0/QN" B1 eco1_keep B2 eco1_field_n Y eco1_field_next_n]
add_cell eco1_field_d AND2x2_ASAP7_75t_R {} \
  [list A eco1_cfg_run B eco1_field_next_n Y eco1_field_d]
add_cell $field SDFHx1_ASAP7_75t_R $write \
  [list CLK "@$write_data0/CLK" D eco1_field_d SE "@$write_strobe0/SE" SI "@$write_strobe0/SI" QN eco1_field_n]

# read data, read and write responses
add_cell eco1_field INVx1_ASAP7_75t_R {} [list A eco1_field_n Y eco1_field]
add_cell eco1_read AND2x2_ASAP7_75t_R {} [list A eco1_select B eco1_cfg_run Y eco1_read]
add_cell eco1_read_id_n NAND2x1_ASAP7_75t_R {} [list A eco1_read B eco1_is_id Y eco1_read_id_n]
add_cell eco1_read_id INVx1_ASAP7_75t_R {} [list A eco1_read_id_n Y eco1_read_id]
add_cell eco1_read_field AND3x1_ASAP7_75t_R {} \
  [list A eco1_read B eco1_is_swap C eco1_field Y eco1_read_field]
add_cell eco1_rdata0 AO21x1_ASAP7_75t_R [list $rdata0] \
  [list A1 [start_d $rdata0] A2 eco1_read_id_n B eco1_read_field Y eco1_rdata0]
add_cell eco1_rdata1 OR2x2_ASAP7_75t_R [list $rdata1] \
  [list A [start_d $rdata1] B eco1_read_id Y eco1_rdata1]
add_cell eco1_read_okay_n NAND2x1_ASAP7_75t_R [list $rresp1] \
  [list A eco1_read B eco1_is_swap Y eco1_read_okay_n]
add_cell eco1_rresp1 AND2x2_ASAP7_75t_R [list $rresp1] \
  [list A [start_d $rresp1] B eco1_read_okay_n Y eco1_rresp1]
add_cell eco1_write_okay_n NAND3x1_ASAP7_75t_R [list $bresp1] \
  [list A eco1_execute B eco1_is_swap C eco1_cfg_run Y eco1_write_okay_n]
add_cell eco1_bresp1 AND2x2_ASAP7_75t_R [list $bresp1] \
  [list A [start_d $bresp1] B eco1_write_okay_n Y eco1_bresp1]
splice $rdata0 D eco1_rdata0
splice $rdata1 D eco1_rdata1
splice $rresp1 D eco1_rresp1
splice $bresp1 D eco1_bresp1

# the core's copy of the field, taken with each SWAP command
set command [list $swap_seen $coef_swap]
add_cell eco1_toggled XOR2x1_ASAP7_75t_R {} \
  [list A "^@$swap_toggle/QN" B "^@$swap_seen/QN" Y eco1_toggled]
add_cell eco1_unit_run INVx1_ASAP7_75t_R [list $swap_seen] [list A "^@$unit_reset/QN" Y eco1_unit_run]
add_cell eco1_command AND3x1_ASAP7_75t_R {} \
  [list A eco1_toggled B eco1_unit_run C eco1_cfg_run Y eco1_command]
add_cell eco1_hold INVx1_ASAP7_75t_R {} [list A eco1_command Y eco1_hold]
add_cell eco1_bound_next AOI22x1_ASAP7_75t_R {} \
  [list A1 eco1_command A2 eco1_field_n B1 eco1_hold B2 eco1_bound_n Y eco1_bound_next]
add_cell eco1_bound_d AND2x2_ASAP7_75t_R {} \
  [list A eco1_unit_run B eco1_bound_next Y eco1_bound_d]
add_cell $bound SDFHx1_ASAP7_75t_R $command \
  [list CLK "@$swap_seen/CLK" D eco1_bound_d SE "@$swap_seen/SE" SI "@$swap_seen/SI" QN eco1_bound_n]

# the swap acts only while the root gate stays closed, when the copy is set
add_cell eco1_root_open INVx1_ASAP7_75t_R {} [list A "^@$root_enable/QN" Y eco1_root_open]
add_cell eco1_root_closed NOR2x1_ASAP7_75t_R {} \
  [list A "^@$root_enable/D" B eco1_root_open Y eco1_root_closed]
add_cell eco1_swap_allowed OR2x2_ASAP7_75t_R {} \
  [list A eco1_bound_n B eco1_root_closed Y eco1_swap_allowed]
add_cell eco1_swap_held NOR2x1_ASAP7_75t_R {} \
  [list A eco1_bound_n B eco1_root_closed Y eco1_swap_held]
add_cell eco1_coef_swap AND2x2_ASAP7_75t_R [list $coef_swap] \
  [list A [start_d $coef_swap] B eco1_swap_allowed Y eco1_coef_swap]
add_cell eco1_swap_pending AO21x1_ASAP7_75t_R [list $swap_pending] \
  [list A1 [start_d $coef_swap] A2 eco1_swap_held B [start_d $swap_pending] Y eco1_swap_pending]
splice $coef_swap D eco1_coef_swap
splice $swap_pending D eco1_swap_pending

# A command that reaches the core while the core domain alone is in reset
# waits for the reset to end: each seen copy of a command toggle holds while
# the configuration runs and the units are in reset.
add_cell eco1_follow NAND2x1_ASAP7_75t_R $seen_registers \
  [list A eco1_cfg_run B "^@$unit_reset/QN" Y eco1_follow]
add_cell eco1_wait INVx1_ASAP7_75t_R $seen_registers [list A eco1_follow Y eco1_wait]
set number 0
foreach name $seen_registers {
  add_cell eco1_seen$number INVx1_ASAP7_75t_R [list $name] [list A "@$name/QN" Y eco1_seen$number]
  add_cell eco1_seen${number}_d AO22x1_ASAP7_75t_R [list $name] \
    [list A1 eco1_follow A2 [start_d $name] B1 eco1_wait B2 eco1_seen$number Y eco1_seen${number}_d]
  splice $name D eco1_seen${number}_d
  incr number
}

# scan: each new flop enters its neighbour's chain just ahead of it
splice $write_strobe0 SI eco1_field_n
splice $swap_seen SI eco1_bound_n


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
detailed_placement -max_displacement {40 20} -report_file_name $::env(REPORTS_DIR)/5_6_eco1_placement.txt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
note "eco1: [llength $added] cells added, [llength $new_nets] nets added"
set farthest 0
foreach inst $added {
  lassign [dict get $anchors [$inst getName]] ax ay
  lassign [inst_center $inst] x y
  set moved [expr {abs($x - $ax) + abs($y - $ay)}]
  set farthest [expr {max($farthest, $moved)}]
  note [format "  %-40s %-22s at %8.3f %8.3f, %6.3f um from its anchor" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$moved / 1000.0}]]
}
note [format "eco1: new cells legalized at most %.3f um from their anchors" [expr {$farthest / 1000.0}]]
filler_placement $::env(FILL_CELLS)
global_connect

# every net whose pins changed loses its wires and is routed again
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_6_eco1_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {![file exists $drc] || [file size $drc] > 0} {
  utl::error FLW 964 "eco1: the route left violations, see $drc"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco1_antennas.log]
if {$antennas != 0} {
  utl::error FLW 965 "eco1: $antennas antenna violations after the route"
}
note "eco1: [llength $rerouted] nets routed again"
foreach name [lsort $rerouted] {
  note "  net $name"
}

# timing of the edited paths on the layout tool's extraction, both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
foreach name [list $rdata0 $rdata1 $rresp1 $bresp1 $coef_swap $swap_pending $field $bound $write_strobe0 $swap_seen] {
  foreach kind {max min} {
    set path [find_timing_paths -to [get_pins $name/D] -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      utl::error FLW 966 "eco1: no timed path to $name/D"
    }
    note [format "  %-40s %s slack %8.2f ps" $name $kind [get_property [lindex $path 0] slack]]
  }
}
note [format "eco1: done in %d s" [expr {[clock seconds] - $started}]]
close $record
orfs_write_db $::env(RESULTS_DIR)/5_6_eco1.odb
