set block [ord::get_db_block]
set db [ord::get_db]

proc trunk_output {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 984 "no clock cell $name"
  }
  return [[$inst findITerm $pin] getNet]
}

# A buffer at a place, driven from a net, that takes over the given loads;
# returns its output net.
proc trunk_buffer {master name x y input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    set kept [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $output
    [$load getInst] setDoNotTouch $kept
  }
  return $output
}

proc region_centre {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# srams off the tree
# The tree builder would give the srams a tree of their own, clocked well
# ahead of the registers around them, so their clock pins are taken off here
# and put on a leaf of the register tree once it is built.
set file [open $::env(RESULTS_DIR)/sram_clocks.txt w]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  puts $file "[$inst getName] [[$pin getNet] getName]"
  $pin disconnect
}
close $file

# root and hub
# The root net feeds the seven regional gates, the ungated trunk's buffer
# and the few registers of the root (reset synchronizers and the divider).
# The gates and the buffer are fed from one hub buffer in the exchange band,
# reached by a repeater at the root over the centre channel, so that they
# all see the edge at one latency. The divider gets a buffer of its own at
# the root, so that the divided clock starts early. The other registers of
# the root get one too, on which the tree builder grows a tree that is later
# brought to the regions' arrival, since some of them drive ports.
set root [trunk_output u_clock_reset.u_mux_core.u_cell Y]
set hub_loads {}
set root_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master] || [[$iterm getInst] getName] eq "u_clock_reset.u_buffer_ungated.u_cell"} {
    lappend hub_loads $iterm
  } else {
    lappend root_loads $iterm
  }
}
if {[llength $hub_loads] != 8} {
  utl::error FLW 985 "[llength $hub_loads] gates and buffers on the root net, expected 8"
}
lassign [region_centre clock_root] root_x root_y
lassign [region_centre clock_hub] hub_x hub_y
set hub [trunk_buffer BUFx12f_ASAP7_75t_R clock_hub $hub_x $hub_y $root $hub_loads]
set trunk [trunk_buffer BUFx12f_ASAP7_75t_R clock_trunk $root_x $root_y $root \
  [list [[$block findInst clock_hub] findITerm A]]]
set divider {}
set registers {}
# the divider, and the lock-up latch that follows it on its scan chain
foreach iterm $root_loads {
  set inst [$iterm getInst]
  set source ""
  if {[string match DLL* [[$inst getMaster] getName]]} {
    foreach driver [[[$inst findITerm D] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set source [[$driver getInst] getName]
      }
    }
  }
  if {[string match u_clock_reset.cfg_divider* [$inst getName]] || [string match u_clock_reset.cfg_divider* $source]} {
    lappend divider $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $divider] < 1 || [llength $divider] > 2} {
  utl::error FLW 979 "[llength $divider] divider registers and latches on the root net, expected 1 or 2"
}
set divider [trunk_buffer BUFx4_ASAP7_75t_R clock_divider $root_x $root_y $root $divider]
set root_registers [trunk_buffer BUFx4_ASAP7_75t_R clock_root_registers $root_x $root_y $root $registers]

# The lanes' core_clk pins leave the hub through a buffer of their own, in
# step with the ungated trunk's buffer. On the register tree the tree
# builder would count the lanes' own latency at its worst and clock the
# top's registers that much later.
set ungated [trunk_output u_clock_reset.u_buffer_ungated.u_cell Y]
set lane_pins {}
foreach iterm [$ungated getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "tsc_lane"} {
    lappend lane_pins $iterm
  }
}
if {[llength $lane_pins] != 4} {
  utl::error FLW 989 "[llength $lane_pins] lane core_clk pins on the ungated net, expected 4"
}
set lane_core [trunk_buffer BUFx4_ASAP7_75t_R clock_lane_core $hub_x $hub_y $hub $lane_pins]

# adc scan inputs off the tree
# In test mode the adc muxes pass the core clock, and their test inputs hang
# on the ungated net. They are taken off while the trees are built, and each
# lane's pair gets a branch of its own once the trees stand.
set scan_inputs 0
foreach iterm [$ungated getITerms] {
  if {[string match u_clock_reset.u_mux_adc*.u_cell [[$iterm getInst] getName]] \
        && [[$iterm getMTerm] getName] eq "B1"} {
    $iterm disconnect
    incr scan_inputs
  }
}
if {$scan_inputs != 8} {
  utl::error FLW 978 "$scan_inputs adc mux test inputs on the ungated net, expected 8"
}
global_connect

# trees
# One tree for each net below the root: the root's registers, the divider,
# every gate's region, the ungated region, the lanes' core_clk branch, the
# divided clock, the transmit clock and the converter clocks. The trunk and
# hub nets are left as they are.
set nets [list [$root_registers getName] [$divider getName]]
foreach gate {root estimator capture shadow0 shadow1 shadow2 shadow3} {
  lappend nets [[trunk_output u_clock_reset.u_gate_$gate.u_cell GCLK] getName]
}
lappend nets [$ungated getName] [$lane_core getName]
foreach mux {cfg tx adc0 adc1 adc2 adc3 adc4 adc5 adc6 adc7} {
  lappend nets [[trunk_output u_clock_reset.u_mux_$mux.u_cell Y] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $nets]]
utl::info FLW 986 "trees on [llength $nets] nets: $nets"
