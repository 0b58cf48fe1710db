# OUTPUT BUFFERS AT THEIR PINS
# Global placement leaves a port's output buffer beside the logic that feeds
# it, and repair leaves the wire from that buffer to the pin alone: lane-12's
# spec_data pins switched in up to 341 ps at SS through 120 um of wire, where
# the top holds them to 150 ps. A buffer farther than OUTPUT_BUFFER_DISTANCE
# from its pin therefore moves next to it, and repair then takes the wire
# before it.
if { [info exists ::env(OUTPUT_BUFFER_DISTANCE)] && $::env(OUTPUT_BUFFER_DISTANCE) != "" } {
  set block [ord::get_db_block]
  set limit [expr { $::env(OUTPUT_BUFFER_DISTANCE) * [$block getDbUnitsPerMicron] }]
  set core [$block getCoreArea]
  set moved 0
  set upsized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [$inst getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    # A BUFx2 reached 150.07 ps at SS on cfg_rdata[16] in lane-14 with its
    # pin's 20 fF and 13 um of wire, so every port buffer is at least BUFx4.
    if { [regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour] && $drive < 4 } {
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
      $inst swapMaster $master
      incr upsized
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lassign [$inst getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) <= $limit } {
      continue
    }
    set x [expr { min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 975 "$moved output buffers moved next to their pins, $upsized upsized to BUFx4."
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN)
}

# SETUP REPAIR
# Synthesis maps to LVT and RVT only. Setup is repaired once the cells are
# placed, so SLVT comes in only on the paths that need it. The margin covers
# what detailed placement takes back: 7 ps on the cancellation without it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
report_worst_slack -max
report_tns

# SUPPLIES
# Buffers and cells that placement and repair added have no supply pins
# connected until the rules of the grid are applied again.
global_connect
