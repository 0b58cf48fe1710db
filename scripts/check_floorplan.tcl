# Holds a placed partition and its flow settings to the floorplan and scan
# targets. Run in OpenROAD with CHECK_ODB naming the database (make check-LEVEL
# does this with the flow's variables set). One line per item, and a non-zero
# exit on any failure, including a file, setting or object it cannot read.

# TARGETS
# Utilisation is standard cells, taps and macros over the core. Placement
# repair adds buffers and upsizes cells after the floorplan, so a placed
# database may lie a few points above the starting figure.
set utilisation_tolerance 4.0
set slvt_limit 32.0
set top_layer M6
set targets {
  cdm_lane {
    utilisation 52.0
    chains 2
    strip { master fakeregfile_128x64 area 1000.0 }
    sides {
      south {cfg_* smp_* spec_* pwr_* clk rst_n scan_*}
    }
  }
  cdm_cancel {
    utilisation 55.0
    chains 2
    sides {
      west {res_*}
      north {smp_* clk}
      east {tgt_* amp_*}
      south {cfg_* rst_n scan_*}
    }
  }
}

set failures 0
proc report { item passed detail } {
  global failures
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Runs one item. An error inside it counts as a failure of that item.
proc check { item body } {
  if { [catch { uplevel 1 $body } message] } {
    report $item 0 "could not be checked ($message)"
  }
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# DATABASE
if { ![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] } {
  report database 0 "no readable database in CHECK_ODB"
  finish
}
if { [catch { read_db $::env(CHECK_ODB) } message] } {
  report database 0 "$::env(CHECK_ODB) could not be read ($message)"
  finish
}
set block [ord::get_db_block]
set design [$block getName]
set units [expr { double([$block getDbUnitsPerMicron]) }]
if { ![dict exists $targets $design] } {
  report database 0 "no targets for design $design"
  finish
}
set target [dict get $targets $design]
report database 1 "$design from $::env(CHECK_ODB)"

proc area_of { box } {
  global units
  return [expr { ([$box xMax] - [$box xMin]) / $units * ([$box yMax] - [$box yMin]) / $units }]
}

proc overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                 [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# UTILISATION
check utilisation {
  set core [$block getCoreArea]
  set used 0.0
  set placed 0
  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
      continue
    }
    incr placed
    set used [expr { $used + [area_of [$inst getBBox]] }]
  }
  set percent [expr { 100.0 * $used / [area_of $core] }]
  set goal [dict get $target utilisation]
  report utilisation [expr { $unplaced == 0 && abs($percent - $goal) <= $utilisation_tolerance }] \
    [format "%.1f%% of %.0f um2 core, target %.0f%% +- %.0f, %d unplaced" \
      $percent [area_of $core] $goal $utilisation_tolerance $unplaced]
}

# SLVT SHARE
check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  set percent [expr { 100.0 * $slvt / max($cells, 1) }]
  report slvt_share [expr { $cells > 0 && $percent <= $slvt_limit }] \
    [format "%.1f%% of %d cells, limit %.0f%%" $percent $cells $slvt_limit]
}

# MACROS
check macros {
  set core [$block getCoreArea]
  set bad {}
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr count
    set box [$inst getBBox]
    set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                       [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
    if { [$inst getOrient] ni {R0 MY} || ![$inst isFixed] || !$inside } {
      lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  report macros [expr { $count > 0 && [llength $bad] == 0 }] \
    [expr { [llength $bad] ? "not R0 or MY, not fixed or outside the core: $bad" : "$count in R0 or MY, fixed, inside the core" }]
}

# KEEP-OUT STRIP
if { [dict exists $target strip] } {
  check keep_out_strip {
    set strip [dict get $target strip]
    set anchor {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == [dict get $strip master] } {
        lappend anchor $inst
      }
    }
    if { [llength $anchor] != 1 } {
      error "expected one [dict get $strip master], found [llength $anchor]"
    }
    set macro_box [[lindex $anchor 0] getBBox]
    set strips {}
    foreach blockage [$block getBlockages] {
      if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
        continue
      }
      set box [$blockage getBBox]
      set gap [expr { max([$box xMin] - [$macro_box xMax], [$macro_box xMin] - [$box xMax],
                          [$box yMin] - [$macro_box yMax], [$macro_box yMin] - [$box yMax]) / $units }]
      if { $gap <= 3.0 } {
        lappend strips $box
      }
    }
    if { [llength $strips] != 1 } {
      error "expected one placement blockage beside [dict get $strip master], found [llength $strips]"
    }
    set box [lindex $strips 0]
    set occupants {}
    foreach inst [$block getInsts] {
      if { [overlap [$inst getBBox] $box] } {
        lappend occupants [$inst getName]
      }
    }
    set area [area_of $box]
    report keep_out_strip [expr { abs($area - [dict get $strip area]) <= 0.1 * [dict get $strip area] &&
                                  [llength $occupants] == 0 }] \
      [format "%.0f um2 at (%.1f %.1f)-(%.1f %.1f), %d cells inside %s" $area \
        [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] \
        [expr { [$box xMax] / $units }] [expr { [$box yMax] / $units }] \
        [llength $occupants] [lrange $occupants 0 4]]
  }
}

# PIN SIDES
check pin_sides {
  set die [$block getDieArea]
  set misplaced {}
  set unassigned {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    incr count
    set name [$bterm getName]
    set side ""
    dict for { edge patterns } [dict get $target sides] {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set side $edge
        }
      }
    }
    if { $side == "" } {
      lappend unassigned $name
      continue
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      lappend misplaced "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        switch $side {
          south { set on [expr { [$box yMin] == [$die yMin] }] }
          north { set on [expr { [$box yMax] == [$die yMax] }] }
          west { set on [expr { [$box xMin] == [$die xMin] }] }
          east { set on [expr { [$box xMax] == [$die xMax] }] }
        }
        if { !$on } {
          lappend misplaced "$name not on $side"
        }
      }
    }
  }
  report pin_sides [expr { $count > 0 && [llength $misplaced] == 0 && [llength $unassigned] == 0 }] \
    [format "%d signal pins, %d off their side %s, %d without a stated side %s" $count \
      [llength $misplaced] [lrange $misplaced 0 4] [llength $unassigned] [lrange $unassigned 0 4]]
}

# ROUTING LAYERS
check routing_layers {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  if { ![info exists ::env(MAX_ROUTING_LAYER)] } {
    error "flow setting MAX_ROUTING_LAYER not set"
  }
  set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if { $setting == "NULL" } {
    error "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is no layer"
  }
  set above {}
  if { [$setting getRoutingLevel] > $limit } {
    lappend above "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $limit } {
          lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [$layer getRoutingLevel] > $limit } {
          lappend above "supply [$net getName] on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      foreach shape [$wire getShapes] {
        if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit } {
          lappend above "net [$net getName] on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  }
  report routing_layers [expr { [llength $above] == 0 }] \
    [expr { [llength $above] ? "above $top_layer: [lrange $above 0 4]" : "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), pins, wires and grid within $top_layer" }]
}

# SCAN
# Every register must be an SDFH on a chain that runs from scan_in[k] to
# scan_out[k], through buffers and inverters only, with its SE on scan_en.
proc is_register { master } {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# The driver of a net behind any buffers and inverters
proc source_of { net } {
  set steps 0
  while { $net != "NULL" && $steps < 1000 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { ![is_repeater [$inst getMaster]] } {
      return [list pin $driver]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    incr steps
  }
  return [list none ""]
}

check scan {
  set registers 0
  set plain {}
  set enable_missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_register $master] } {
      continue
    }
    incr registers
    if { ![string match SDFH* [$master getName]] } {
      lappend plain [$inst getName]
      continue
    }
    lassign [source_of [[$inst findITerm SE] getNet]] kind name
    if { $kind != "port" || $name != "scan_en" } {
      lappend enable_missing [$inst getName]
    }
  }

  set on_chain [dict create]
  set chain_lengths {}
  set broken {}
  for { set chain 0 } { $chain < [dict get $target chains] } { incr chain } {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_out == "NULL" } {
      lappend broken "no scan_out\[$chain\]"
      continue
    }
    set length 0
    set net [$scan_out getNet]
    while { 1 } {
      lassign [source_of $net] kind driver
      if { $kind == "port" } {
        if { $driver != "scan_in\[$chain\]" } {
          lappend broken "chain $chain starts at $driver"
        }
        break
      }
      if { $kind != "pin" || [$driver getMTerm] == "NULL" ||
           [[$driver getMTerm] getName] != "QN" ||
           ![string match SDFH* [[[$driver getInst] getMaster] getName]] } {
        lappend broken "chain $chain reaches a non-scan driver after $length registers"
        break
      }
      set inst [$driver getInst]
      if { [dict exists $on_chain [$inst getName]] } {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    }
    lappend chain_lengths $length
  }
  set off_chain [expr { $registers - [llength $plain] - [dict size $on_chain] }]
  report scan [expr { $registers > 0 && [llength $plain] == 0 && [llength $enable_missing] == 0 &&
                      [llength $broken] == 0 && $off_chain == 0 }] \
    [format "%d registers, %d without scan %s, %d without scan_en, chains %s, %d off chain, %s" \
      $registers [llength $plain] [lrange $plain 0 2] [llength $enable_missing] \
      [join $chain_lengths /] $off_chain [expr { [llength $broken] ? $broken : "chains intact" }]]
}

# SUPPLIES
# Every supply pin of every instance, macros and taps included, must sit on a
# supply net of its own kind.
check supplies {
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { $kind ni {POWER GROUND} } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $kind } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report supplies [expr { $pins > 0 && [llength $loose] == 0 }] \
    [format "%d supply pins, %d not on a supply net of their kind %s" $pins [llength $loose] [lrange $loose 0 2]]
}

finish
