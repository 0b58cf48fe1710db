# POWER RECOVERY, CHECK
# The session that power_recovery.tcl starts after power_recovery_timing.tcl:
# it swaps the chosen cells in the routed database before anything is timed,
# so that the timer never sees a swap, and times the level from a SPEF of
# its own extraction. If any path then has less than the recovery allowed,
# the list is emptied and the level keeps its flavours.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(POWER_RECOVERY_ODB)
set block [ord::get_db_block]

set file [open $::env(POWER_RECOVERY_LIST)]
gets $file header
lassign $header word allowed
set swaps {}
while { [gets $file line] >= 0 } {
  lassign $line name master_name
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
  lappend swaps $line
}
close $file

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_power_recovery_check.spef
read_spef $::env(RESULTS_DIR)/5_2_power_recovery_check.spef
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_worst_slack -max
report_worst_slack -min

if { $worst < $allowed } {
  utl::warn FLW 950 "With [llength $swaps] swaps the worst setup slack is $worst ps, below $allowed ps, so none is made."
  set file [open $::env(POWER_RECOVERY_LIST) w]
  puts $file $header
  close $file
} else {
  utl::info FLW 951 "With [llength $swaps] swaps the worst setup slack is $worst ps, at least $allowed ps."
}
