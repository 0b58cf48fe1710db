# LANE ECO SETUP ON THE ROUTED WIRES
# Repair times the change on placement parasitics, which read the gain
# scaling's paths better than sign-off does (lane-eco-09: +31.6 ps after
# repair, -5.0 ps at sign-off, from a gain table register behind its clock
# gate). Every new cell on the worst path to an endpoint below 10 ps, clock
# cells aside, takes the SLVT flavour of its own footprint, which keeps every
# wire as routed. With ECO_SETUP_MODE = choose, a session times the routed
# lane and writes the list; with apply, another one makes the swaps. The
# extraction rewrites the routes in the database (it dropped three M2 patches
# that sign-off's layout check then missed in the GDS), and the timer can
# keep stale slacks after a swap, so no session does both.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set list $::env(RESULTS_DIR)/eco_setup_swaps.txt

if { $::env(ECO_SETUP_MODE) == "choose" } {
  source $::env(RESULTS_DIR)/eco_frozen_status.tcl

  # The level is timed as the power recovery times it, in sign-off's
  # functional mode on a SPEF of the routed wires.
  set ::clock_tree_built 1
  set ::sdc_mode func
  read_sdc $::env(LEVEL_SDC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_3_fill.spef
  write_spef $spef
  read_spef $spef
  read_sdc $::env(LEVEL_SDC)
  set floor 10
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

  set swaps {}
  foreach end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if { [sta::is_clock $pin] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst == "NULL" || [dict exists $frozen_status [$inst getName]] } {
        continue
      }
      if { ![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base] } {
        continue
      }
      if { [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] != "NULL" } {
        dict set swaps [$inst getName] ${base}_ASAP7_75t_SL
      }
    }
  }
  set file [open $list w]
  dict for {name master} $swaps {
    puts $file [list $name $master]
  }
  close $file
  utl::info FLW 853 [format "Worst setup slack %.1f ps on the routed wires: %d new cells on paths below %d ps take SLVT." \
    $worst [dict size $swaps] $floor]
} else {
  set file [open $list]
  set count 0
  foreach line [split [string trim [read $file]] "\n"] {
    if { $line == "" } {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      utl::error FLW 854 "The setup list names $name $master_name, which this database lacks."
    }
    $inst swapMaster $master
    incr count
  }
  close $file
  utl::info FLW 855 "$count new cells took SLVT."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
