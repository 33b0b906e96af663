foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF)

# constraints as read
# With the tree built, each port budget names the register nearest the
# clock's mean arrival at this corner as its reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)

# clock arrival at the references
# Early and late rising arrival at every reference pin and at every port
# that carries a generated clock, so that the budgets can be replayed on
# the timing view, whose clock pins are ideal. The references are read from
# the constraints just written, or from another reading of them.
set references_sdc [expr {[info exists ::env(REFERENCES)] ? $::env(REFERENCES) : $::env(OUTPUT)}]
set file [open $references_sdc]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text " " text
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set file [open $::env(ARRIVALS) w]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 970 "no rising clock arrival at $pin"
  }
  puts $file [format "pin %s %s %s" $pin $early $late]
}
foreach {line clock port} [regexp -all -inline -line {^create_generated_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $text] {
  with_output_to_variable report [list report_arrival -digits 3 [get_ports $port]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 971 "no rising clock arrival at port $port"
  }
  puts $file [format "clock %s %s %s" $clock $early $late]
}
close $file
