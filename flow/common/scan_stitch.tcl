# SCAN STITCH
# Chains are cut by location once global placement has spread the registers.
# Chain k takes the k-th slab of registers from the west. Inside a slab the
# chain runs up and down in an even number of columns, so it starts and ends
# at the south edge, where the scan pins are. QN feeds the next SI, so every
# chain inverts at each stage.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column_width 5.0

set registers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend registers [list $inst $x $y]
  }
}
set registers [lsort -integer -index 1 $registers]
set count [llength $registers]
if { $count < $chains } {
  utl::error FLW 911 "$count scan registers for $chains chains."
}

set microns [$block getDbUnitsPerMicron]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set slab [lrange $registers $first $last]

  # Column order
  set west [lindex $slab 0 1]
  set east [lindex $slab end 1]
  set columns [expr { max(2, int(ceil(($east - $west) / ($column_width * $microns)))) }]
  set columns [expr { $columns + $columns % 2 }]
  set pitch [expr { max(1.0, double($east - $west + 1) / $columns) }]
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set members {}
    foreach register $slab {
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
  utl::info FLW 912 "Scan chain $chain: [llength $order] registers in $columns columns."
}
