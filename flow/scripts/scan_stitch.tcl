set block [ord::get_db_block]
set db [ord::get_db]
set bits $::env(SCAN_CHAIN_BITS)
set limit $::env(SCAN_CHAIN_LIMIT)
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in horizontal stripes, left to right and back, starting with
# the stripe nearest to y.
proc scan_serpentine {flops y} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [scan_centre $flop] fx fy
    lappend xs $fx
    lappend ys $fy
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set stripes [expr {max(1, int(round(sqrt($count * double($height) / $width / 2.0))))}]
  set pitch [expr {double($height) / $stripes + 1}]
  set keyed {}
  foreach flop $flops fx $xs fy $ys {
    set stripe [expr {int(($fy - $bottom) / $pitch)}]
    if {abs($y - $bottom) > abs($y - $bottom - $height)} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    set along [expr {$stripe % 2 ? -$fx : $fx}]
    lappend keyed [list $stripe $along $flop]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage may lead only to its second stage and to a
# scan input, so it never ends a segment before a latch or a port.
proc scan_last_not_first_stage {flops} {
  set last [lindex $flops end]
  if {![string match *stage1* [$last getName]]} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {![string match *stage1* [$flop getName]]} {
      return [concat [lreplace $flops $index $index] [list $flop]]
    }
  }
  utl::error FLW 974 "a segment of [llength $flops] flops holds only synchronizer first stages"
}

# scan flops by clock net
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock == "NULL"} {
    utl::error FLW 970 "scan flop [$inst getName] has no clock"
  }
  dict lappend domains [$clock getName] $inst
}

# Each domain is named after what drives its clock net, a port or a cell.
# A chain must neither start nor end in a domain that SCAN_CHAIN_INNER
# names, such as a converter clock, since the scan ports are timed on the
# core clock and the first or last flop would then cross from or into it at
# the port.
set avoid [expr {[info exists ::env(SCAN_CHAIN_INNER)] ? $::env(SCAN_CHAIN_INNER) : {}}]
set labels {}
dict for {name flops} $domains {
  set net [$block findNet $name]
  set label $name
  foreach bterm [$net getBTerms] {
    set label [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set label [[$iterm getInst] getName]
    }
  }
  dict set labels $name $label
}

# Flops that SCAN_CHAIN_LAST names close their segment, so that a lock-up
# latch follows them. They are those that the clock tree puts on a branch of
# their own ahead of the rest of their net (the divider at the root), so
# that a neighbour on the same net would take their new value in the cycle.
set lasts [expr {[info exists ::env(SCAN_CHAIN_LAST)] ? $::env(SCAN_CHAIN_LAST) : {}}]
proc scan_lasts_at_end {flops lasts} {
  set kept {}
  set moved {}
  foreach flop $flops {
    set last 0
    foreach pattern $lasts {
      if {[string match $pattern [$flop getName]]} {
        set last 1
      }
    }
    if {$last} {
      lappend moved $flop
    } else {
      lappend kept $flop
    }
  }
  return [concat $kept $moved]
}

set total 0
set order {}
dict for {name flops} $domains {
  incr total [llength $flops]
  lappend order [list [llength $flops] $name]
}
set order [lmap entry [lsort -integer -decreasing -index 0 $order] {lindex $entry 1}]

# chain cuts
# The domains stand in a row, largest first, and are cut into equal chains.
# A cut within a tenth of a chain of a domain boundary moves onto it, which
# saves a lock-up latch.
set chains [llength $bits]
set target [expr {int(ceil(double($total) / $chains))}]
set boundaries {}
set position 0
foreach name $order {
  incr position [llength [dict get $domains $name]]
  lappend boundaries $position
}
set cuts {0}
for {set chain 1} {$chain < $chains} {incr chain} {
  set cut [expr {$chain * $target}]
  foreach boundary $boundaries {
    if {abs($boundary - $cut) <= $target / 10 && $boundary > [lindex $cuts end]} {
      set cut $boundary
    }
  }
  lappend cuts $cut
}
lappend cuts $total

# segments: the flops of one domain in one chain
# Each domain is ordered by place before the cuts, so that a chain takes a
# compact part of it.
lassign [scan_port_centre [$block findBTerm "scan_in\[[lindex $bits 0]\]"]] start_x start_y
set row {}
foreach name $order {
  foreach flop [scan_serpentine [dict get $domains $name] $start_y] {
    lappend row [list $name $flop]
  }
}
set latches 0
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [lindex $bits $chain]
  set first [lindex $cuts $chain]
  set last [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
  set length [expr {$last - $first + 1}]
  if {$length > $limit} {
    utl::error FLW 971 "scan chain $bit would hold $length flops, over $limit"
  }
  set segments {}
  set current ""
  foreach entry [lrange $row $first $last] {
    lassign $entry name flop
    if {$name ne $current} {
      lappend segments $name {}
      set current $name
    }
    dict lappend segments $name $flop
  }
  set early {}
  set late {}
  dict for {name flops} $segments {
    set foreign 0
    foreach pattern $avoid {
      if {[string match $pattern [dict get $labels $name]]} {
        set foreign 1
      }
    }
    if {$foreign} {
      dict set early $name $flops
    } else {
      dict set late $name $flops
    }
  }
  if {[dict size $late] == 0} {
    utl::error FLW 976 "scan chain $bit holds only domains that must not end a chain"
  }
  # The avoided domains go in the middle: the first other domain is split,
  # its first half starts the chain and its second half follows them.
  set segments {}
  if {[dict size $early] == 0} {
    dict for {name flops} $late {
      lappend segments $name $flops
    }
  } else {
    set late_names [dict keys $late]
    set opening [lindex $late_names 0]
    set split [dict get $late $opening]
    set half [expr {[llength $split] / 2}]
    if {$half == 0} {
      utl::error FLW 977 "scan chain $bit cannot open and close with a domain of one flop"
    }
    lappend segments $opening [lrange $split 0 [expr {$half - 1}]]
    dict for {name flops} $early {
      lappend segments $name $flops
    }
    lappend segments $opening [lrange $split $half end]
    foreach name [lrange $late_names 1 end] {
      lappend segments $name [dict get $late $name]
    }
  }

  # chain input, behind a port buffer
  set input [$block findBTerm "scan_in\[$bit\]"]
  set output [$block findBTerm "scan_out\[$bit\]"]
  if {$input == "NULL" || $output == "NULL"} {
    utl::error FLW 972 "no scan port pair $bit"
  }
  set previous [$input getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $input connect $previous
  }
  set buffered 0
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
    }
  }
  if {!$buffered} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$bit]
    lassign [scan_port_centre $input] px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_in_buffered_$bit]
    [$buffer findITerm Y] connect $previous
  }
  lassign [scan_port_centre $input] here_x here_y

  # flops, with a lock-up latch where the clock changes
  set links {}
  set previous_clock ""
  foreach {name flops} $segments {
    set flops [scan_lasts_at_end [scan_last_not_first_stage [scan_serpentine $flops $here_y]] $lasts]
    if {$previous_clock ne ""} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${bit}_$latches]
      lassign [scan_centre $previous_flop] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block scan_lockup_${bit}_${latches}_q]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set previous_flop [lindex $flops end]
    set previous_clock [[$previous_flop findITerm CLK] getNet]
    lassign [scan_centre $previous_flop] here_x here_y
    lappend links "[dict get $labels $name] [llength $flops]"
  }

  # chain output, through a port buffer, in place of the constant
  set old [$output getNet]
  set port_buffer ""
  if {$old != "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer eq ""} {
    if {$old != "NULL"} {
      $output disconnect
    }
    set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
    lassign [scan_port_centre $output] px py
    $port_buffer setLocation $px $py
    $port_buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_port_$bit]
    $output connect $port_net
    [$port_buffer findITerm Y] connect $port_net
  } else {
    set old [[$port_buffer findITerm A] getNet]
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous

  # the tie cell that drove the constant goes once it drives nothing
  if {$old != "NULL" && [$old getBTerms] eq ""} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  lappend summary "chain $bit: $length flops ([join $links {, }])"
}

global_connect

foreach line $summary {
  utl::info FLW 973 $line
}
utl::info FLW 975 "$chains scan chains, $total flops, $latches lock-up latches"
