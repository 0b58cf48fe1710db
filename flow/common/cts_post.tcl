# AFTER THE TREE
# 1. Macro clock pins go back on the register tree (see cts_pre.tcl). Each
#    joins the leaf, among those of the registers that shared its clock net,
#    whose buffer is nearest to it. A leaf chosen by its nearest register
#    could lie 40 um away, and that wire broke the clock slew limit on the
#    leaf's registers.
set block [ord::get_db_block]
foreach entry $::cdm_macro_clock_pins {
  lassign $entry inst_name pin net_name registers
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { !$found } {
    set pin_x [[$inst getBBox] xMin]
    set pin_y [[$inst getBBox] yMin]
  }
  set leaves [dict create]
  foreach register $registers {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    if { $net != "NULL" } {
      dict set leaves [$net getName] $net
    }
  }
  set net "NULL"
  set best 0
  foreach leaf [dict values $leaves] {
    foreach driver [$leaf getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $net == "NULL" || $distance < $best } {
        set net $leaf
        set best $distance
      }
    }
  }
  if { $net == "NULL" } {
    set net [$block findNet $net_name]
  }
  if { $net == "NULL" } {
    utl::error FLW 961 "No clock net for $inst_name/$pin."
  }
  $iterm connect $net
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
