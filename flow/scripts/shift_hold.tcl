# shift mode hold on the routed wires
# The flow times the functional constraints only. In shift every clock pin
# carries the one scan clock, so paths between pins that are apart in
# functional mode (the converter clocks into the core synchronizers, for
# one) get a hold check there. Those are mended here, on extracted wires,
# with the shift constraints read over the functional ones for this step
# alone; the step writes no constraints.
set spef $::env(RESULTS_DIR)/shift_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
# the functional constraints hold the scan clock and controls constant
foreach port [get_ports -quiet {scan_clk test_mode scan_en}] {
  unset_case_analysis $port
}
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "shift mode hold before repair"
report_worst_slack -min
report_tns -min

global_route -start_incremental
# A grade whose port budgets leave little for hold delay keeps the port
# buffers as they are (SHIFT_HOLD_KEEP), so that the delay goes in beside the
# registers rather than into a weak cell that drives the port's whole wire.
set kept {}
if {[info exists ::env(SHIFT_HOLD_KEEP)]} {
  set kept [get_cells $::env(SHIFT_HOLD_KEEP)]
  set_dont_touch $kept
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
if {[llength $kept] > 0} {
  unset_dont_touch $kept
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_shift_hold_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "shift mode hold after repair"
report_worst_slack -min
report_tns -min
