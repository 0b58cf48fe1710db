# REPAIR OF THE NEW LOGIC
# The frozen cells and nets are dont_touch, so repair sizes and buffers only
# the new logic. Repair buffers join the fence, and the detailed placer then moves
# only them.
foreach inst $frozen_insts {
  $inst setDoNotTouch 1
}
dict for {name pins} $frozen_pins {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    $net setDoNotTouch 1
  }
}

# A new cell that drives a frozen cell far off gets a buffer beside it for
# that load, after repair. Repair cannot buffer in front of a dont_touch pin:
# it stopped with RSZ-3006 on a new register whose QN reached a frozen repair
# buffer 90 um away. Such nets stay out of repair, and moving frozen pins
# before it left global routes that repair could not read (RSZ-0074).
set far_loads {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [dict exists $frozen_status [[$driver getInst] getName]] || [$net getSigType] == "CLOCK" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![dict exists $frozen_status [[$iterm getInst] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > 30 * [$block getDbUnitsPerMicron] } {
      lappend far $iterm
    }
  }
  if { [llength $far] > 0 } {
    $net setDoNotTouch 1
    lappend far_loads [list $net $driver_x $driver_y $far]
  }
}

# Repair times the level on placement parasitics. The incremental router
# holds routes of the new and changed nets only, and repair stopped with
# RSZ-0074 when its setup pass reached a frozen net that had none.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# FROZEN DRIVERS OF FAR NEW CELLS
# A frozen register whose output also reaches a new cell takes a faster
# flavour of its own footprint (RVT to LVT, then LVT to SLVT) while that
# output's slew at the slow corner exceeds 280 ps, against the cells' limit
# of 320 ps. Its name, place and connections stay. In lane-27 the power
# registers that the gain scaling reads lie 90 um north of the strip, and
# their RVT outputs read up to 412 ps at sign-off (the ECO lane of dev15).
set swapped_drivers 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set frozen [$driver getInst]
    if { ![dict exists $frozen_status [$frozen getName]] || ![string match SDFH* [[$frozen getMaster] getName]] } {
      continue
    }
    set pin [get_pins [$frozen getName]/[[$driver getMTerm] getName]]
    foreach flavour {L SL} {
      if { [get_property $pin slew_max] <= 280.0 } {
        break
      }
      if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$frozen getMaster] getName] -> base from] || ($from == "L" && $flavour == "L") } {
        continue
      }
      $frozen setDoNotTouch 0
      replace_cell [get_cells [$frozen getName]] ${base}_ASAP7_75t_$flavour
      $frozen setDoNotTouch 1
      estimate_parasitics -placement
      incr swapped_drivers
    }
  }
}
utl::info FLW 846 "$swapped_drivers flavour swaps on frozen registers that drive new cells."

# The incremental router takes in every net that is made or changed from here
# on, repair's and the far loads' included. Opened only after them, it left
# the far loads' nets and 14 repair nets without a route, and the detailed
# router without a guide for them (the ECO lane of dev15: 72 open nets at
# sign-off).
global_route -start_incremental

# The first trial met setup here with 0.3 ps to spare and missed it by
# 38 ps at sign-off, in the first stage of the gain scaling, so setup is
# repaired with 50 ps of margin.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Far frozen loads onto their buffers
set index 0
foreach entry $far_loads {
  lassign $entry net driver_x driver_y far
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] far_load_buffer_$index]
  set output [odb::dbNet_create $block far_load_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    set load [$iterm getInst]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch 1
  }
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 842 "[llength $far_loads] new nets got a buffer for their far frozen loads."

# Repair cells and nets take the prefix eco_, as the other new ones, and
# join the fence.
set known [dict create]
foreach inst $new_insts {
  dict set known [$inst getName] 1
}
set repair_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $frozen_status $name] && ![dict exists $known $name] } {
    $inst rename eco_$name
    lappend repair_insts $inst
    $group addInst $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $frozen_pins $name] && ![regexp {^(eco_|u_config/u_gain_table/|u_power/u_gain_scale/)} $name] } {
    $net rename eco_$name
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $frozen_status [$inst getName]] } {
    lappend new_insts $inst
  }
}
utl::info FLW 840 "Repair added [llength $repair_insts] cells."

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# NETS TO ROUTE
# A frozen net whose pins changed loses its wires, and the detailed router
# routes it again with the new nets. Every other frozen net keeps its wires,
# which the router's first passes leave alone.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $frozen_pins $name] || [$net isSpecial] } {
    continue
  }
  if { [eco_pins $net] != [dict get $frozen_pins $name] } {
    lappend rerouted $name
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 841 "[llength $rerouted] frozen nets changed pins and lose their wires."
set file [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
