set legal 1
source [file dirname [info script]]/place_checks.tcl
source [file dirname [info script]]/placed_report.tcl
