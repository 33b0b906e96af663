# timing on estimated wires
set report $::env(REPORTS_DIR)/placed_timing.txt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report

# threshold share and utilization
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set file [open $report a]
puts $file [format "cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $file [format "utilization %.1f%%" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
close $file
