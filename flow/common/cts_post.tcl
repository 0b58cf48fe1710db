# AFTER THE TREE
# 1. Macro clock pins go back on the register tree (see cts_pre.tcl): each
#    joins the leaf net of the register that was nearest to it on its clock
#    net, or its old net where no register shared it.
set block [ord::get_db_block]
foreach entry $::cdm_macro_clock_pins {
  lassign $entry inst_name pin net_name nearest
  set inst [$block findInst $inst_name]
  set net "NULL"
  if { $nearest != "" } {
    set net [[[$block findInst $nearest] findITerm CLK] getNet]
  }
  if { $net == "NULL" } {
    set net [$block findNet $net_name]
  }
  if { $net == "NULL" } {
    utl::error FLW 961 "No clock net for $inst_name/$pin."
  }
  [$inst findITerm $pin] connect $net
}
utl::info FLW 962 "[llength $::cdm_macro_clock_pins] macro clock pins joined the register tree."

# A level with a second clock balances it to clk here, before timing repair.
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}

# 2. Port budgets count from the tree's mean arrival, which exists only now,
#    so the constraints are read again before timing repair. The loads that
#    they set are timed only after a new estimate.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

# Buffers that repair added join the grid.
global_connect
report_worst_slack -max
report_worst_slack -min
