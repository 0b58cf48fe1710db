# LANE ECO
# From the frozen routed lane to the new logic placed, repaired and globally
# routed, with the wires of the changed frozen nets removed. Global routing
# runs incrementally around the whole change, so that it sees every net that
# the splice and the repair touch.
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

# The router runs in sessions of its own (cdm_lane_route.tcl), which find the
# frozen cells' placement status here.
write_db $::env(RESULTS_DIR)/eco_1_repair.odb
set file [open $::env(RESULTS_DIR)/eco_frozen_status.tcl w]
puts $file [list set frozen_status $frozen_status]
close $file
