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
# M8 and M9 are thin (0.4 ohm a square), and with one 1.6 um strap a rail
# the static drop at the table pair was 2.3% on vdd and 2.5% on vss against
# the top's 1.7%, 18 um from a bump. Straps may be at most 2 um wide, so each
# rail has two side by side, 6 um apart, both under the 16 um pad.
set wide 2.0
set sides {-3.0 3.0}
set offset_x [expr {fmod($bump_x + $die_x0 - $core_x0 + $pitch, $pitch)}]
set offset_y [expr {fmod($bump_y + $die_y0 - $core_y0 + $pitch, $pitch)}]
set between [expr {$pitch / 2.0 - $wide}]

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps come twice as often as the kit's grids place them: every 10.8 um
# a few clock buffers in the north band, midway between the bumps, read 1.97%
# of drop on vdd. A wider strap breaks M7's largest width of 0.64 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
foreach side $sides {
  add_pdn_stripe -grid top -layer M8 -width $wide -spacing $between -pitch $pitch \
    -offset [expr {fmod($offset_y + $side + $pitch, $pitch)}]
  add_pdn_stripe -grid top -layer M9 -width $wide -spacing $between -pitch $pitch \
    -offset [expr {fmod($offset_x + $side + $pitch, $pitch)}]
}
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
