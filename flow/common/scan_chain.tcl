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
