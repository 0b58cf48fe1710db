# POWER RECOVERY, TIMING
# A session that power_recovery.tcl starts on the routed level
# (POWER_RECOVERY_ODB). Every session reads the database afresh, makes the
# swaps on POWER_RECOVERY_LIST in the database before anything is timed, and
# times the level at SS from a SPEF of its own extraction. The timer never
# sees a swap: after its replace_cell some slacks stayed wrong (cancel-23:
# -12.5 ps with every swap taken back, against +6.7 ps before).
#
# POWER_RECOVERY_MODE = choose: on the unswapped level, writes the list of
# candidates, with a header that gives the floor, the slack allowed and the
# state 'open'.
# POWER_RECOVERY_MODE = check: times the swaps on the list. If the worst setup
# slack is at least the allowed, the state becomes 'pass'. If not, the
# swapped cells on the worst path to each endpoint below the floor leave the
# list, with those that load the path's nets; if none does, the swapped cells
# in those endpoints' fan-in leave it; if none does either, the list is
# emptied and the state becomes 'fail'.

proc cdm_time_level { swaps } {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(POWER_RECOVERY_ODB)
  set block [ord::get_db_block]
  foreach swap $swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      utl::error FLW 952 "Power recovery names $name $master_name, which this database lacks."
    }
    $inst swapMaster $master
  }
  set ::clock_tree_built 1
  # The level is timed in sign-off's functional mode, as its .func.sdc reads
  # the SDC. Read as the flow reads it, the hold uncertainty that the flow
  # alone sets at the memories' clock pins took the clock's setup uncertainty
  # off their paths: the dev15 cancellation then swapped cells on a path to
  # a register file that the flow read at +18.3 ps and sign-off at -9.7 ps.
  # The shift mode's setup has over 5 ns to spare at every level.
  set ::sdc_mode func
  read_sdc $::env(LEVEL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer takes the coupling capacitance only through a SPEF: straight
  # from the extraction, lane-24's worst path read +64.6 ps, and -79.3 ps
  # from the SPEF, as at sign-off.
  set spef $::env(RESULTS_DIR)/5_2_power_recovery.spef
  write_spef $spef
  read_spef $spef
  # The SDC sets the ports' budgets from the clock tree's arrivals, so it is
  # read again once the wires are known: lane-25 read 5.1 ps without that
  # and 8.9 ps with it, as at sign-off.
  read_sdc $::env(LEVEL_SDC)
  report_worst_slack -max
  report_worst_slack -min
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc cdm_write_list { header swaps } {
  set file [open $::env(POWER_RECOVERY_LIST) w]
  puts $file $header
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
}

proc cdm_check {} {
  set file [open $::env(POWER_RECOVERY_LIST)]
  gets $file header
  set swaps {}
  while { [gets $file line] >= 0 } {
    lappend swaps $line
  }
  close $file
  set floor [dict get $header floor]
  set allowed [dict get $header allowed]
  set worst [cdm_time_level $swaps]
  set swapped [dict create]
  foreach swap $swaps {
    dict set swapped [sta::find_instance [lindex $swap 0]] $swap
  }

  # A slower cell drives its wire more slowly: in top-29 two swapped
  # buffers broke the 150 ps slew limit at a partition's pin and at another
  # buffer's input. A swapped cell that drives a pin over its slew limit
  # leaves the list.
  with_output_to_variable text { report_check_types -max_slew -violators }
  set slow_drivers 0
  foreach line [split $text \n] {
    if { ![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      utl::error FLW 954 "The slew report names $name, which the timer does not find."
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    foreach driver [concat [list $pin] $drivers] {
      set cell [$driver instance]
      if { [dict exists $swapped $cell] } {
        dict unset swapped $cell
        incr slow_drivers
      }
    }
  }
  if { $slow_drivers > 0 } {
    utl::info FLW 955 "$slow_drivers swapped cells drive pins over their slew limit and leave the list."
  }
  if { $worst >= $allowed && $slow_drivers == 0 } {
    utl::info FLW 941 "With [llength $swaps] swaps the worst setup slack is $worst ps, at least $allowed ps."
    dict set header state pass
    cdm_write_list $header $swaps
    return
  }
  if { $worst >= $allowed } {
    cdm_write_list $header [dict values $swapped]
    return
  }
  set ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
  set restored 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set cells [list [$pin instance]]
      set net [$pin net]
      if { $net != "NULL" } {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend cells [$load instance]
        }
      }
      foreach cell $cells {
        if { [dict exists $swapped $cell] } {
          dict unset swapped $cell
          incr restored
        }
      }
    }
  }
  set how "on their worst paths"
  # An endpoint can lose slack with no swapped cell on its worst path or its
  # nets, through a side load further back.
  if { $restored == 0 } {
    foreach end $ends {
      foreach cell [get_fanin -to [[$end path] pin] -flat -only_cells] {
        if { [dict exists $swapped $cell] } {
          dict unset swapped $cell
          incr restored
        }
      }
    }
    set how "in their fan-in"
  }
  if { $restored == 0 && $slow_drivers == 0 } {
    utl::warn FLW 942 "[llength $ends] endpoints are below $floor ps, the worst at $worst ps, with no swapped cell in their fan-in."
    dict set header state fail
    cdm_write_list $header {}
    return
  }
  utl::info FLW 943 "With [llength $swaps] swaps the worst setup slack is $worst ps: [llength $ends] endpoints below $floor ps, $restored swaps $how left out."
  cdm_write_list $header [dict values $swapped]
}

if { $::env(POWER_RECOVERY_MODE) == "choose" } {
  set worst [cdm_time_level {}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  # A level that already has less setup slack keeps what it has, and none
  # goes below 5 ps.
  set floor [expr { min($::env(POWER_RECOVERY_SLACK), $worst) }]
  set allowed [expr { min($floor, max($floor - $::env(POWER_RECOVERY_TOLERANCE), 5.0)) }]
  set swaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour] } {
      continue
    }
    if { [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP|DLL)} $base] } {
      continue
    }
    set target [$db findMaster ${base}_ASAP7_75t_[expr { $flavour == "SL" ? "L" : "R" }]]
    if { $target == "NULL" } {
      continue
    }
    set slack 1e9
    set skip 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      # Cells that drive more than eight pins keep their slews as repaired.
      if { [$net getSigType] == "CLOCK" || [llength [$net getITerms]] > 9 } {
        set skip 1
        break
      }
      # Clock nets behind the clock gates are not all marked as such.
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { [sta::is_clock $pin] } {
        set skip 1
        break
      }
      set slack [expr { min($slack, [get_property $pin slack_max]) }]
    }
    if { $skip || $slack < $::env(POWER_RECOVERY_CANDIDATE) } {
      continue
    }
    lappend swaps [list [$inst getName] [$target getName]]
  }
  utl::info FLW 940 "[llength $swaps] cells have $::env(POWER_RECOVERY_CANDIDATE) ps of setup slack; every path keeps $floor ps, and $allowed ps is allowed."
  cdm_write_list [list floor $floor allowed $allowed state open] $swaps
} else {
  cdm_check
}
