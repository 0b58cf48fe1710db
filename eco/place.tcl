# PLACEMENT IN THE STRIP
# Every frozen cell is locked, and the new cells are placed inside the strip
# only: first where their connections pull them, then spread over the strip's
# rows, then legalized by the detailed placer inside a fence on the strip.
set frozen_status [dict create]
foreach inst $frozen_insts {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
  if { [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CONNECTION PULL
# Each new cell moves to the mean of the pins that it shares a net with, the
# frozen ones fixed, for a number of rounds. Nets of more than 24 pins (clock,
# reset, scan enable) do not pull.
set new_index [dict create]
foreach inst $new_insts {
  dict set new_index [$inst getName] $inst
  dict set position [$inst getName] [list $strip_x $strip_y]
}
set neighbours [dict create]
foreach inst $new_insts {
  set pulls {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net getITermCount] > 24 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if { $other_name == [$inst getName] } {
        continue
      }
      if { [dict exists $new_index $other_name] } {
        lappend pulls $other_name
      } else {
        lassign [$other getAvgXY] found x y
        if { $found } {
          lappend pulls [list $x $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pulls [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  dict set neighbours [$inst getName] $pulls
}

proc eco_pull { rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set next [dict create]
    dict for {name pulls} $::neighbours {
      if { [llength $pulls] == 0 } {
        dict set next $name [dict get $::position $name]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach pull $pulls {
        if { [llength $pull] == 1 } {
          set pull [dict get $::position $pull]
        }
        set sum_x [expr { $sum_x + [lindex $pull 0] }]
        set sum_y [expr { $sum_y + [lindex $pull 1] }]
      }
      set x [expr { min(max($sum_x / [llength $pulls], $::strip_west), $::strip_east) }]
      set y [expr { min(max($sum_y / [llength $pulls], $::strip_south), $::strip_north) }]
      dict set next $name [list $x $y]
    }
    set ::position $next
  }
}

# SPREADING
# Rows each take an equal share of the cell area in the order of y, and each
# row lays its cells out along x in their order, so that the strip is filled
# evenly and the cells keep their relative places.
proc eco_spread {} {
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
  set band_height $row_height
  set bands [expr { max(1, ($::strip_north - $::strip_south) / $band_height) }]
  set cells {}
  set total 0.0
  foreach inst $::new_insts {
    set area [expr { double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
    lappend cells [list [$inst getName] {*}[dict get $::position [$inst getName]] $area]
    set total [expr { $total + $area }]
  }
  set share [expr { $total / $bands }]
  set band 0
  set filled 0.0
  set members {}
  foreach cell [lsort -real -index 2 $cells] {
    lappend members $cell
    set filled [expr { $filled + [lindex $cell 3] }]
    if { $filled >= $share * ($band + 1) && $band < $bands - 1 } {
      eco_lay_band $members $band $band_height
      set members {}
      incr band
    }
  }
  eco_lay_band $members $band $band_height
}

proc eco_lay_band { members band band_height } {
  set width 0.0
  foreach cell $members {
    set width [expr { $width + [lindex $cell 3] / $band_height }]
  }
  set gap [expr { (($::strip_east - $::strip_west) - $width) / max(1, [llength $members]) }]
  set x [expr { $::strip_west + $gap / 2 }]
  set y [expr { $::strip_south + ($band + 0.5) * $band_height }]
  foreach cell [lsort -real -index 1 $members] {
    set cell_width [expr { [lindex $cell 3] / $band_height }]
    dict set ::position [lindex $cell 0] [list [expr { $x + $cell_width / 2 }] $y]
    set x [expr { $x + $cell_width + $gap }]
  }
}

eco_pull 40
eco_spread
eco_pull 3
eco_spread

proc eco_apply_positions {} {
  foreach inst $::new_insts {
    lassign [dict get $::position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
    $inst setPlacementStatus PLACED
  }
}
eco_apply_positions

# SCAN CHAIN
# A frozen chain link is a register whose SI net comes, through buffers and
# inverters only, from another register's QN. The link nearest to the strip
# is cut, and the new registers enter it in columns of 5 um that run up and
# down, an even number of them, so that the chain leaves and returns on the
# side of the strip that faces the cut. A buffer starts the new part, so that
# hold repair can work on the new side.
proc eco_scan_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return "NULL"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return "NULL"
    }
    set net $input
  }
}

proc eco_strip_distance { x y } {
  set dx [expr { max($::strip_west - $x, 0, $x - $::strip_east) }]
  set dy [expr { max($::strip_south - $y, 0, $y - $::strip_north) }]
  return [expr { $dx + $dy }]
}

set cut ""
set cut_distance 0
foreach inst $frozen_insts {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set link [[$inst findITerm SI] getNet]
  if { $link == "NULL" } {
    continue
  }
  set source [eco_scan_source $link]
  if { $source == "NULL" } {
    continue
  }
  lassign [eco_center $inst] x y
  lassign [eco_center $source] source_x source_y
  set distance [expr { [eco_strip_distance $x $y] + [eco_strip_distance $source_x $source_y] }]
  if { $cut == "" || $distance < $cut_distance } {
    set cut [list $source $inst $link]
    set cut_distance $distance
  }
}
if { $cut == "" } {
  utl::error FLW 820 "No scan chain link in the frozen lane."
}
lassign $cut cut_source cut_sink cut_net
utl::info FLW 821 [format "Scan chain cut between %s and %s, %.1f um from the strip." \
  [$cut_source getName] [$cut_sink getName] [expr { $cut_distance / double($units) }]]

# Column order, on the side that faces the cut
lassign [eco_center $cut_sink] cut_x cut_y
set faces_south [expr { abs($cut_y - $strip_south) <= abs($cut_y - $strip_north) }]
set column_width [expr { 5 * $units }]
set columns [expr { max(2, int(ceil(double($strip_east - $strip_west) / $column_width))) }]
set columns [expr { $columns + $columns % 2 }]
set pitch [expr { double($strip_east - $strip_west) / $columns }]
set from_west [expr { abs($cut_x - $strip_west) <= abs($cut_x - $strip_east) }]
set chain {}
for { set column 0 } { $column < $columns } { incr column } {
  set members {}
  foreach register $new_registers {
    lassign [dict get $position [$register getName]] x y
    set index [expr { min($columns - 1, int(($x - $strip_west) / $pitch)) }]
    if { !$from_west } {
      set index [expr { $columns - 1 - $index }]
    }
    if { $index == $column } {
      lappend members [list $register $y]
    }
  }
  set upwards [expr { ($column % 2 == 0) == $faces_south }]
  lappend chain {*}[lsort -real [expr { $upwards ? "-increasing" : "-decreasing" }] -index 1 $members]
}

set entry [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scan_entry_buffer]
set entry_net [odb::dbNet_create $block eco_scan_entry]
[$entry findITerm A] connect $cut_net
[$entry findITerm Y] connect $entry_net
lappend new_insts $entry
dict set position eco_scan_entry_buffer [list $cut_x [expr { $faces_south ? $strip_south : $strip_north }]]
set previous $entry_net
foreach link $chain {
  set register [lindex $link 0]
  [$register findITerm SI] connect $previous
  set output [$register findITerm QN]
  set previous [$output getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "[$register getName]_scan"]
    $output connect $previous
  }
}
[$cut_sink findITerm SI] disconnect
[$cut_sink findITerm SI] connect $previous
utl::info FLW 822 "[llength $chain] new registers joined the scan chain in $columns columns."

# CLOCK
# The new registers get a branch of the frozen register tree of their own:
# a branch buffer on the net that feeds the buffers above the frozen leaf
# nearest to the strip, as a sibling of them, and leaf buffers under it, so
# that the new registers sit as deep in the tree as the frozen ones. The gain
# table's clock gate hangs on the same net, in place of a branch buffer, and
# drives its leaf buffers directly, so it is sized up to ICGx5. At placement
# the ICGx2 of the RTL took 110 ps and 204 ps of slew there, and with a trunk
# buffer under it the table was clocked 127 ps after the other new registers.
# Frozen clock nets thus gain two loads, and the frozen leaves keep theirs.
# Buffers are copies of the frozen ones, and each leaf takes as many registers
# as the frozen leaves have in the median.
proc eco_driver_input { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

set leaf_loads {}
set nearest ""
set nearest_distance 0
set queue [list [[$block findBTerm clk] getNet]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if { [string match SDFH* $master] } {
      incr registers
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if { $registers == 0 || [$net getFirstOutput] == "NULL" } {
    continue
  }
  lappend leaf_loads $registers
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set distance [expr { abs($x - $strip_x) + abs($y - $strip_y) }]
  if { $nearest == "" || $distance < $nearest_distance } {
    set nearest $net
    set nearest_distance $distance
  }
}
if { $nearest == "" } {
  utl::error FLW 823 "No ungated register leaf in the frozen clock tree."
}
set leaf_size [lindex [lsort -integer $leaf_loads] [expr { [llength $leaf_loads] / 2 }]]
set leaf_input [eco_driver_input $nearest]
set parent [$leaf_input getNet]
set branch_input [eco_driver_input $parent]
if { $branch_input == "NULL" } {
  utl::error FLW 824 "The frozen leaf [$nearest getName] has no buffer two levels up."
}
set leaf_master [[$leaf_input getInst] getMaster]
set branch_master [[$branch_input getInst] getMaster]
utl::info FLW 825 "New clock branch beside [[$branch_input getInst] getName] on [[$branch_input getNet] getName],\
  leaves of $leaf_size registers as in the median of [llength $leaf_loads] frozen leaves."

proc eco_clock_buffer { name master input x y rule } {
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  if { $rule != "NULL" } {
    $net setNonDefaultRule $rule
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::new_insts $inst
  dict set ::position $name [list $x $y]
  return $net
}

proc eco_clock_leaves { prefix sinks input } {
  set count [expr { int(ceil(double([llength $sinks]) / $::leaf_size)) }]
  for { set leaf 0 } { $leaf < $count } { incr leaf } {
    set group [lrange $sinks [expr { $leaf * [llength $sinks] / $count }] [expr { ($leaf + 1) * [llength $sinks] / $count - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach register $group {
      lassign [dict get $::position [$register getName]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set net [eco_clock_buffer ${prefix}_$leaf $::leaf_master $input \
      [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }] [$::nearest getNonDefaultRule]]
    foreach register $group {
      [$register findITerm CLK] connect $net
    }
  }
  return $count
}

set branch [eco_clock_buffer eco_clkbuf_branch $branch_master [$branch_input getNet] \
  $strip_x $strip_y [$parent getNonDefaultRule]]

set clock_gate [$block findInst u_config/u_gain_table/u_clock_gate/u_icg]
if { $clock_gate == "NULL" } {
  utl::error FLW 826 "No clock gate of the gain table among the new cells."
}
$clock_gate swapMaster [$db findMaster ICGx5_ASAP7_75t_R]
set gated_clock [[$clock_gate findITerm GCLK] getNet]
[$clock_gate findITerm CLK] connect [$branch_input getNet]

set free {}
set gated {}
foreach link $chain {
  set register [lindex $link 0]
  set net [[$register findITerm CLK] getNet]
  if { $net == $gated_clock } {
    lappend gated $register
  } elseif { $net == [dict get $port_nets clk] } {
    lappend free $register
  } else {
    utl::error FLW 827 "[$register getName] has an unknown clock [$net getName]."
  }
}
set free_leaves [eco_clock_leaves eco_clkbuf_leaf $free $branch]
set gated_leaves [eco_clock_leaves eco_clkbuf_gated_leaf $gated $gated_clock]
set free_clock [dict get $port_nets clk]
if { [$free_clock getITermCount] != 0 } {
  utl::error FLW 828 "[$free_clock getITermCount] pins left on the new logic's clock net."
}
odb::dbNet_destroy $free_clock
utl::info FLW 829 "[llength $free] registers on $free_leaves new leaves, [llength $gated] behind the clock gate on $gated_leaves."

# LEGALIZATION
# The fence keeps the detailed placer inside the strip.
eco_apply_positions
set fence [odb::dbRegion_create $block eco_strip]
odb::dbBox_create $fence $strip_west $strip_south $strip_east $strip_north
set group [odb::dbGroup_create $fence eco_strip]
foreach inst $new_insts {
  $group addInst $inst
}
global_connect
detailed_placement
check_placement -verbose

set outside 0
foreach inst $new_insts {
  set box [$inst getBBox]
  if { [$box xMin] < $strip_west || [$box xMax] > $strip_east ||
       [$box yMin] < $strip_south || [$box yMax] > $strip_north } {
    incr outside
  }
}
if { $outside > 0 } {
  utl::error FLW 830 "$outside new cells were legalized outside the strip."
}
