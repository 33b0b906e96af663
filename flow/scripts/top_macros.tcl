source [file dirname [info script]]/top_plan.tcl

set block [ord::get_db_block]

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 950 "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# lanes along the south edge, lane 0 in the west
foreach index {0 1 2 3} {
  set name [find_macro u_lane$index tsc_lane]
  lassign [plan::lane_origin $index] x y
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# channels between the lanes within the specification's limit
set channel [plan::channel]
if {$channel > 12.0 || $channel < 0.0} {
  utl::error FLW 951 [format "channel of %.2f um between lanes" $channel]
}

# sram pairs
# Each pair straddles a logic column: the 256x64 on the west is mirrored so
# that its pins, on the west edge in R0, face east into the column, and the
# 256x32 on the east keeps R0 so that its pins face west into it. A pair is
# centred on a bump column: the capture pairs on the column nearest their
# lane's output column, the table pair on the one at the middle of the die.
lassign [plan::master_size fakeram_256x64] wide_width sram_height
lassign [plan::master_size fakeram7_256x32] narrow_width sram_height
set pair_width [expr {$wide_width + $plan::pair_gap + $narrow_width}]
set bottom [plan::sram_bottom]

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
set pairs [list \
  [list u_capture.u_lane0_* [plan::bump_column [plan::output_column 0]]] \
  [list u_capture.u_lane1_* [plan::bump_column [plan::output_column 1]]] \
  [list u_coef_table.u_table_* [plan::bump_column [expr {($die_x0 + $die_x1) / 2.0}]]] \
  [list u_capture.u_lane2_* [plan::bump_column [plan::output_column 2]]] \
  [list u_capture.u_lane3_* [plan::bump_column [plan::output_column 3]]]]

set previous_end {}
foreach pair $pairs {
  lassign $pair pattern centre
  # a pair that would cross the core's edge moves one bump column inwards
  lassign [plan::core] core_x0 core_y0 core_x1 core_y1
  if {$centre + $pair_width / 2.0 > $core_x1 - $plan::halo} {
    set centre [expr {$centre - $plan::bump_pitch}]
  } elseif {$centre - $pair_width / 2.0 < $core_x0 + $plan::halo} {
    set centre [expr {$centre + $plan::bump_pitch}]
  }
  set west [expr {$centre - $pair_width / 2.0}]
  set east [expr {$centre + $pair_width / 2.0}]
  if {$previous_end ne "" && $west < $previous_end} {
    utl::error FLW 952 "sram pair $pattern overlaps its west neighbour"
  }
  set wide [find_macro ${pattern}low.u_macro fakeram_256x64]
  set narrow [find_macro ${pattern}high.u_macro fakeram7_256x32]
  place_macro -macro_name $wide -location [list $west $bottom] -orientation MY
  place_macro -macro_name $narrow -location [list [expr {$east - $narrow_width}] $bottom] -orientation R0
  set previous_end $east
}

# every macro fixed where it stands
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
