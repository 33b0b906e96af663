read_db $::env(RESULTS_DIR)/6_final.odb
source [file dirname [info script]]/top_plan.tcl

# Each bump is a source at nine points along each of its rail's two M9
# straps under the 16 um pad; the vss grid is offset by half a pitch in both
# directions. The straps end at the core's edge, and points beyond it are
# left out.
lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
lassign [plan::vdd_bump_origin] origin_x origin_y
set pitch $plan::bump_pitch
set lines {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set points {}
  for {set x [expr {$die_x0 + fmod($origin_x + $offset, $pitch)}]} {$x < $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$die_y0 + fmod($origin_y + $offset, $pitch)}]} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
      foreach side {-3.0 3.0} {
        set point_x [expr {$x + $side}]
        foreach step {-8.0 -6.0 -4.0 -2.0 0.0 2.0 4.0 6.0 8.0} {
          set point_y [expr {$y + $step}]
          if {$point_y > $core_y0 + 1.0 && $point_y < $core_y1 - 1.0
              && $point_x > $core_x0 + 1.0 && $point_x < $core_x1 - 1.0} {
            lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
          }
        }
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
}
set file [open $::env(OUTPUT) w]
puts $file [join $lines "\n"]
close $file
