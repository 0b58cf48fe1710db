# NEW LOGIC INTO THE FROZEN LANE
# The synthesized logic of the gain change (cdm_lane_gain_eco) is copied into
# the frozen block cell by cell. Its ports are joined to the frozen registers'
# outputs, found by their RTL names, and the loads of the five power unit
# registers move to its delayed outputs.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# FROZEN REGISTERS
# Synthesis names a register after its RTL signal and its cell type
# (u_power/power[3]$_DFF_P_), and the scan swap kept those names.
set frozen_registers [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$_} $name]
  if { $cut > 0 } {
    dict set frozen_registers [string range $name 0 [expr { $cut - 1 }]] $inst
  }
}

proc eco_register { name } {
  if { ![dict exists $::frozen_registers $name] } {
    utl::error FLW 801 "No frozen register $name."
  }
  return [dict get $::frozen_registers $name]
}

proc eco_output_net { name } {
  set net [[[eco_register $name] findITerm QN] getNet]
  if { $net == "NULL" } {
    utl::error FLW 802 "Frozen register $name drives nothing."
  }
  return $net
}

set frozen_insts [$block getInsts]

# KEEP-OUT STRIP
# The one hard placement blockage of the floorplan. It goes, and so do the
# fillers that the final stage put into it.
set strip "NULL"
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    if { $strip != "NULL" } {
      utl::error FLW 803 "More than one hard placement blockage."
    }
    set strip [$blockage getBBox]
    set strip_box [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if { $strip == "NULL" } {
  utl::error FLW 804 "No keep-out strip in the frozen lane."
}
lassign $strip_box strip_west strip_south strip_east strip_north
set strip_x [expr { ($strip_west + $strip_east) / 2 }]
set strip_y [expr { ($strip_south + $strip_north) / 2 }]
utl::info FLW 805 [format "Keep-out strip %.3f %.3f %.3f %.3f um." \
  [expr { $strip_west / double($units) }] [expr { $strip_south / double($units) }] \
  [expr { $strip_east / double($units) }] [expr { $strip_north / double($units) }]]

set removed 0
foreach inst $frozen_insts {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < $strip_east && $strip_west < [$box xMax] &&
       [$box yMin] < $strip_north && $strip_south < [$box yMax] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set frozen_insts [$block getInsts]
utl::info FLW 806 "$removed fillers removed from the strip."

# NEW CELLS
# Registers become their SDFH scan twins, as in scan_swap.tcl. New names keep
# the instance path of the patched RTL: u_gain_table sits in u_config and
# u_gain_scale in u_power. Other cells and nets get the prefix eco_.
proc eco_name { name } {
  set name [string map {"\\/" "/"} $name]
  if { [string match u_gain_table/* $name] } {
    return u_config/$name
  }
  if { [string match u_gain_scale/* $name] } {
    return u_power/$name
  }
  return eco_$name
}

set logic_db [odb::dbDatabase_create]
odb::read_db $logic_db $::env(ECO_LOGIC_ODB)
set logic [[$logic_db getChip] getBlock]
if { [$logic getName] != "cdm_lane_gain_eco" } {
  utl::error FLW 807 "$::env(ECO_LOGIC_ODB) holds [$logic getName], not cdm_lane_gain_eco."
}

set new_insts {}
set new_registers {}
foreach cell [$logic getInsts] {
  set master_name [[$cell getMaster] getName]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour] } {
    if { [info exists ::env(SCAN_FLOP_FLAVOUR)] && $::env(SCAN_FLOP_FLAVOUR) != "" } {
      set flavour $::env(SCAN_FLOP_FLAVOUR)
    }
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
  } elseif { [string match DFF* $master_name] } {
    utl::error FLW 808 "[$cell getName] ($master_name) has no scan twin."
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 809 "No master $master_name in the lane's libraries."
  }
  set name [eco_name [$cell getName]]
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 810 "New cell $name exists in the frozen lane."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  if { [string match SDFH* $master_name] } {
    lappend new_registers $inst
  }
}
utl::info FLW 811 "[llength $new_insts] new cells, [llength $new_registers] of them registers."

# PORT NETS
# Inputs named after a frozen register take its QN net, so the new logic reads
# the inverted register (the synthesized module inverts them back). read_next
# is the frozen D of cfg_rdata, and the outputs get new nets. Each frozen net
# feeds one new buffer in the strip, which drives the new loads, so that only
# one load joins a frozen net and repair may size and buffer the new side.
set register_ports {
  write_n         u_config/write
  read_n          u_config/read
  address_n       u_config/address
  write_data_n    u_config/write_data
  power_n         u_power/power
  power_valid_n   u_power/power_valid
  power_channel_n u_power/power_channel
  power_index_n   u_power/power_index
  stored_n        u_power/stored
}
set delayed_ports {
  scaled_power_n   u_power/power
  scaled_valid_n   u_power/power_valid
  scaled_channel_n u_power/power_channel
  scaled_index_n   u_power/power_index
  scaled_stored_n  u_power/stored
}

proc eco_port_register { port table } {
  if { ![regexp {^([a-z_]+)(\[([0-9]+)\])?$} $port -> base -> index] } {
    return ""
  }
  if { ![dict exists $table $base] } {
    return ""
  }
  set register [dict get $table $base]
  if { $index != "" } {
    append register "\[$index\]"
  }
  return $register
}

proc eco_port_buffer { port frozen_net } {
  set name eco_[string map {[ _ ] ""} $port]
  set inst [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm A] connect $frozen_net
  [$inst findITerm Y] connect $net
  lappend ::new_insts $inst
  return $net
}

set port_nets [dict create]
set delayed [dict create]
set read_back {}
foreach port [$logic getBTerms] {
  set name [$port getName]
  set register [eco_port_register $name $register_ports]
  if { $register != "" } {
    dict set port_nets $name [eco_port_buffer $name [eco_output_net $register]]
    continue
  }
  set register [eco_port_register $name $delayed_ports]
  if { $register != "" } {
    set net [odb::dbNet_create $block [eco_name $name]]
    dict set port_nets $name $net
    dict set delayed $register $net
    continue
  }
  if { [regexp {^read_next\[([0-9]+)\]$} $name -> bit] } {
    set data_pin [[eco_register "u_config/cfg_rdata\[$bit\]"] findITerm D]
    dict set port_nets $name [eco_port_buffer $name [$data_pin getNet]]
    continue
  }
  if { [regexp {^read_next_gain\[([0-9]+)\]$} $name -> bit] } {
    set net [odb::dbNet_create $block [eco_name $name]]
    dict set port_nets $name $net
    lappend read_back [list $bit $net]
    continue
  }
  if { [lsearch -exact {clk reset_n scan_en} $name] >= 0 } {
    dict set port_nets $name [odb::dbNet_create $block eco_$name]
    continue
  }
  utl::error FLW 812 "No connection for port $name of the new logic."
}
[dict get $port_nets clk] setSigType CLOCK

# CONNECTIONS
foreach net [$logic getNets] {
  set bterms [$net getBTerms]
  if { [llength $bterms] > 1 } {
    utl::error FLW 813 "Net [$net getName] of the new logic joins two ports."
  }
  if { [llength $bterms] == 1 } {
    set target [dict get $port_nets [[lindex $bterms 0] getName]]
  } else {
    set name [eco_name [$net getName]]
    if { [$block findNet $name] != "NULL" } {
      utl::error FLW 814 "New net $name exists in the frozen lane."
    }
    set target [odb::dbNet_create $block $name]
    $target setSigType [$net getSigType]
  }
  foreach iterm [$net getITerms] {
    set inst [$block findInst [eco_name [[$iterm getInst] getName]]]
    [$inst findITerm [[$iterm getMTerm] getName]] connect $target
  }
}

# READ BACK
# The D input of cfg_rdata[7:0] moves to the new read multiplexer.
foreach entry $read_back {
  lassign $entry bit net
  set data_pin [[eco_register "u_config/cfg_rdata\[$bit\]"] findITerm D]
  $data_pin disconnect
  $data_pin connect $net
}

# DELAYED POWER UNIT OUTPUTS
# Each load of a power unit register's QN net moves to the new delayed output,
# except the scan chain. A load is followed through buffers and inverters
# (hold and repair buffers) to its sinks. Scan inputs stay, everything else
# moves, and a buffer that feeds both kinds stops the ECO.
proc eco_sink_kind { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    return [expr { [[$iterm getMTerm] getName] == "SI" ? "scan" : "function" }]
  }
  if { ![regexp {^(BUF|INV|HB)} $master] } {
    return function
  }
  set kinds {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    if { [llength [[$output getNet] getBTerms]] > 0 } {
      lappend kinds function
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend kinds [eco_sink_kind $load]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if { [llength $kinds] != 1 } {
    return mixed
  }
  return $kinds
}

# A buffer or inverter that feeds both stays, and its own loads are sorted
# the same way. Function loads behind an inverter take the delayed output
# through a new inverter.
proc eco_move_loads { net inverted delayed register } {
  set moved 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [dict exists $::new_names [[$iterm getInst] getName]] } {
      continue
    }
    set kind [eco_sink_kind $iterm]
    if { $kind == "mixed" } {
      set inst [$iterm getInst]
      set flip [string match INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          incr moved [eco_move_loads [$output getNet] [expr { $inverted ^ $flip }] $delayed $register]
        }
      }
    } elseif { $kind == "function" } {
      set target $delayed
      if { $inverted } {
        set name "[$delayed getName]_inverted"
        set target [$::block findNet $name]
        if { $target == "NULL" } {
          set target [odb::dbNet_create $::block $name]
          set inverter [odb::dbInst_create $::block [$::db findMaster INVx2_ASAP7_75t_R] "eco_${name}"]
          [$inverter findITerm A] connect $delayed
          [$inverter findITerm Y] connect $target
          lappend ::new_insts $inverter
          dict set ::new_names [$inverter getName] 1
        }
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
      if { $net != [eco_output_net $register] } {
        utl::info FLW 816 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName], behind a scan buffer of $register, takes [$target getName]."
      }
    }
  }
  return $moved
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set moved 0
dict for {register net} $delayed {
  set frozen_net [eco_output_net $register]
  if { [llength [$frozen_net getBTerms]] > 0 } {
    utl::error FLW 815 "$register drives a port."
  }
  incr moved [eco_move_loads $frozen_net 0 $net $register]
  if { [llength [$net getITerms]] < 2 } {
    utl::error FLW 817 "The delayed $register has no load."
  }
}
utl::info FLW 818 "$moved loads of [dict size $delayed] power unit registers moved to the delayed outputs."

# SCAN ENABLE AND RESET
# Each comes from the frozen buffer tree of its source, at the tree's net whose
# driver is nearest to the strip, through a new buffer, or an inverter where
# that net is inverted. Only one load joins the frozen net, and repair may
# size and buffer the new side.
proc eco_tree_tap { root inverted x y } {
  set best ""
  set best_distance 0
  set queue [list [list $root $inverted]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      lassign [$driver getAvgXY] found driver_x driver_y
    }
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best [list $net $parity]
      set best_distance $distance
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { ![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} $master] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] [expr { [string match INV* $master] ? !$parity : $parity }]]
        }
      }
    }
  }
  return $best
}

proc eco_tap_cell { name root inverted target } {
  lassign [eco_tree_tap $root $inverted $::strip_x $::strip_y] net parity
  set master [$::db findMaster [expr { $parity ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R" }]]
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $target
  lappend ::new_insts $inst
  utl::info FLW 819 "$name taps [$net getName] ([expr { $parity ? "inverted" : "true" }])."
  return $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach register $new_registers {
  [$register findITerm SE] connect [dict get $port_nets scan_en]
}
eco_tap_cell eco_scan_en_tap $scan_enable 0 [dict get $port_nets scan_en]
eco_tap_cell eco_reset_n_tap [eco_output_net reset_n] 1 [dict get $port_nets reset_n]

# SUPPLIES
global_connect
