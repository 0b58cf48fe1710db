# LANE ECO ROUTING
# Detailed routing of the new nets and of the frozen nets that lost their
# wires, then fill and the frozen cells' own placement status back. Every
# other frozen net keeps its wires, which the router's first passes leave
# alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_repair.odb eco_0_frozen.sdc
source $::env(RESULTS_DIR)/eco_frozen_status.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set restart_file $::env(RESULTS_DIR)/eco_route_restart

# DETAILED ROUTING
# The router can stop on a frozen pin that finds no access point (DRT-1231,
# lane-15: the SE pin of u_despread/out_sample[22], 40 um from the strip, on
# a net that the ECO left alone). The nets of that pin's cell then lose their
# wires too, and routing starts again in a new session, because a second
# detailed_route in the same session kept the first one's partial routes and
# ended with 960 markers that it could not clear. The pin is read from the
# session's log, since the error carries only its code.
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
if { ![file readable $route_log] } {
  utl::error FLW 843 "No session log at $route_log."
}
file delete $restart_file
set_thread_count $::env(NUM_CORES)
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } error] } {
  after 1000
  set file [open $route_log]
  set text [read $file]
  close $file
  set pin [lindex [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] end]
  if { $error != "DRT-1231" || $pin == "" } {
    error $error
  }
  set iterm [$block findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 844 "DRT-1231 names $pin, which is not in the database."
  }
  set inst [$iterm getInst]
  set file [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt a]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file [$net getName]
  }
  close $file
  write_db $::env(RESULTS_DIR)/eco_1_repair.odb
  set file [open $restart_file w]
  puts $file $pin
  close $file
  utl::error FLW 845 "DRT-1231 on $pin: the nets of [$inst getName] lose their wires, and routing starts again."
}
set markers [detailed_route_num_drvs]
utl::info FLW 842 "Detailed routing left $markers markers."
write_db $::env(RESULTS_DIR)/eco_2_route.odb

# FILL
# Only the strip has free sites, so only the strip is filled.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# FROZEN CELLS BACK
dict for {name status} $frozen_status {
  [$block findInst $name] setPlacementStatus $status
}
set new_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $frozen_status [$inst getName]] && ![string match FILLER* [$inst getName]] } {
    lappend new_insts $inst
  }
}
set fence [$block findRegion eco_strip]
set strip [lindex [$fence getBoundaries] 0]
set strip_area [expr { double([$strip getDX]) * [$strip getDY] / ($units * $units) }]
odb::dbGroup_destroy [$block findGroup eco_strip]
odb::dbRegion_destroy $fence
global_connect

# HIERARCHY
# The frozen database keeps the RTL's module instances, and a reader of the
# lane's SPEF finds u_power/u_gain_scale/x through them. The new cells of the
# two new modules join module instances of the names that they carry, as
# their frozen neighbours do.
set new_modules 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(u_config/u_gain_table|u_power/u_gain_scale)/} $name] } {
    continue
  }
  set parts [regexp -all -inline {(?:[^/\\]|\\.)+} $name]
  set module [$block getTopModule]
  set path [$block getName]
  foreach part [lrange $parts 0 end-1] {
    set path $path.$part
    set child [$module findModInst $part]
    if { $child == "NULL" } {
      set master [odb::dbModule_create $block "eco_module\$$path"]
      set child [odb::dbModInst_create $module $master $part]
      incr new_modules
    }
    set module [$child getMaster]
  }
  $module addInst $inst
}
utl::info FLW 852 "$new_modules module instances for the new logic."

# RESULTS
# Verilog keeps cells and nets in one name space.
foreach inst $new_insts {
  if { [$block findNet [$inst getName]] != "NULL" } {
    utl::error FLW 851 "New cell [$inst getName] has the name of a net."
  }
}
set area 0.0
foreach inst $new_insts {
  set box [$inst getBBox]
  set area [expr { $area + double([$box getDX]) * [$box getDY] / ($units * $units) }]
}
utl::info FLW 850 [format "%d new cells, %.1f of %.1f um2 of the strip (%.0f%%)." \
  [llength $new_insts] $area $strip_area [expr { 100 * $area / $strip_area }]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_0_frozen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
