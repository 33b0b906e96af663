set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# constraints: no name that matches nothing
# The constraints are read again with every query watched, so that a pattern
# that finds nothing is caught even where others in the same list do.
set ::unmatched_patterns {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  foreach space {:: ::sta::} {
    if {[info commands ${space}$query] eq ""} {
      continue
    }
    rename ${space}$query ${space}watched_$query
    proc ${space}$query {args} [string map [list QUERY ${space}watched_$query NAME $query] {
      set found [QUERY {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
          if {[llength [QUERY -quiet {*}$options $pattern]] == 0} {
            lappend ::unmatched_patterns "NAME $pattern"
          }
        }
      }
      return $found
    }]
  }
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  foreach space {:: ::sta::} {
    if {[info commands ${space}watched_$query] ne ""} {
      rename ${space}$query {}
      rename ${space}watched_$query ${space}$query
    }
  }
}
if {[llength $::unmatched_patterns] > 0} {
  utl::error FLW 930 "constraints name nothing: [join $::unmatched_patterns {, }]"
}

# constraints: every endpoint timed, every clock pin clocked
# Objects that the configuration lists in CHECK_SETUP_ALLOWED, each with its
# reason there, are reported and pass. A warning that names no object fails.
check_setup -verbose > $reports/check_setup.txt
set file [open $reports/check_setup.txt]
set findings [split [string trim [read $file]] "\n"]
close $file
set allowed [expr {[info exists ::env(CHECK_SETUP_ALLOWED)] ? $::env(CHECK_SETUP_ALLOWED) : {}}]
set failing {}
set warning ""
set objects 0
foreach line [concat $findings [list "Warning: end"]] {
  set object [string trim $line]
  if {[string match "Warning:*" $object]} {
    if {$warning ne "" && $objects == 0} {
      lappend failing $warning
    }
    set warning $object
    set objects 0
    continue
  }
  # messages that the timer prints while it updates are not findings
  if {$object eq "" || [regexp {^\[(INFO|WARNING) } $object]} {
    continue
  }
  incr objects
  set pass 0
  foreach pattern $allowed {
    if {[string match $pattern $object]} {
      set pass 1
    }
  }
  if {$pass} {
    puts "check_setup: $object allowed by the configuration"
  } else {
    lappend failing $object
  }
}
if {[llength $failing] > 0} {
  puts [join $findings "\n"]
  utl::error FLW 931 "check_setup is not clean: [llength $failing] findings, see $reports/check_setup.txt"
}

# macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    utl::error FLW 932 "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 933 "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 934 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# cells: legal once detailed placement has run, or the check stops the step
if {$legal} {
  check_placement -verbose
}

# supplies
source [file dirname [info script]]/supply_check.tcl
