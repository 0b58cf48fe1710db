source $::env(FLOORPLAN_PROCS_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr { [$core xMax] / double($units) }]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2.0 / $units }]

# AMPLITUDE STORE
# Amplitudes flow from the east pins through the store and the generators to
# the residual at the west. Both halves of the store stand one above the other,
# pins facing west to the generators, with a channel to the east edge for the
# amp_ and tgt_ registers. Signals from the east pins cross over them on M5
# and M6.
set store [macros_of fakeregfile_128x64]
if { [llength $store] != 2 } {
  utl::error FLW 941 "Expected two fakeregfile_128x64, found [llength $store]."
}
lassign [macro_size [lindex $store 0]] store_width store_height
set store_west [expr { $core_east - 12.096 - $store_width }]
place_macro_at [lindex $store 1] $store_west [expr { $core_middle + 1.08 }] R0
place_macro_at [lindex $store 0] $store_west [expr { $core_middle - 1.08 - $store_height }] R0

# PIN FACES
foreach inst $store {
  thin_pin_face $inst 4.0
}
