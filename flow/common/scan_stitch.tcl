# SCAN STITCH
# Chains are cut by location once global placement has spread the registers.
# Chain k takes the k-th slab of registers from the west, and
# cdm_stitch_chain orders each slab in columns of 5 um.
source $::env(SCAN_CHAIN_TCL)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set registers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend registers [list $inst $x $y]
  }
}
set registers [lsort -integer -index 1 $registers]
set count [llength $registers]
if { $count < $chains } {
  utl::error FLW 911 "$count scan registers for $chains chains."
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  cdm_stitch_chain $chain [lrange $registers $first $last] 5.0
}
