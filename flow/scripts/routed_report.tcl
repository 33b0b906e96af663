# timing on extracted wires, both corners
set report $::env(REPORTS_DIR)/routed_timing.txt
proc note_line {report text} {
  set file [open $report a]
  puts $file $text
  close $file
}
close [open $report w]

note_line $report "setup"
report_worst_slack -max >> $report
report_tns -max >> $report
note_line $report "hold"
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner $::env(CORNERS) {
  note_line $report "clocks at the $corner corner"
  report_clock_latency -corner $corner >> $report
  report_clock_skew -corner $corner >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
