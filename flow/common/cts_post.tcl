# AFTER THE TREE
# 1. Macro clock pins go back on the register tree (see cts_pre.tcl). Each
#    joins the leaf, among those of the registers that shared its clock net,
#    whose buffer is nearest to it. A leaf chosen by its nearest register
#    could lie 40 um away, and that wire broke the clock slew limit on the
#    leaf's registers.
# With MACRO_CLOCK_BUFFERS, a macro's clock pins get a buffer of their own,
# a twin of the chosen leaf's buffer beside it, fed from the same net. The
# leaf's registers then no longer share a wire that runs to the macro's edge:
# in lane-10 a register on that wire read 69.9 ps of clock slew at TT.
# MACRO_CLOCK_ADVANCE feeds that buffer from as many levels above the leaf
# buffer, so that the macro is clocked that much ahead of its registers. Its
# inputs hold for 50 ps, and in release 1.1 most hold buffers in front of
# memories served that, while its outputs come 218 ps after the clock.
set ::cdm_macro_clock_buffers [dict create]
proc cdm_clock_source { net levels } {
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    # Buffers only: above a clock gate or an inverter the clock differs.
    set input [[$driver getInst] findITerm A]
    if { ![string match BUF* [[[$driver getInst] getMaster] getName]] || $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $net
}

proc cdm_macro_clock_net { block leaf driver macro } {
  set key "[$leaf getName] [$macro getName]"
  if { [dict exists $::cdm_macro_clock_buffers $key] } {
    return [dict get $::cdm_macro_clock_buffers $key]
  }
  set leaf_buffer [$driver getInst]
  set inputs {}
  foreach other [$leaf_buffer getITerms] {
    if { [$other isInputSignal] && [$other getNet] != "NULL" } {
      lappend inputs $other
    }
  }
  if { [llength $inputs] != 1 } {
    dict set ::cdm_macro_clock_buffers $key $leaf
    return $leaf
  }
  set input [lindex $inputs 0]
  set index [dict size $::cdm_macro_clock_buffers]
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  set advance [expr { [info exists ::env(MACRO_CLOCK_ADVANCE)] ? $::env(MACRO_CLOCK_ADVANCE) : 0 }]
  [$buffer findITerm [[$input getMTerm] getName]] connect [cdm_clock_source [$input getNet] $advance]
  [$buffer findITerm [[$driver getMTerm] getName]] connect $net
  lassign [$leaf_buffer getLocation] x y
  $buffer setOrient [$leaf_buffer getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::cdm_macro_clock_buffers $key $net
  return $net
}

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
  set best_driver "NULL"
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
        set best_driver $driver
      }
    }
  }
  if { $net == "NULL" } {
    set net [$block findNet $net_name]
  }
  if { $net == "NULL" } {
    utl::error FLW 961 "No clock net for $inst_name/$pin."
  }
  if { [info exists ::env(MACRO_CLOCK_BUFFERS)] && $::env(MACRO_CLOCK_BUFFERS) && $best_driver != "NULL" } {
    set net [cdm_macro_clock_net $block $net $best_driver $inst]
  }
  $iterm connect $net
}
utl::info FLW 962 "[llength $::cdm_macro_clock_pins] macro clock pins joined the register tree."

# 2. The tree builder now and then hangs a register on a leaf whose buffer
#    stands far off: in top-09, u_registers.cancel_rdata_q[13] lay 144 um
#    from its leaf's buffer (147 ps of clock slew at TT), and in lane-13
#    u_spectrum/data_item[1] 111 um (81 ps). A register farther than
#    FAR_SINK_DISTANCE from its leaf's buffer moves to the nearest buffer of
#    a leaf of the same tree.
proc cdm_far_sinks { block limit } {
  set leaves {}
  foreach net [$block getNets] {
    if { ![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $net $tree $x $y]
      }
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net tree x y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] || [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set best [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $best <= $limit } {
        continue
      }
      set target $net
      foreach other $leaves {
        lassign $other other_net other_tree other_x other_y
        set distance [expr { abs($sink_x - $other_x) + abs($sink_y - $other_y) }]
        if { $other_tree == $tree && $distance < $best } {
          set best $distance
          set target $other_net
        }
      }
      if { $target != $net } {
        $iterm connect $target
        incr moved
      }
    }
  }
  return $moved
}
if { [info exists ::env(FAR_SINK_DISTANCE)] && $::env(FAR_SINK_DISTANCE) != "" } {
  set moved [cdm_far_sinks $block [expr { $::env(FAR_SINK_DISTANCE) * [$block getDbUnitsPerMicron] }]]
  utl::info FLW 972 "$moved registers moved to a nearer leaf."
}

# A level with a second clock balances it to clk here, before timing repair.
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}

# 3. Scan chains are ordered again by clock leaf (scan_chain.tcl). In
#    release 1.1 chains ordered by location alone joined registers on
#    different leaves, and most hold buffers served those links.
source $::env(SCAN_CHAIN_TCL)
set scan_chains [expr { [info exists ::env(SCAN_ORDER_CHAINS)] ? $::env(SCAN_ORDER_CHAINS) : {} }]
if { $scan_chains == {} } {
  for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
    lappend scan_chains $chain
  }
}
foreach chain $scan_chains {
  cdm_order_chain_by_leaf $chain 20.0
}

# 4. Port budgets count from the tree's mean arrival, which exists only now,
#    so the constraints are read again before timing repair. The loads that
#    they set are timed only after a new estimate.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# 5. An LVT register whose paths in and out keep REGISTER_SWAP_SLACK ps of
#    setup slack becomes RVT, which costs them about 11 ps at SS. Its QN then
#    comes about 11 ps later at FF, so that its scan link and its other short
#    paths need fewer hold buffers, and it draws less power.
if { [info exists ::env(REGISTER_SWAP_SLACK)] && $::env(REGISTER_SWAP_SLACK) != "" } {
  set swapped 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDFHx\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] } {
      continue
    }
    set name [$inst getName]
    set slack [expr { min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/QN] slack_max]) }]
    if { $slack > $::env(REGISTER_SWAP_SLACK) } {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
      incr swapped
    }
  }
  estimate_parasitics -placement
  utl::info FLW 979 "$swapped registers became RVT."
  report_worst_slack -max
}

repair_timing_helper
detailed_placement
check_placement -verbose

# Buffers that repair added join the grid.
global_connect
report_worst_slack -max
report_worst_slack -min
