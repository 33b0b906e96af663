source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_start.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set started [clock seconds]

set block [ord::get_db_block]
set db [ord::get_db]
set record [open $::env(REPORTS_DIR)/5_6_eco2.txt w]
proc note {text} {
  puts $text
  puts $::record $text
  flush $::record
}

# connectivity
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1000 "eco2: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1001 "eco2: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set inputs 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      incr inputs
    }
  }
  if {[llength $drivers] != 1 || $inputs != 0} {
    utl::error FLW 1002 "eco2: net [$net getName] has no single cell driver"
  }
  return [lindex $drivers 0]
}

# The layout tool's timer does not take extract_parasitics alone, so the
# extraction is written and read back.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# every net whose pins changed loses its wires and is routed again
proc route_again {nets} {
  set rerouted {}
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/5_6_eco2_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  if {![file exists $drc] || [file size $drc] > 0} {
    utl::error FLW 1003 "eco2: the route left violations, see $drc"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco2_antennas.log]
  if {$antennas != 0} {
    utl::error FLW 1004 "eco2: $antennas antenna violations after the route"
  }
  note "eco2: [llength $rerouted] nets routed again"
  foreach name [lsort $rerouted] {
    note "  net $name"
  }
}
