set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# REPAIR BUFFERS IN THE REGISTER TREE
# The tree builder's wire repair put two buffers between one region's H-tree
# buffer and its leaves in top-11. They gave those leaves 56 ps that the
# others do not see, and the cube input registers there came 63 ps after the
# mean. Below the register tree's root such buffers come out again, and the
# leaf groups below take their place.
set root [$block findInst clkbuf_regs_0_clk]
if { $root == "NULL" } {
  utl::error FLW 976 "No root buffer clkbuf_regs_0_clk for the register tree."
}
set repair_buffers {}
set nets [list [[$root findITerm Y] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [regexp {^clkbuf_leaf_} [$inst getName]] } {
      continue
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    if { [regexp {^(wire|load_slew)\d+$} [$inst getName]] } {
      lappend repair_buffers $inst
    }
    lappend nets $output
  }
}
foreach inst $repair_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 977 "[llength $repair_buffers] repair buffers taken out of the register tree."

# LEAF GROUPS
# The tree builder drives the leaf buffers of each register region straight
# from the region's last H-tree buffer. In top-10 one such net reached 12
# leaf buffers over 147 um, and the farthest read 222 ps of slew at SS. Every
# net of the register tree that drives only leaf buffers now drives one
# buffer for each group of nearby leaf buffers instead, so that every leaf
# keeps the same depth. The tree builder's dummy loads stay where they are.
proc cdm_leaf_groups { block radius size } {
  set units [$block getDbUnitsPerMicron]
  set groups 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads {}
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      set name [[$iterm getInst] getName]
      if { [string match clkload* $name] } {
        continue
      }
      if { ![regexp {^clkbuf_(leaf_\d+_clk_regs|macro_\d+)$} $name] } {
        set loads {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if { $driver == "NULL" || [llength $loads] == 0 } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # Farthest leaf first, with its nearest neighbours
    while { [llength $loads] > 0 } {
      set far [lindex [lsort -real -decreasing -index 3 [lmap load $loads {
        lassign $load pin x y
        list $pin $x $y [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
      }]] 0]
      lassign $far seed seed_x seed_y
      set near [lsort -real -index 3 [lmap load $loads {
        lassign $load pin x y
        list $pin $x $y [expr { abs($x - $seed_x) + abs($y - $seed_y) }]
      }]]
      set group {}
      set rest {}
      foreach load $near {
        if { [llength $group] < $size && [lindex $load 3] <= $radius } {
          lappend group $load
        } else {
          lappend rest [lrange $load 0 2]
        }
      }
      set loads $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr { $sum_x + [lindex $load 1] }]
        set sum_y [expr { $sum_y + [lindex $load 2] }]
      }
      set location [list [expr { $sum_x / [llength $group] / $units }] [expr { $sum_y / [llength $group] / $units }]]
      set pins [lmap load $group { set iterm [lindex $load 0]; string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pins] \
        -location $location -buffer_name clkbuf_group -net_name clknet_group
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr groups
    }
  }
  return $groups
}
# The pins moved above by odb leave the timer's parasitics stale, and
# insert_buffer then stops with EST-0104.
estimate_parasitics -placement
utl::info FLW 973 "[cdm_leaf_groups $block [expr { 30.0 * $units }] 4] leaf group buffers inserted."

# PARTITION CLOCK PINS
# The macro tree reaches some partitions' clock pins over long single wires:
# 136 um of M4 to u_lane0/clk gave it 173 ps of slew at SS in top-10. Such a
# wire gets a repeater every 60 um, counted back from the pin.
set repeaters 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set step [expr { 60.0 * $units }]
  while { 1 } {
    set driver [[$pin getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) }]
    if { $distance <= $step } {
      break
    }
    # The repeater goes 60 um along the wire's L, vertical leg next to the pin.
    set rise [expr { abs($driver_y - $pin_y) }]
    if { $rise >= $step } {
      set x $pin_x
      set y [expr { $pin_y + ($driver_y > $pin_y ? $step : -$step) }]
    } else {
      set x [expr { $pin_x + ($driver_x > $pin_x ? 1 : -1) * ($step - $rise) }]
      set y $driver_y
    }
    set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -location [list [expr { $x / $units }] [expr { $y / $units }]] \
      -buffer_name clkbuf_repeat -net_name clknet_repeat
    [$pin getNet] setSigType CLOCK
    set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    set pin_x $x
    set pin_y $y
    incr repeaters
  }
}
utl::info FLW 974 "$repeaters repeaters inserted on partition clock wires."

# AXI_CLK BALANCE
# axi_clk reaches only the AXI4-Lite front end, so its tree comes out far
# shorter than clk's, while the two clocks exchange data every axi_clk cycle.
# Buffers at the root of axi_clk bring its mean arrival at the slow corner to
# within 25 ps of clk's. A buffer at the root adds 30 to 50 ps, so a tighter
# bound would overshoot.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set root [[$block findBTerm axi_clk] getNet]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set location [list [expr { [$port_box xMin] / double($units) }] [expr { [$port_box yMax] / double($units) + 2.0 }]]

for { set step 0 } { $step < 24 } { incr step } {
  estimate_parasitics -placement
  set core [mean_clock_arrival clk slow]
  set axi [mean_clock_arrival axi_clk slow]
  utl::info FLW 970 [format "Mean arrival at the slow corner: clk %.1f ps, axi_clk %.1f ps." $core $axi]
  if { $core - $axi <= 25.0 } {
    break
  }
  set cell [expr { $core - $axi > 40.0 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R" }]
  insert_buffer -buffer_cell $cell -net [$root getName] -location $location \
    -buffer_name axi_clk_balance_$step -net_name axi_clk_balance_$step
}
if { abs($core - $axi) > 25.0 } {
  utl::error FLW 971 [format "axi_clk is %.1f ps from clk after %d buffers." [expr { $axi - $core }] $step]
}
