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
