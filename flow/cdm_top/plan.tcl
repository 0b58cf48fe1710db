# Positions in microns of the partitions and the residual SRAMs, from their
# masters' sizes and the core area. The pin and macro scripts both take them
# from here, so the pins follow the band below the lanes.
proc top_plan { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_west [expr { [$core xMin] / double($units) }]
  set core_south [expr { [$core yMin] / double($units) }]
  set core_east [expr { [$core xMax] / double($units) }]
  set core_north [expr { [$core yMax] / double($units) }]

  foreach name {cdm_lane cdm_cancel fakeram_256x128} {
    set master [$db findMaster $name]
    if { $master == "NULL" } {
      utl::error FLW 951 "No master $name is loaded."
    }
    dict set size $name [list [expr { [$master getWidth] / double($units) }] \
      [expr { [$master getHeight] / double($units) }]]
  }
  lassign [dict get $size cdm_lane] lane_width lane_height
  lassign [dict get $size cdm_cancel] cancel_width cancel_height
  lassign [dict get $size fakeram_256x128] sram_width sram_height

  # Partition corners stay on a 0.432 um grid, common to the sites, the M4
  # rows and the M5 tracks, so that partition pins land on the top's tracks.
  set grid 0.432

  # LANES
  # Four in a row along the north edge, R0, pins on their south edges. The
  # gaps between them carry nothing, since the top crosses the lanes on M7.
  set lane_gap 2.16
  set lane_west [expr { ceil($core_west / $grid) * $grid }]
  set lane_south [expr { $core_north - $lane_height }]
  for { set lane 0 } { $lane < 4 } { incr lane } {
    dict set plan lane$lane [list [expr { $lane_west + $lane * ($lane_width + $lane_gap) }] $lane_south R0]
  }
  set lane_east [expr { $lane_west + 4 * $lane_width + 3 * $lane_gap }]
  if { $lane_east > $core_east + 0.001 } {
    utl::error FLW 952 "The lane row ends at $lane_east, east of the core at $core_east."
  }

  # CANCELLATION AND BAND
  # The band below the lanes holds the residual SRAMs and the cancellation
  # partition, whose top edge stands one channel below the lanes.
  set channel 11.88
  set cancel_south [expr { $lane_south - $channel - $cancel_height }]
  if { $cancel_south < $core_south + 3.0 } {
    utl::error FLW 953 "No room below the cancellation partition for its south pins."
  }

  # RESIDUAL SRAMS
  # Each gate slot is a pair with its pins facing a shared channel, MY on the
  # west and R0 on the east. Macro 2s+h is slot s, channels 8h to 8h+7.
  set sram_channel 10.8
  set pair_gap 1.08
  set x $lane_west
  for { set slot 0 } { $slot < 2 } { incr slot } {
    dict set plan sram[expr { 2 * $slot }] [list $x $cancel_south MY]
    set x [expr { $x + $sram_width + $sram_channel }]
    dict set plan sram[expr { 2 * $slot + 1 }] [list $x $cancel_south R0]
    set x [expr { $x + $sram_width + $pair_gap }]
  }
  set sram_east [expr { $x - $pair_gap }]

  # The residual's read register stands between the last SRAM and the
  # cancellation's west pins.
  set cancel_west [expr { ceil(($sram_east + 5.4) / $grid) * $grid }]
  dict set plan cancel [list $cancel_west $cancel_south R0]
  set cancel_east [expr { $cancel_west + $cancel_width }]

  # PIN SPANS
  # The cube_ pins lie below the SRAMs, every other pin east of the
  # cancellation, below the top's own logic.
  dict set plan cube_span [list $core_west $sram_east]
  dict set plan east_span [list [expr { $cancel_east + 2.16 }] $core_east]
  return $plan
}
