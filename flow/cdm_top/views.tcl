# One session writes one corner's view: with several corners loaded,
# write_timing_model gives the fast view the slow clock-to-output.
set corner $::env(VIEW_CORNER) ;# slow, typical or fast
set tag [dict get {slow SS typical TT fast FF} $corner]
set libs $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
foreach flavour {L R SL} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $libs/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_${date}.lib*]
  }
}
foreach file [glob $libs/fakeram_256x128.lib $libs/fakeregfile_*.lib] {
  read_liberty $file
}

# DESIGN
read_db $::env(VIEW_ODB) ;# the partition's database
set block [ord::get_db_block]
set design [$block getName]

# The views carry no port drivers, because write_timing_model would fold them
# into every arc.
set ::sdc_views 1
set ::clock_tree_built [expr { [info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE) }]
read_sdc $::env(VIEW_SDC) ;# the flow's constraints, scan enable free
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# A database before placement is timed without wires.
set placed 1
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    set placed 0
    break
  }
}
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != "" } { ;# a routed partition
  read_spef $::env(VIEW_SPEF)
} elseif { $placed } {
  estimate_parasitics -placement
}

# VIEWS
# The source latency stays out, since the top's tree drives the clock pin.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)

# Each corner's library has a name of its own, so that a session with several
# corners keeps them apart.
set view $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Without a tree, the clock latency that write_timing_model finds is that of
# an unbuffered clock net (over a nanosecond), which the partition's own tree
# will replace. Such a view gets no clock latency at all.
if { !$::clock_tree_built } {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  if { [regsub $pattern $text {\10.0\20.0\3} text] != 1 } {
    utl::error FLW 991 "No clock latency found in $view."
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
