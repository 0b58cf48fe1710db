source $::env(TOP_PLAN_TCL)

# PIN ORDER
# The order file lists every port bit from west to east, with its group.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set order_file [open $::env(PIN_ORDER)]
set cube_pins {}
set east_pins {}
foreach line [split [read $order_file] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line group name
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 961 "The pin order names $name, which $::env(DESIGN_NAME) does not have."
  }
  if { $group <= 1 } {
    lappend cube_pins $name
  } else {
    lappend east_pins $name
  }
}
close $order_file

set listed [expr { [llength $cube_pins] + [llength $east_pins] }]
if { $listed != [llength [$block getBTerms]] } {
  utl::error FLW 962 "The pin order lists $listed ports, $::env(DESIGN_NAME) has [llength [$block getBTerms]]."
}

# SOUTH EDGE
# Each run is spread evenly over its span on the M5 tracks.
set plan [top_plan]
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.192
set die_south [expr { [[$block getDieArea] yMin] / double($units) }]

foreach {pins span} [list $cube_pins [dict get $plan cube_span] $east_pins [dict get $plan east_span]] {
  lassign $span low high
  set first [expr { int(ceil(($low - $track_offset) / $track_pitch)) }]
  set last [expr { int(floor(($high - $track_offset) / $track_pitch)) }]
  set step [expr { ($last - $first) / [llength $pins] }]
  if { $step < 4 } {
    utl::error FLW 963 "[llength $pins] pins do not fit between $low and $high um."
  }
  set track [expr { $first + ($last - $first - $step * ([llength $pins] - 1)) / 2 }]
  foreach name $pins {
    set x [expr { $track_offset + $track * $track_pitch }]
    place_pin -pin_name $name -layer M5 -location [list $x [expr { $die_south + $pin_length / 2 }]] \
      -pin_size [list 0.024 $pin_length]
    incr track $step
  }
}
