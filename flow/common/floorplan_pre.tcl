# CONSTANTS THROUGH INVERTERS
# Hierarchical synthesis leaves some constants as a tie cell that drives an
# inverter or a buffer, which then drives many loads. Timing repair takes such
# a net for a constant and leaves it, but sign-off times its slew: 581 ps at
# the slow corner on two lane rotator nets of 24 loads each (run lane-06).
# Each such inverter or buffer becomes here the tie cell of its output's
# value, before the flow's tie fanout repair, which then gives every load a
# tie cell of its own. Other gates on constants are left to that repair.
set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(TIELO_CELL_AND_PORT) low_cell low_port
lassign $::env(TIEHI_CELL_AND_PORT) high_cell high_port
set tie_masters [list [$db findMaster $low_cell] $low_port [$db findMaster $high_cell] $high_port]
foreach {master port} $tie_masters {
  if { $master == "NULL" } {
    utl::error FLW 921 "Tie cell master not found: $low_cell or $high_cell."
  }
}

# The value of a net that a tie cell drives, else an empty string
proc cdm_tie_value { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { [string match TIELO* [$master getName]] } {
        return 0
      }
      if { [string match TIEHI* [$master getName]] } {
        return 1
      }
    }
  }
  return ""
}

# The signal pins of an instance, as lists of inputs and outputs
proc cdm_signal_pins { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [list $inputs $outputs]
}

# Chains of inverters and buffers fold one stage a pass.
set replaced 0
set removed 0
for { set pass 0 } { $pass < 8 } { incr pass } {
  set found {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match INV* $name] && ![string match BUF* $name] && ![string match HB* $name] } {
      continue
    }
    lassign [cdm_signal_pins $inst] inputs outputs
    if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
      continue
    }
    set input_net [[lindex $inputs 0] getNet]
    set output_net [[lindex $outputs 0] getNet]
    if { $input_net == "NULL" || $output_net == "NULL" } {
      continue
    }
    set value [cdm_tie_value $input_net]
    if { $value == "" } {
      continue
    }
    if { [string match INV* $name] } {
      set value [expr { 1 - $value }]
    }
    lappend found [list $inst $input_net $output_net $value]
  }
  if { [llength $found] == 0 } {
    break
  }
  foreach entry $found {
    lassign $entry inst input_net output_net value
    set master [lindex $tie_masters [expr { 2 * $value }]]
    set port [lindex $tie_masters [expr { 2 * $value + 1 }]]
    set tie [odb::dbInst_create $block $master "[$inst getName]_tie"]
    odb::dbInst_destroy $inst
    [$tie findITerm $port] connect $output_net
    incr replaced

    # The tie cell that fed it goes once nothing else reads its net.
    set loads [llength [$input_net getBTerms]]
    set drivers {}
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
      }
      odb::dbNet_destroy $input_net
    }
  }
}
utl::info FLW 922 "$replaced inverters and buffers on constants became tie cells, $removed tie cells went."
