source $::env(FLOORPLAN_PROCS_TCL)
source $::env(TOP_PLAN_TCL)

set plan [top_plan]

# LANES
# u_lane0 to u_lane3 from west to east
set lanes [macros_of cdm_lane]
if { [llength $lanes] != 4 } {
  utl::error FLW 971 "Expected four cdm_lane, found [llength $lanes]."
}
foreach inst $lanes {
  if { ![regexp {u_lane([0-3])$} [$inst getName] -> lane] } {
    utl::error FLW 972 "Cannot tell the lane of [$inst getName]."
  }
  place_macro_at $inst {*}[dict get $plan lane$lane]
}

# CANCELLATION
set cancel [macros_of cdm_cancel]
if { [llength $cancel] != 1 } {
  utl::error FLW 973 "Expected one cdm_cancel, found [llength $cancel]."
}
place_macro_at [lindex $cancel 0] {*}[dict get $plan cancel]

# RESIDUAL SRAMS
# The wrapper of slot s, half h becomes macro 2s+h.
set srams [macros_of fakeram_256x128]
if { [llength $srams] != 4 } {
  utl::error FLW 974 "Expected four fakeram_256x128, found [llength $srams]."
}
foreach inst $srams {
  if { ![regexp {g_slot\D*([01])\D*g_half\D*([01])} [$inst getName] -> slot half] } {
    utl::error FLW 975 "Cannot tell the slot and half of [$inst getName]."
  }
  place_macro_at $inst {*}[dict get $plan sram[expr { 2 * $slot + $half }]]
}
