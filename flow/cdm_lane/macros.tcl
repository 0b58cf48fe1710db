source $::env(FLOORPLAN_PROCS_TCL)

# Every macro has its pins on one long side, on M4. R0 faces them west and MY
# faces them east, so each macro stands against a core edge facing inwards.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($units) }]
set core_east [expr { [$core xMax] / double($units) }]
set core_south [expr { [$core yMin] / double($units) }]
set core_north [expr { [$core yMax] / double($units) }]

# SPECTRUM SRAMS
# Channels 0 to 7 stand in the north-west corner and 8 to 15 in the north-east,
# away from the pins, with the spectrum logic between them.
set spectrum [macros_of fakeram_256x128]
if { [llength $spectrum] != 2 } {
  utl::error FLW 931 "Expected two fakeram_256x128, found [llength $spectrum]."
}
lassign [macro_size [lindex $spectrum 0]] sram_width sram_height
# One M4 pitch lower, so that snapping the pins to the tracks keeps the
# macros inside the core.
set sram_south [expr { $core_north - $sram_height - 0.048 }]
place_macro_at [lindex $spectrum 0] $core_west $sram_south MY
place_macro_at [lindex $spectrum 1] [expr { $core_east - $sram_width }] $sram_south R0

# FFT DELAY LINES
# Stages 1 and 2 start the FFT at the south-west, next to the sample pins.
set stage1 [macros_of fakeregfile_64x64]
set stage2 [macros_of fakeregfile_32x46]
if { [llength $stage1] != 1 || [llength $stage2] != 1 } {
  utl::error FLW 932 "Expected one fakeregfile_64x64 and one fakeregfile_32x46."
}
lassign [macro_size $stage1] stage1_width stage1_height
place_macro_at $stage1 $core_west $core_south MY
place_macro_at $stage2 $core_west [expr { $core_south + $stage1_height + 3.24 }] MY

# INTEGRATION
# The integration macro stands in the south-east corner, next to the pwr_ pins.
set integration [macros_of fakeregfile_128x64]
if { [llength $integration] != 1 } {
  utl::error FLW 933 "Expected one fakeregfile_128x64."
}
lassign [macro_size $integration] integration_width integration_height
place_macro_at $integration [expr { $core_east - $integration_width }] $core_south R0

# KEEP-OUT STRIP
# About 1,000 um2 above the integration macro is kept free of cells for the
# later per-channel gain scaling, which goes between the power computation and
# the integration. It lies on whole rows and sites and stops four sites short
# of the east core edge, so that the end caps there keep serving its rows.
set row_height 0.27
set site_width 0.054
set strip_width [expr { 612 * $site_width }]
set strip_height [expr { 112 * $row_height }]
set strip_east [expr { $core_east - 4 * $site_width }]
set strip_south [expr { $core_south + ceil(($integration_height + 2.16) / $row_height) * $row_height }]
create_blockage -region [list [expr { $strip_east - $strip_width }] $strip_south \
  $strip_east [expr { $strip_south + $strip_height }]]

# PIN FACES
foreach inst [concat $spectrum $stage1 $stage2 $integration] {
  thin_pin_face $inst 4.0
}
