set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# REPAIR BUFFERS IN THE REGISTER TREE
# The tree builder's wire repair put two buffers between one region's H-tree
# buffer and its leaves in top-11. They gave those leaves 56 ps that the
# others do not see, and the cube input registers there came 63 ps after the
# mean. Below the register tree's root such buffers come out again, and the
# leaf groups below take their place.
set root [$block findNet $::cdm_register_root]
if { $root == "NULL" } {
  utl::error FLW 976 "No register tree root net $::cdm_register_root."
}
set repair_buffers {}
set nets [list $root]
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
      if { ![regexp {^clkbuf_(leaf_\d+_clknet_trunk_clk_registers_\d+(_regs)?|macro_\d+)$} $name] } {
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
      insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins $pins] \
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

# ARRIVALS
# Mean arrival at the slow corner of each clock's registers, and of the
# partitions' clock pins, for the run's log.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
utl::info FLW 970 [format "Mean arrival at the slow corner: clk %.1f ps, axi_clk %.1f ps." \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]] } {
    set pin [get_pins [$inst getName]/clk]
    utl::info FLW 978 [format "Clock arrival at %s/clk: %.1f ps." [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
