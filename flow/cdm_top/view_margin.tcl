# VIEW MARGIN
# The lanes' timing views carry no derate on their own arcs, and a lane's
# inputs pass up to eight hold buffers inside it, so the flow reads a path
# into a lane better than flat timing does: in top-29 by 52 ps (+20.7 ps in
# the flow, -31.8 ps flat), and in top-32 by 58.7 ps from the cancellation
# into lane 3. Every read of the
# SDC in a session that sources this file is followed by VIEW_SETUP_MARGIN ps
# more setup uncertainty at the lanes' clock pins, so that repair and power
# recovery see those paths as flat timing does. A pin's uncertainty replaces
# its clock's, so the SDC's own values (28 ps setup, 8 ps hold) are given
# again. Sign-off reads the SDC alone.
proc cdm_view_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "cdm_lane" } {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  if { [llength $pins] != 4 } {
    utl::error FLW 983 "Expected four lanes for the view margin, found [llength $pins]."
  }
  set_clock_uncertainty -setup [expr { 28 + $::env(VIEW_SETUP_MARGIN) }] $pins
  set_clock_uncertainty -hold 8 $pins
}
if { [info commands ::cdm_read_sdc_plain] == "" } {
  rename ::read_sdc ::cdm_read_sdc_plain
  proc ::read_sdc { args } {
    ::cdm_read_sdc_plain {*}$args
    cdm_view_margin
  }
}
