# MEMORY SUPPLY PADS
# Each M4-M5 via on a memory's supply bar is replaced by a twin whose M4 pad
# is legal without the memory's layout (the macro grid in pdn.tcl gives the
# reason and the rules). Nothing else changes. The density fill has copied
# the routed database to 6_1_fill.odb, which this stage writes again.

proc ::memory_pads { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set step [expr { 2 * [$m4 getWidth] }] ;# M4.W.3: multiples of 48 nm
  set x_enclosure [expr { round(0.012 * $dbu) }]
  set y_enclosure [expr { round(0.004 * $dbu) }]

  # The memories' M4 supply bars, in the level's coordinates. Partitions at
  # the top have no M4 supply pins and add none.
  set bars {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    # The macro's place: its outline's lower left corner, and its mirrors.
    set outline [$inst getBBox]
    set x0 [$outline xMin]
    set y0 [$outline yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
      R0 { set mirror_x 0; set mirror_y 0 }
      MY { set mirror_x 1; set mirror_y 0 }
      MX { set mirror_x 0; set mirror_y 1 }
      R180 { set mirror_x 1; set mirror_y 1 }
      default {
        utl::error FLW 980 "memory_pads: [$inst getName] is placed [$inst getOrient]."
      }
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] != $m4 } {
            continue
          }
          if { $mirror_x } {
            set left [expr { $x0 + $width - [$box xMax] }]
            set right [expr { $x0 + $width - [$box xMin] }]
          } else {
            set left [expr { $x0 + [$box xMin] }]
            set right [expr { $x0 + [$box xMax] }]
          }
          if { $mirror_y } {
            set low [expr { $y0 + $height - [$box yMax] }]
            set high [expr { $y0 + $height - [$box yMin] }]
          } else {
            set low [expr { $y0 + [$box yMin] }]
            set high [expr { $y0 + [$box yMax] }]
          }
          lappend bars [list $left $low $right $high [$master getName] [$mterm getName]]
        }
      }
    }
  }
  if { [llength $bars] == 0 } {
    utl::error FLW 981 "memory_pads: no memory supply bar on M4 in [$block getName]."
  }
  # Bars by their lower and upper edge, for the lookup below.
  set by_rows [dict create]
  foreach bar $bars {
    dict lappend by_rows "[lindex $bar 1] [lindex $bar 3]" $bar
  }

  set replaced [dict create]
  set rewritten [dict create]
  set legal [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via == "NULL" || [$via getBottomLayer] != $m4 || [$via getTopLayer] != $m5 } {
          continue
        }
        # The via's M4 pad where it stands.
        set origin [$sbox getViaXY]
        lassign $origin x y
        set pad {}
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] == $m4 } {
            set pad [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          }
        }
        # The bar under the pad: the pad reaches no higher or lower than the
        # bar, and lies between its ends.
        set bar {}
        dict for {rows candidates} $by_rows {
          lassign $rows bar_low bar_high
          if { [lindex $pad 1] < $bar_low || [lindex $pad 3] > $bar_high } {
            continue
          }
          foreach candidate $candidates {
            if { [lindex $pad 0] >= [lindex $candidate 0] && [lindex $pad 2] <= [lindex $candidate 2] } {
              set bar $candidate
              break
            }
          }
          if { $bar != {} } {
            break
          }
        }
        if { $bar == {} } {
          continue ;# not on a memory's bar
        }
        set memory [lindex $bar 4]
        set height [expr { [lindex $pad 3] - [lindex $pad 1] }]
        if { $height % $step != 0 } {
          dict incr legal $memory
          continue
        }

        # The legal twin of this via, made once.
        set name [$via getName]
        if { ![dict exists $replaced $name] } {
          if { ![$via hasParams] } {
            utl::error FLW 982 "memory_pads: via $name has no via rule parameters."
          }
          set params [$via getViaParams]
          set rows [$params getNumCutRows]
          set cut_height [expr { $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] }]
          set new_height [expr { $cut_height + 2 * $y_enclosure }]
          set new_width [expr { [$params getNumCutCols] * [$params getXCutSize] \
            + ([$params getNumCutCols] - 1) * [$params getXCutSpacing] + 2 * $x_enclosure }]
          if { $new_height % $step == 0 || $new_height > $height } {
            utl::error FLW 983 "memory_pads: no legal pad for $name ($new_height of $height)."
          }
          $params setXBottomEnclosure $x_enclosure
          $params setYBottomEnclosure $y_enclosure
          set new_name [format "via4_5_%d_%d_%s" [expr { $new_width * 1000 / $dbu }] \
            [expr { $new_height * 1000 / $dbu }] [join [lrange [split $name _] 4 end] _]]
          set new_via [$block findVia $new_name]
          if { $new_via == "NULL" } {
            set new_via [odb::dbVia_create $block $new_name]
            $new_via setViaGenerateRule [$via getViaGenerateRule]
            $new_via setViaParams $params
          }
          dict set replaced $name $new_via
        }
        set new_via [dict get $replaced $name]

        # The new pad must stay on the bar at its ends too.
        set grow [expr { $x_enclosure - [[$via getViaParams] getXBottomEnclosure] }]
        if { [lindex $pad 0] - $grow < [lindex $bar 0] || [lindex $pad 2] + $grow > [lindex $bar 2] } {
          utl::error FLW 984 "memory_pads: the pad at ($x, $y) would leave the $memory bar."
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $new_via $x $y $type
        dict incr rewritten $memory
      }
    }
  }

  # Pads by memory
  set total 0
  foreach memory [lsort -unique [concat [dict keys $rewritten] [dict keys $legal]]] {
    set count_rewritten [expr { [dict exists $rewritten $memory] ? [dict get $rewritten $memory] : 0 }]
    set count_legal [expr { [dict exists $legal $memory] ? [dict get $legal $memory] : 0 }]
    puts "memory_pads: $memory: $count_rewritten pads rewritten, $count_legal legal already"
    incr total [expr { $count_rewritten + $count_legal }]
  }
  if { $total == 0 } {
    utl::error FLW 985 "memory_pads: no supply via on a memory bar in [$block getName]."
  }
  dict for {name new_via} $replaced {
    puts "memory_pads: $name replaced by [$new_via getName]"
  }
}

::memory_pads
write_db $::env(RESULTS_DIR)/6_1_fill.odb
