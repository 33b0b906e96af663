source [file dirname [info script]]/top_plan.tcl

set block [ord::get_db_block]
lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
lassign [plan::master_size fakeram_256x64] sram_width sram_height
set bottom [expr {[plan::sram_bottom] + $sram_height + $plan::halo}]
set width 10.0

# pass-through register columns
# The two stages stand in the north band at one third and two thirds of the
# width, so that the bus's three wire segments are about equal. The regions
# hold their own registers and admit other cells.

foreach {stage share} {first_stage 1 second_stage 2} {
  set centre [expr {$die_x0 + $share * ($die_x1 - $die_x0) / 3.0}]
  set region [odb::dbRegion_create $block passthrough_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$centre - $width / 2.0}]] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$centre + $width / 2.0}]] [ord::microns_to_dbu $core_y1]
  set group [odb::dbGroup_create $region passthrough_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_passthrough.${stage}*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 256} {
    utl::error FLW 960 "$members registers in u_passthrough.$stage, expected 256"
  }
}

# clock root and gate hub
# The root's scan mux and the divider stand in the south strip over the
# core_clk pin. The seven regional gates, the ungated trunk's buffer and the
# gates' enable registers stand together at the middle of the exchange band,
# so that every gate sees the edge at the same latency and every enable path
# is local.
set half_width 6.0
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [plan::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set lane_bottom [lindex [plan::lane_origin 0] 1]
set hub_x [expr {($die_x0 + $die_x1) / 2.0}]
set hub_bottom [plan::lane_top]
set clock_groups [list \
  root [list [expr {$root_x - $half_width}] $core_y0 [expr {$root_x + $half_width}] $lane_bottom] \
    {u_clock_reset.u_mux_core.* u_clock_reset.u_mux_cfg.* u_clock_reset.cfg_divider*} 5 \
  hub [list [expr {$hub_x - $half_width}] $hub_bottom [expr {$hub_x + $half_width}] \
         [expr {$hub_bottom + $plan::exchange}]] \
    {u_clock_reset.u_gate_*.u_cell u_clock_reset.u_buffer_ungated.u_cell u_clock_reset.root_enable*
     u_clock_reset.estimator_enable* u_clock_reset.capture_enable* u_clock_reset.shadow_enable*} 15]
foreach {name box patterns expected} $clock_groups {
  set region [odb::dbRegion_create $block clock_$name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region clock_$name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members != $expected} {
    utl::error FLW 961 "$members cells in the clock $name group, expected $expected"
  }
}
