# CLOCK TRUNKS
# clk reaches the partitions' clock pins over a trunk of its own, built here
# from the floorplan before the tree builder runs. The partitions' pins sit
# on both sides of the channel below the lanes, so the trunk rises from the
# port to that channel and splits there into a balanced tree: a centre node
# between the outer lanes, a west and an east node between each pair of
# lanes, and a leg to every pin. The top's registers hang on a root buffer at
# the end of one more leg from the west node, and the tree builder builds
# only below it. axi_clk runs beside clk's trunk to the west node and then
# to its own registers, so that both clocks see the same cells and wire at
# every corner. See the top floorplan document, section Clock tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::cdm_trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::cdm_trunk_step [expr { $::env(CLOCK_TRUNK_STEP) * $units }]
set ::cdm_trunk_buffers 0

proc cdm_port_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A leg of stages buffers, spread evenly along the path through the given
# points, from the net input. Returns the last buffer's output net.
proc cdm_trunk_leg { input name points stages } {
  set block [ord::get_db_block]
  set master $::cdm_trunk_master
  set length 0.0
  set segments {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set span [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    lappend segments [list $from $to $span]
    set length [expr { $length + $span }]
  }
  set net $input
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set distance [expr { $length * $stage / $stages }]
    foreach segment $segments {
      lassign $segment from to span
      if { $distance <= $span || $segment == [lindex $segments end] } {
        set fraction [expr { $span > 0 ? min(1.0, $distance / $span) : 0.0 }]
        set x [expr { round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])) }]
        set y [expr { round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])) }]
        break
      }
      set distance [expr { $distance - $span }]
    }
    set core [$block getCoreArea]
    set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_trunk_${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr ::cdm_trunk_buffers
  }
  return $net
}

proc cdm_stages { points } {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  }
  return [expr { max(1, int(ceil($length / double($::cdm_trunk_step)))) }]
}

# SINKS
# The partitions' clock pins and every other sink of each clock net
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match fake* [$master getName]] } {
    lappend partitions $inst
    if { [$master getName] == "cdm_cancel" } {
      set cancel_inst $inst
    }
  }
}
if { [llength $partitions] != 5 } {
  utl::error FLW 990 "Expected five partitions, found [llength $partitions]."
}
foreach clock {clk axi_clk} {
  set net [[$block findBTerm $clock] getNet]
  dict set port_net $clock $net
  dict set sinks $clock {}
  foreach iterm [$net getITerms] {
    if { [lsearch $partitions [$iterm getInst]] < 0 } {
      dict lappend sinks $clock $iterm
    }
  }
}

# FLOORPLAN POINTS
set lane_pins {}
foreach inst $partitions {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if { [[$inst getMaster] getName] == "cdm_cancel" } {
    set cancel_pin [list $x $y]
  } else {
    lappend lane_pins [list $x $y [$inst getName]]
  }
}
set lane_pins [lsort -integer -index 0 $lane_pins]
set channel_y [expr { round(([lindex $lane_pins 0 1] + [lindex $cancel_pin 1]) / 2.0) }]
set centre [list [expr { ([lindex $lane_pins 0 0] + [lindex $lane_pins 3 0]) / 2 }] $channel_y]
set west [list [expr { ([lindex $lane_pins 0 0] + [lindex $lane_pins 1 0]) / 2 }] $channel_y]
set east [list [expr { ([lindex $lane_pins 2 0] + [lindex $lane_pins 3 0]) / 2 }] $channel_y]

proc cdm_centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { round($sum_x / [llength $iterms]) }] [expr { round($sum_y / [llength $iterms]) }]]
}

# CLK TRUNK
foreach iterm [concat [dict get $sinks clk] [lmap inst $partitions { $inst findITerm clk }]] {
  $iterm disconnect
}
# The port's own driver would otherwise drive the first leg's wire, so the
# first buffer stands at the port.
set port [cdm_port_location clk]
set rise [list $port [list [lindex $port 0] $channel_y] $centre]
set port_stage [cdm_trunk_leg [dict get $port_net clk] clk_port [list $port $port] 1]
set spine [cdm_trunk_leg $port_stage clk_spine $rise [cdm_stages $rise]]

# Both halves take the same number of stages to their node and to each pin.
set half_stages [cdm_stages [list $centre $west]]
set pin_stages [cdm_stages [list $west [lrange [lindex $lane_pins 0] 0 1]]]
set west_net [cdm_trunk_leg $spine clk_west [list $centre $west] $half_stages]
set east_net [cdm_trunk_leg $spine clk_east [list $centre $east] $half_stages]
foreach pin $lane_pins {
  lassign $pin x y name
  set node [expr { $x < [lindex $centre 0] ? $west : $east }]
  set node_net [expr { $x < [lindex $centre 0] ? $west_net : $east_net }]
  set leg [cdm_trunk_leg $node_net [string map {u_ {}} $name] [list $node [list $x $channel_y] [list $x $y]] \
    [expr { $pin_stages + $::env(CLOCK_TRUNK_LANE_STAGES) }]]
  [[$block findInst $name] findITerm clk] connect $leg
}

# The cancellation's leg is as deep as a lane's was before its added
# stages, and shorter in wire.
set lane_depth [expr { $half_stages + $pin_stages }]
set leg [cdm_trunk_leg $spine cancel [list $centre [list [lindex $cancel_pin 0] $channel_y] $cancel_pin] $lane_depth]
[$cancel_inst findITerm clk] connect $leg

# Register roots. Each leg leaves the west node beside lanes 0 and 1 and runs
# to its registers' centroid, so that each root sees the lanes' trunk and a
# leg of its own. The registers west of CLOCK_TRUNK_WEST_X um (the cube
# input and the residual SRAMs' logic) have a root of their own: on one tree
# with the rest, whose centroid lies 180 um east of them, they came 55 ps
# after its mean in top-25, and 91 of the top's 317 registers at its ports
# missed sign-off's port skew. CLOCK_TRUNK_REGISTER_STAGES and
# CLOCK_TRUNK_WEST_STAGES add stages to the two legs.
set west_limit [expr { $::env(CLOCK_TRUNK_WEST_X) * $units }]
set west_sinks {}
set main_sinks {}
foreach iterm [dict get $sinks clk] {
  lassign [$iterm getAvgXY] found x y
  if { $x < $west_limit } {
    lappend west_sinks $iterm
  } else {
    lappend main_sinks $iterm
  }
}
set ::cdm_register_roots {}
set register_nets {}
foreach {name group extra} [list clk_registers $main_sinks $::env(CLOCK_TRUNK_REGISTER_STAGES) \
                                 clk_registers_west $west_sinks $::env(CLOCK_TRUNK_WEST_STAGES)] {
  set root [cdm_centroid $group]
  set points [list $west [list [lindex $root 0] $channel_y] $root]
  set net [cdm_trunk_leg $west_net $name $points [expr { [cdm_stages $points] + $extra }]]
  foreach iterm $group {
    $iterm connect $net
  }
  lappend register_nets $net
  lappend ::cdm_register_roots [$net getName]
}
utl::info FLW 993 "[llength $main_sinks] clk sinks on the main register root, [llength $west_sinks] on the west one."

# AXI_CLK TRUNK
# Beside clk's trunk, two rows north, to the centre and the west node, then
# out to the axi_clk registers. Its registers' tree is far smaller than clk's,
# so CLOCK_TRUNK_AXI_STAGES adds stages to its last leg.
foreach iterm [dict get $sinks axi_clk] {
  $iterm disconnect
}
set offset [expr { round(2.16 * $units) }]
set port [cdm_port_location axi_clk]
set axi_centre [list [lindex $centre 0] [expr { $channel_y + $offset }]]
set axi_west [list [lindex $west 0] [expr { $channel_y + $offset }]]
set axi_rise [list $port [list [expr { [lindex $port 0] - $offset }] [expr { $channel_y + $offset }]] $axi_centre]
set axi_port_stage [cdm_trunk_leg [dict get $port_net axi_clk] axi_port [list $port $port] 1]
set axi_spine [cdm_trunk_leg $axi_port_stage axi_spine $axi_rise [cdm_stages $rise]]
set axi_west_net [cdm_trunk_leg $axi_spine axi_west [list $axi_centre $axi_west] $half_stages]
set axi_root [cdm_centroid [dict get $sinks axi_clk]]
set axi_points [list $axi_west [list [lindex $axi_root 0] [lindex $axi_west 1]] $axi_root]
set axi_net [cdm_trunk_leg $axi_west_net axi_registers $axi_points \
  [expr { [cdm_stages $axi_points] + $::env(CLOCK_TRUNK_AXI_STAGES) }]]
foreach iterm [dict get $sinks axi_clk] {
  $iterm connect $axi_net
}
utl::info FLW 991 "$::cdm_trunk_buffers clock trunk buffers placed, lane legs $lane_depth stages deep from the centre node."

# TREE BUILDER
# It builds below the two root nets and below every clock gate on them, and
# leaves the trunks alone.
set roots {}
foreach net [concat $register_nets [list $axi_net]] {
  lappend roots [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $roots " "]]
utl::info FLW 992 "Tree roots: [join $roots {, }]."
