# POWER RECOVERY
# Once the level is routed, logic cells with setup slack to spare move to the
# next slower flavour of the same footprint (SLVT to LVT, LVT to RVT), which
# draws less power and needs no new wire. Every cell with more than
# POWER_RECOVERY_CANDIDATE ps swaps at once. The cells on any path that then
# has less than POWER_RECOVERY_SLACK ps go back, until no path does. Clock
# tree cells, registers, clock gates and tie cells stay as they are, and so
# do cells that drive more than eight pins, to keep slews as repaired.
# The choice is made in a session of its own (power_recovery_timing.tcl),
# since extract_parasitics drops the router's patches from the database that
# this stage writes: in lane-23 that left 11 M5 minimum-area markers. A
# third session (power_recovery_check.tcl) times the chosen swaps afresh,
# since the timer's replace_cell leaves some slacks wrong.
set list $::env(RESULTS_DIR)/5_2_power_recovery.txt
foreach script [list $::env(POWER_RECOVERY_TIMING_TCL) $::env(POWER_RECOVERY_CHECK_TCL)] {
  exec env POWER_RECOVERY_ODB=$::env(RESULTS_DIR)/5_2_route.odb POWER_RECOVERY_LIST=$list \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
}

set block [ord::get_db_block]
set file [open $list]
gets $file header
set count 0
while { [gets $file line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 944 "Power recovery names $name $master_name, which this database lacks."
  }
  $inst swapMaster $master
  incr count
}
close $file
utl::info FLW 945 "$count cells took a slower flavour."
