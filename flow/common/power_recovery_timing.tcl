# POWER RECOVERY, TIMING
# The session that power_recovery.tcl starts on the routed level: it times
# the level on its own SS extraction, swaps, swaps back and writes the cells
# that keep their slower flavour to POWER_RECOVERY_LIST.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(POWER_RECOVERY_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The timer takes the coupling capacitance only through a SPEF: straight
# from the extraction, lane-24's worst path read +64.6 ps, and -79.3 ps from
# the SPEF, as at sign-off.
# The SPEF is read again after every batch of swaps. That does not make the
# figures right once replace_cell has run: cancel-23's session still read
# -12.5 ps with every swap taken back, against +6.7 ps before, and
# power_recovery_check.tcl times the choice afresh for that reason.
set spef $::env(RESULTS_DIR)/5_2_power_recovery.spef
write_spef $spef
proc cdm_retime { spef } {
  read_spef $spef
  read_sdc $::env(LEVEL_SDC)
}
cdm_retime $spef
report_worst_slack -max
report_worst_slack -min

# A level that already has less setup slack keeps what it has.
set floor [expr { min($::env(POWER_RECOVERY_SLACK), [sta::time_sta_ui [sta::worst_slack_cmd max]]) }]
utl::info FLW 946 "Every path keeps $floor ps."
set threshold $::env(POWER_RECOVERY_CANDIDATE)
set swapped [dict create]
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
  if { $skip || $slack < $threshold } {
    continue
  }
  dict set swapped [$pin instance] [list [$inst getName] [$master getName]]
  lappend swaps [list [$pin instance] [$target getName]]
}

# The timer's replace_cell, since a swap through the database alone left the
# timer on the old cells: in lane-23 every path kept its slack in this
# session and sign-off read -80 ps.
foreach swap $swaps {
  replace_cell {*}$swap
}
utl::info FLW 940 "[dict size $swapped] cells moved to a slower flavour."
cdm_retime $spef

# Cells on paths below the floor go back, worst paths first
set fan_in_done 0
for { set round 1 } { 1 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  # Path ends die with the next read_sdc, pins do not.
  set end_pins [lmap end $ends { [$end path] pin }]

  # The cells on each worst path, and the swapped cells that load its nets,
  # whose input pins changed with their flavour
  set restored 0
  foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
      lappend cells [$pin instance]
      set net [$pin net]
      if { $net != "NULL" } {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend cells [$load instance]
        }
      }
    }
    foreach cell $cells {
      if { [dict exists $swapped $cell] } {
        replace_cell $cell [lindex [dict get $swapped $cell] 1]
        dict unset swapped $cell
        incr restored
      }
    }
  }
  utl::info FLW 941 "Round $round: [llength $ends] endpoints below $floor ps, $restored cells restored."
  cdm_retime $spef
  # An endpoint can lose slack with no swapped cell on its worst path or its
  # nets (cancel-23: four endpoints at -12.6 ps). The swapped cells in its
  # fan-in go back then, and if that is not enough, every swap does.
  if { $restored == 0 } {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if { $worst >= min($floor, max($floor - $::env(POWER_RECOVERY_TOLERANCE), 5.0)) } {
      utl::info FLW 947 "[llength $ends] endpoints stay below $floor ps by side loads alone, the worst at $worst ps."
      break
    }
    set cone 0
    if { !$fan_in_done } {
      foreach end_pin $end_pins {
        foreach cell [get_fanin -to $end_pin -flat -only_cells] {
          if { [dict exists $swapped $cell] } {
            replace_cell $cell [lindex [dict get $swapped $cell] 1]
            dict unset swapped $cell
            incr cone
          }
        }
      }
      set fan_in_done 1
    }
    if { $cone == 0 } {
      dict for {cell entry} $swapped {
        replace_cell $cell [lindex $entry 1]
      }
      utl::warn FLW 949 "[llength $ends] endpoints stayed below $floor ps, the worst at $worst ps, so all [dict size $swapped] swaps went back."
      set swapped [dict create]
      cdm_retime $spef
      break
    }
    utl::info FLW 942 "[llength $ends] endpoints below $floor ps with no swapped cell on their paths: $cone cells of their fan-in restored."
    cdm_retime $spef
  }
  if { $round == 100 } {
    utl::error FLW 948 "[llength $ends] endpoints still below $floor ps after 100 rounds."
  }
}
utl::info FLW 943 "[dict size $swapped] cells stay in a slower flavour."
report_worst_slack -max
report_worst_slack -min

set file [open $::env(POWER_RECOVERY_LIST) w]
puts $file [list allowed [expr { min($floor, max($floor - $::env(POWER_RECOVERY_TOLERANCE), 5.0)) }]]
dict for {cell entry} $swapped {
  set name [lindex $entry 0]
  puts $file [list $name [[[$block findInst $name] getMaster] getName]]
}
close $file
