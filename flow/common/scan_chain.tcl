# SCAN CHAIN
# Stitches one chain through the given registers, each a list of instance, x
# and y. The order runs up and down in columns of column_width um, an even
# number of them, so the chain starts and ends at the south edge, where the
# scan pins are. QN feeds the next SI, so the chain inverts at every stage,
# and a buffer drives the scan_out port.
proc cdm_stitch_chain { chain registers column_width } {
  set block [ord::get_db_block]
  set column_width [expr { $column_width * [$block getDbUnitsPerMicron] }]

  # Column order
  set west [lindex $registers 0 1]
  set east [lindex $registers end 1]
  set columns [expr { max(2, int(ceil(($east - $west) / $column_width))) }]
  set columns [expr { $columns + $columns % 2 }]
  set pitch [expr { max(1.0, double($east - $west + 1) / $columns) }]
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set members {}
    foreach register $registers {
      if { min($columns - 1, int(([lindex $register 1] - $west) / $pitch)) == $column } {
        lappend members $register
      }
    }
    if { $column % 2 == 0 } {
      lappend order {*}[lsort -integer -increasing -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    }
  }

  # Scan in to the first SI, each QN to the next SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach register $order {
    set inst [lindex $register 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Last QN to scan out. The RTL ties the port low, so its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }

  # Port buffer. The flow buffers the ports before placement, while this one
  # is still tied, so without it the chain's last register would drive the
  # port. It stands at the port, inside the core, until legalisation.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if { $master == "NULL" } {
    utl::error FLW 913 "No BUFx2_ASAP7_75t_L master for the scan_out buffer."
  }
  set buffer [odb::dbInst_create $block $master "scan_out_${chain}_buffer"]
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $scan_out disconnect
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin [$scan_out getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 "Scan chain $chain: [llength $order] registers in $columns columns."
}

# SCAN ORDER BY CLOCK LEAF
# Once the tree is built, each chain is ordered again leaf by leaf, so that
# consecutive registers share a leaf net and their link sees no skew. The
# chain keeps its registers and its ports, only the order changes. The leaf
# groups follow one another up and down in columns of group_width um, and
# inside a group each register takes the nearest one left.
proc cdm_chain_next { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      }
      if { [regexp {^scan_out_\d+_buffer$} [$inst getName]] } {
        return $iterm
      }
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

proc cdm_chain_registers { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set registers {}
  while { 1 } {
    set next [cdm_chain_next $net]
    if { $next == "NULL" } {
      utl::error FLW 914 "Scan chain $chain breaks after [llength $registers] registers."
    }
    set inst [$next getInst]
    if { [regexp {^scan_out_\d+_buffer$} [$inst getName]] } {
      return [list $registers $next]
    }
    lappend registers $inst
    if { [llength $registers] > [llength [$block getInsts]] } {
      utl::error FLW 915 "Scan chain $chain loops."
    }
    set net [[$inst findITerm QN] getNet]
  }
}

proc cdm_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc cdm_order_chain_by_leaf { chain group_width } {
  set block [ord::get_db_block]
  set group_width [expr { $group_width * [$block getDbUnitsPerMicron] }]
  lassign [cdm_chain_registers $chain] registers scan_out

  # Leaf groups and their centres
  set groups [dict create]
  foreach inst $registers {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [cdm_center $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    lappend centres [list $leaf [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  }

  # Group order, up and down in columns from the west
  set centres [lsort -real -index 1 $centres]
  set west [lindex $centres 0 1]
  set columns {}
  foreach centre $centres {
    dict lappend columns [expr { int(([lindex $centre 1] - $west) / $group_width) }] $centre
  }
  set group_order {}
  set upwards 1
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr { $upwards ? "-increasing" : "-decreasing" }]
    foreach centre [lsort -real $direction -index 2 [dict get $columns $column]] {
      lappend group_order [lindex $centre 0]
    }
    set upwards [expr { !$upwards }]
  }

  # Nearest neighbour inside each group
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set last_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set last_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set order {}
  foreach leaf $group_order {
    set left {}
    foreach inst [dict get $groups $leaf] {
      lappend left [list $inst {*}[cdm_center $inst]]
    }
    while { [llength $left] > 0 } {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set distance [expr { abs([lindex $entry 1] - $last_x) + abs([lindex $entry 2] - $last_y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst last_x last_y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }

  # Relink, and drop buffers that fed only a scan input before
  set old_nets {}
  set previous [$scan_in getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend old_nets [[$scan_out getNet] getName]
  $scan_out disconnect
  $scan_out connect $previous
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if { ![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  utl::info FLW 916 "Scan chain $chain: [llength $order] registers in [llength $group_order] leaf groups, $removed buffers removed."
}
