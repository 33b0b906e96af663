source [file dirname [info script]]/top_plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top's supply pins are its M9 straps. The chip's bumps sit on M9, one rail every 50 um and the other between, so
# vdd and vss straps on M8 and M9 alternate every 25 um and each bump lands
# on a strap of its own rail. Strap offsets count to the strap's centre line
# from the core's corner, and each pair starts with vdd.
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::vdd_bump_origin] bump_x bump_y
set pitch $plan::bump_pitch
set wide 1.6
set offset_x [expr {fmod($bump_x + $die_x0 - $core_x0 + $pitch, $pitch)}]
set offset_y [expr {fmod($bump_y + $die_y0 - $core_y0 + $pitch, $pitch)}]
set between [expr {$pitch / 2.0 - $wide}]

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $wide -spacing $between -pitch $pitch -offset $offset_y
add_pdn_stripe -grid top -layer M9 -width $wide -spacing $between -pitch $pitch -offset $offset_x
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rules want the V6 and V8 cuts further apart than the default
# arrays place them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# srams: M5 straps across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# lanes: their M5 supply pins join the M6 straps above
define_pdn_grid -name lane -voltage_domains CORE -macro -cells tsc_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lane -layers {M5 M6}
