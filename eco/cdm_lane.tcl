# LANE ECO
# One session from the frozen routed lane to the ECO's 6_1_fill.odb, which
# the flow's final stage then reports and streams. Global routing runs
# incrementally around the whole change, so that it sees every net that the
# splice and the repair touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_frozen.odb eco_0_frozen.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# FROZEN PINS
# The pins of every frozen net, to find the nets that the ECO changes.
proc eco_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set frozen_pins [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set frozen_pins [$net getName] [eco_pins $net]
}

global_route -start_incremental
source $::env(ECO_DIR)/splice.tcl
source $::env(ECO_DIR)/place.tcl
write_db $::env(RESULTS_DIR)/eco_1_place.odb
source $::env(ECO_DIR)/route.tcl

# FROZEN CELLS BACK
dict for {name status} $frozen_status {
  [$block findInst $name] setPlacementStatus $status
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $fence
global_connect

# RESULTS
# Verilog keeps cells and nets in one name space.
foreach inst $new_insts {
  if { [$block findNet [$inst getName]] != "NULL" } {
    utl::error FLW 851 "New cell [$inst getName] has the name of a net."
  }
}
set area 0.0
foreach inst $new_insts {
  set box [$inst getBBox]
  set area [expr { $area + double([$box getDX]) * [$box getDY] / ($units * $units) }]
}
set strip_area [expr { double($strip_east - $strip_west) * ($strip_north - $strip_south) / ($units * $units) }]
utl::info FLW 850 [format "%d new cells, %.1f of %.1f um2 of the strip (%.0f%%)." \
  [llength $new_insts] $area $strip_area [expr { 100 * $area / $strip_area }]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_0_frozen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
