set legal 0
source [file dirname [info script]]/place_checks.tcl
