# top geometry, in microns from the die origin
namespace eval plan {
  # strip under the lanes for the adc input buffers and scan muxes (15 rows)
  variable strip 4.05
  # exchange band between the lanes and the sram band
  variable exchange 14.0
  # gap inside an sram pair, where its logic column stands, wide enough for
  # rows with taps between the keep-outs
  variable pair_gap 20.0
  # keep-out around every macro, as the tap step cuts the rows
  variable halo 2.0
  # bumps of each rail on this pitch, vss offset from vdd by half of it
  variable bump_pitch 50.0
  # M5 track pitch
  variable track 0.048
}

proc plan::microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plan::core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] \
            [microns [$core xMax]] [microns [$core yMax]]]
}

proc plan::die {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] \
            [microns [$die xMax]] [microns [$die yMax]]]
}

proc plan::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 940 "no view of $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The four lanes stand flush with the core's west and east edges, so the three
# channels between them share what is left of the core's width. Lane origins
# stay on the M5 track pitch, so that every copy has its pins on tracks.
proc plan::lane_start {} {
  variable track
  lassign [core] x0 y0 x1 y1
  return [expr {ceil($x0 / $track - 1e-6) * $track}]
}

proc plan::lane_pitch {} {
  variable track
  lassign [core] x0 y0 x1 y1
  lassign [master_size tsc_lane] width height
  return [expr {floor(($x1 - [lane_start] - $width) / 3.0 / $track + 1e-6) * $track}]
}

proc plan::channel {} {
  lassign [master_size tsc_lane] width height
  return [expr {[lane_pitch] - $width}]
}

proc plan::lane_origin {index} {
  variable strip
  lassign [core] x0 y0 x1 y1
  return [list [expr {[lane_start] + $index * [lane_pitch]}] [expr {$y0 + $strip}]]
}

# x of a lane pin, from the lane's west edge
proc plan::lane_pin_x {pin} {
  set master [[ord::get_db] findMaster tsc_lane]
  set mterm [$master findMTerm $pin]
  if {$mterm == "NULL"} {
    utl::error FLW 941 "tsc_lane has no pin $pin"
  }
  set box [$mterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# the column where a lane's outputs leave its north edge
proc plan::output_column {index} {
  lassign [lane_origin $index] x y
  return [expr {$x + ([lane_pin_x s3_data[0]] + [lane_pin_x raw_data[23]]) / 2.0}]
}

proc plan::lane_top {} {
  lassign [lane_origin 0] x y
  lassign [master_size tsc_lane] width height
  return [expr {$y + $height}]
}

proc plan::sram_bottom {} {
  variable exchange
  return [expr {[lane_top] + $exchange}]
}

# The bump grid is aligned to the middle of the die in x and to the middle of
# the sram band in y, so that the table pair and the capture pairs can sit on
# bump columns and the band on a row of vdd bumps.
proc plan::vdd_bump_origin {} {
  variable bump_pitch
  lassign [die] x0 y0 x1 y1
  lassign [master_size fakeram_256x64] width height
  set x [expr {fmod(($x0 + $x1) / 2.0 - $x0, $bump_pitch)}]
  set y [expr {fmod([sram_bottom] + $height / 2.0 - $y0, $bump_pitch)}]
  return [list $x $y]
}

proc plan::bump_column {x} {
  variable bump_pitch
  lassign [vdd_bump_origin] origin_x origin_y
  return [expr {$origin_x + round(($x - $origin_x) / $bump_pitch) * $bump_pitch}]
}
