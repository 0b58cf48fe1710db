# POWER RECOVERY
# Once the level is routed, logic cells with setup slack to spare move to the
# next slower flavour of the same footprint (SLVT to LVT, LVT to RVT), which
# draws less power and needs no new wire. Clock tree cells, registers, clock
# gates and tie cells stay as they are, and so do cells that drive more than
# eight pins, to keep slews as repaired.
# Every cell with more than POWER_RECOVERY_CANDIDATE ps is a candidate. Each
# round then times the swaps afresh in a session of its own
# (power_recovery_timing.tcl) and leaves out those on paths below
# POWER_RECOVERY_SLACK ps, until the worst path keeps what the recovery
# allows (at most POWER_RECOVERY_TOLERANCE ps less, never below 5 ps, nor
# below what the level had). If POWER_RECOVERY_ROUNDS rounds don't reach it,
# no cell is swapped. The sessions are separate because extract_parasitics
# drops the router's patches from the database that this stage writes (in
# lane-23 that left 11 M5 minimum-area markers), and because the timer's
# replace_cell left some slacks wrong.
set list $::env(RESULTS_DIR)/5_2_power_recovery.txt
proc cdm_power_session { mode list } {
  exec env POWER_RECOVERY_MODE=$mode POWER_RECOVERY_ODB=$::env(RESULTS_DIR)/5_2_route.odb \
    POWER_RECOVERY_LIST=$list \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(POWER_RECOVERY_TIMING_TCL) >@ stdout 2>@ stderr
  set file [open $list]
  gets $file header
  close $file
  return [dict get $header state]
}

set state [cdm_power_session choose $list]
for { set round 1 } { $round <= $::env(POWER_RECOVERY_ROUNDS) && $state == "open" } { incr round } {
  utl::info FLW 953 "Power recovery round $round."
  set state [cdm_power_session check $list]
}
set swaps {}
if { $state == "pass" } {
  set file [open $list]
  gets $file header
  while { [gets $file line] >= 0 } {
    lappend swaps $line
  }
  close $file
} else {
  utl::warn FLW 950 "Power recovery ended in state $state, so no cell is swapped."
}

set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 944 "Power recovery names $name $master_name, which this database lacks."
  }
  $inst swapMaster $master
}
utl::info FLW 945 "[llength $swaps] cells took a slower flavour."
