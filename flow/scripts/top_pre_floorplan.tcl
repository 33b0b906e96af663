source [file dirname [info script]]/scan_swap.tcl

# The ungated trunk leaves the hub through a buffer that matches a gate's
# delay. The flow removes buffers before placement, so this one is kept.
set block [ord::get_db_block]
set ungated [$block findInst u_clock_reset.u_buffer_ungated.u_cell]
if {$ungated == "NULL"} {
  utl::error FLW 980 "no buffer u_clock_reset.u_buffer_ungated.u_cell"
}
$ungated setDoNotTouch 1
