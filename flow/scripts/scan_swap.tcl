set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# The scan flop has two pins more than the plain one, so the master cannot be
# swapped in place: a new instance takes the old one's name and nets. Until
# the chains are stitched, each scan input reads the flop's own output, which
# leaves the function unchanged while scan_en is low.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive threshold]} {
    continue
  }
  if {[info exists ::env(SCAN_FLOP_THRESHOLD)]} {
    set threshold $::env(SCAN_FLOP_THRESHOLD)
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master == "NULL"} {
    utl::error FLW 904 "no scan flop SDFHx${drive}_ASAP7_75t_$threshold"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set output [dict get $nets QN]
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block ${name}_unread]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin"
}
utl::info FLW 903 "scan swap: $swapped flops"
