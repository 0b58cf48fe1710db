# Places the ports of each group, in the order given, along one edge of the
# die. A group lists port names, and a bus stands for all its bits from bit 0.
# Pins sit on every fourth track of M5 (north, south) or M4 (east, west), with
# sixteen tracks between groups, and the run is centred on the part of the edge
# between the fractions from and to.
proc place_pin_groups { edge groups { from 0.0 } { to 1.0 } } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step 4
  set gap 16
  set length 0.192

  if { $edge == "south" || $edge == "north" } {
    set layer M5
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
    set low [expr { [$die xMin] + ([$die dx] * $from) }]
    set high [expr { [$die xMin] + ([$die dx] * $to) }]
  } else {
    set layer M4
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridY]
    set low [expr { [$die yMin] + ([$die dy] * $from) }]
    set high [expr { [$die yMin] + ([$die dy] * $to) }]
  }
  set margin [expr { 2 * $length * $units }]
  set usable {}
  foreach track $tracks {
    if { $track >= $low + $margin && $track <= $high - $margin } {
      lappend usable $track
    }
  }

  # Port names in order
  set ordered {}
  foreach group $groups {
    set names {}
    foreach base $group {
      set bits {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if { $name == $base || [string match "$base\\\[*\\\]" $name] } {
          lappend bits $name
        }
      }
      if { [llength $bits] == 0 } {
        utl::error FLW 921 "No port $base on [$block getName]."
      }
      lappend names {*}[lsort -dictionary $bits]
    }
    lappend ordered $names
  }

  set pins 0
  foreach names $ordered {
    incr pins [llength $names]
  }
  set needed [expr { ($pins - 1) * $step + ([llength $ordered] - 1) * ($gap - $step) + 1 }]
  if { $needed > [llength $usable] } {
    utl::error FLW 922 "$pins pins need $needed tracks on the $edge edge, [llength $usable] are free."
  }

  set index [expr { ([llength $usable] - $needed) / 2 }]
  foreach names $ordered {
    foreach name $names {
      set position [expr { double([lindex $usable $index]) / $units }]
      switch $edge {
        south {
          set location [list $position [expr { [$die yMin] / double($units) + $length / 2 }]]
        }
        north {
          set location [list $position [expr { [$die yMax] / double($units) - $length / 2 }]]
        }
        west {
          set location [list [expr { [$die xMin] / double($units) + $length / 2 }] $position]
        }
        east {
          set location [list [expr { [$die xMax] / double($units) - $length / 2 }] $position]
        }
      }
      if { $layer == "M5" } {
        set size [list 0.024 $length]
      } else {
        set size [list $length 0.024]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr index $step
    }
    incr index [expr { $gap - $step }]
  }
}

# Every signal port must have been given a side.
proc check_pins_placed { } {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend unplaced [$bterm getName]
    }
  }
  if { [llength $unplaced] > 0 } {
    utl::error FLW 923 "Ports without a side: [lrange $unplaced 0 9]"
  }
}

# Macros of one master, by instance name
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# place_macro moves the macro by up to a track so that its pins lie on the M4
# tracks.
proc place_macro_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Width and height in microns
proc macro_size { inst } {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($units) }] \
    [expr { [$master getHeight] / double($units) }]]
}

# Each macro input needs room for a few hold buffers at its pin, so a band in
# front of the pin face is held at half density during global placement.
proc thin_pin_face { inst depth } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set south [expr { [$box yMin] / double($units) }]
  set north [expr { [$box yMax] / double($units) }]
  if { [$inst getOrient] == "MY" } {
    set face [expr { [$box xMax] / double($units) }]
    create_blockage -region [list $face $south [expr { $face + $depth }] $north] -max_density 50
  } else {
    set face [expr { [$box xMin] / double($units) }]
    create_blockage -region [list [expr { $face - $depth }] $south $face $north] -max_density 50
  }
}
