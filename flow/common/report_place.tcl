# Timing, flavour share, congestion and a picture of a placed level. Runs from
# the ORFS "run" target, which sets the flow's variables.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set directory $::env(REPORT_DIR)
file mkdir $directory

# TIMING
# The slow corner decides setup, the fast one hold. Slacks come in seconds.
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $directory/setup_slow.txt
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format summary > $directory/setup_slow_summary.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
  -fields {fanout capacitance slew} -digits 1 > $directory/hold_fast.txt

set summary [open $directory/summary.txt w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "setup_wns_slow_ps %.1f" [expr { 1e12 * [sta::worst_slack_scene $slow max] }]]
puts $summary [format "setup_tns_slow_ps %.1f" [expr { 1e12 * [sta::total_negative_slack_scene_cmd $slow max] }]]
puts $summary [format "hold_wns_fast_ps %.1f" [expr { 1e12 * [sta::worst_slack_scene $fast min] }]]
puts $summary [format "hold_tns_fast_ps %.1f" [expr { 1e12 * [sta::total_negative_slack_scene_cmd $fast min] }]]

# FLAVOUR SHARE
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
    incr cells
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $units / $units }]
  }
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
dict for { flavour count } $counts {
  puts $summary "share_${flavour}VT_pct [format %.1f [expr { 100.0 * $count / max($cells, 1) }]]"
}

# CONGESTION
# A global route on the placed cells, not kept, gives the overflow.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $directory/congestion.rpt -verbose
close $summary

# PICTURES
# Cells and macros without the supply grid, blockages hatched. A large one
# stays in the build folder, a small one goes to the run records.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Misc/Instances/Blockages true} -display_option {{Misc/Detailed view} true}}
save_image -width 1200 {*}$options $directory/place.png
if { [env_var_exists_and_non_empty REPORT_PNG] } {
  save_image -width 360 {*}$options $::env(REPORT_PNG)
}
