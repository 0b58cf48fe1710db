set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# REPAIR BUFFERS IN THE REGISTER TREE
# The tree builder's wire repair put two buffers between one region's H-tree
# buffer and its leaves in top-11. They gave those leaves 56 ps that the
# others do not see, and the cube input registers there came 63 ps after the
# mean. Below the register tree's root such buffers come out again, and the
# leaf groups below take their place.
set nets {}
foreach name $::cdm_register_roots {
  set root [$block findNet $name]
  if { $root == "NULL" } {
    utl::error FLW 976 "No register tree root net $name."
  }
  lappend nets $root
}
set repair_buffers {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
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
# Repair buffers below a leaf hid a far register from the far-sink step: in
# top-25 u_gather.pipe_addr[10] hung 200 um from its leaf behind two of
# them, and read 80 ps of clock slew at TT and 660 ps of arrival at SS.
if { [info exists ::env(FAR_SINK_DISTANCE)] && $::env(FAR_SINK_DISTANCE) != "" } {
  set moved [cdm_far_sinks $block [expr { $::env(FAR_SINK_DISTANCE) * $units }]]
  utl::info FLW 972 "$moved registers moved to a nearer leaf."
}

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
      if { ![regexp {^clkbuf_(leaf_\d+_clknet_trunk_clk_registers(_west)?_\d+(_regs)?|macro_\d+)$} $name] } {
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

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# MACRO CLOCK BUFFERS
# A memory's own clock buffer is fed from two levels above its leaf
# (MACRO_CLOCK_ADVANCE), and at the top that net's driver stands far off:
# beside the leaf buffer, top-25's two buffers read 172 ps of slew at their
# inputs, against sign-off's 150 ps. Each moves halfway towards its driver,
# so that the wire is split between its input and its output.
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_macro_\d+$} [$inst getName]] } {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  $inst setLocation [expr { ($x + $driver_x) / 2 }] [expr { ($y + $driver_y) / 2 }]
  incr moved
}
utl::info FLW 982 "$moved macro clock buffers moved halfway towards their drivers."

# ARRIVALS
# Mean arrival at the slow corner of each clock's registers, and of the
# partitions' clock pins, for the run's log.
estimate_parasitics -placement
utl::info FLW 970 [format "Mean arrival at the slow corner: clk %.1f ps, axi_clk %.1f ps." \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]] } {
    set pin [get_pins [$inst getName]/clk]
    utl::info FLW 978 [format "Clock arrival at %s/clk: %.1f ps." [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
