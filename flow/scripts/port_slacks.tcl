# Worst setup and hold slack of every port of the routed top, timed with the
# constraints as sign-off read them and sign-off's parasitics of one corner.
# Sign-off lists one path for each endpoint, so an input whose paths are
# nowhere the worst at their registers is missing from its lists; a timing
# view's arc on that input still carries its worst path. This session gives
# the worst path of every port, as the view's arcs do.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)

set file [open $::env(OUTPUT).part w]
set ports 0
foreach side {max min} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      utl::error FLW 972 "port $name is neither input nor output"
    }
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      # an unconstrained path or a clock port's own tree
      if {[$path slack] > 1e29 || [$path slack] < -1e29} {
        continue
      }
      puts $file [join [list slack $side [$path check_role] [[$path pin] is_top_level_port] \
        [format %.6f [expr {[$path slack] * 1e9}]] [get_full_name [$path pin]] $start] "\t"]
      incr ports
    }
  }
}
puts $file end
close $file
if {$ports == 0} {
  utl::error FLW 973 "no constrained port path"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "port slacks: $ports paths written to $::env(OUTPUT)"
