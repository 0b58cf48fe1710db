# SCAN STITCH
# The top's own registers form three chains, cut by location once global
# placement has spread them: chains 0 and 1 hold the clk registers, west and
# east half, and chain 2 the axi_clk registers. Chains 3 to 12 belong to the
# partitions and pass through the top untouched. Inside a chain the order runs
# up and down in columns of 5 um, and QN feeds the next SI, so every chain
# inverts at each stage.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set column_width [expr { 5.0 * $microns }]

# The clock port behind a register, through any clock gates
proc clock_port_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "" } {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  utl::error FLW 981 "Cannot trace the clock of [$inst getName] to a port."
}

set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend domains [clock_port_of $inst] \
    [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [dict size $domains] != 2 } {
  utl::error FLW 982 "Registers on clocks other than clk and axi_clk: [dict keys $domains]"
}

# Chain number and its registers
set core_registers [lsort -integer -index 1 [dict get $domains clk]]
set half [expr { [llength $core_registers] / 2 }]
set chains [list \
  0 [lrange $core_registers 0 [expr { $half - 1 }]] \
  1 [lrange $core_registers $half end] \
  2 [lsort -integer -index 1 [dict get $domains axi_clk]]]

foreach {chain registers} $chains {
  if { [llength $registers] == 0 } {
    utl::error FLW 983 "Scan chain $chain has no registers."
  }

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
    set loads 0
    set drivers {}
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
  utl::info FLW 984 "Scan chain $chain: [llength $order] registers in $columns columns."
}
