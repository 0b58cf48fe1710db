set out [open $::env(CENSUS_OUT).part w]
fconfigure $out -buffersize 1000000

proc emit { args } {
  puts $::out [join $args \t]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

if { [catch {

# LIBRARIES, DATABASE AND PARASITICS
# The kit's Liberty puts timing groups on a few output pins, which OpenSTA
# skips with warning 1212 on every read.
suppress_message STA 1212
foreach file $::env(CENSUS_LIBS) {
  read_liberty $file
}
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# Under a kept module the tree builder escapes the slashes in the names of
# its buffers and nets, and sign-off extracted from a copy in which they are
# plain. The names are made plain here too, in this session alone, or the
# clock nets would go without parasitics.
set named [concat [$block getInsts] [$block getNets]]
if { [lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0 } {
  foreach one $named {
    if { [regsub -all {\\/} [$one getName] / name] } {
      $one rename $name
    }
  }
}

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CENSUS_SPEF)] 1]
read_spef $::env(CENSUS_SPEF)
sta::set_path_divider /

# CONSTRAINTS
# The sign-off SDC, read as sign-off reads it: from the checkout's root and
# with the tree built, so that it propagates the clocks itself.
set ::clock_tree_built 1
cd $::env(CENSUS_ROOT)
source $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

sta::redirect_string_begin
write_sdc -no_timestamp $::env(CENSUS_OUT).sdc
sta::redirect_string_end
set sdc_file [open $::env(CENSUS_OUT).sdc]
foreach line [split [read $sdc_file] \n] {
  if { [string match set_timing_derate* $line] } {
    emit derate $line
  }
}
close $sdc_file

# PARASITICS READ
# Drivers without parasitics, against the nets that have a driver and a load.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
  error "cannot read report_parasitic_annotation"
}
set connected 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr connected
  }
}
emit parasitics $unannotated $connected

# CLOCK SINKS
# Registers, latches, memories and partitions, at the late arrival of the
# rising edge. Clock gates are no sinks of the tree and all_registers leaves
# them out.
foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period]
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    incr unclocked
    continue
  }
  set inst [get_cells -of_objects $pin]
  foreach clock $clocks {
    emit sink [get_name $clock] [plain [get_full_name $pin]] [get_property $inst ref_name] \
      [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]
  }
}
emit unclocked $unclocked

# report_clock_skew of this OpenSTA fails on its own -clocks option, so it
# reports every clock and each block is read under its clock's name.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set text [sta::redirect_string_end]
set skews {}
set current ""
foreach line [split $text \n] {
  if { [regexp {^Clock (\S+)} $line -> current] } {
    continue
  }
  if { [regexp {^\s*([-0-9.]+) setup skew} $line -> skew] && $current ne "" } {
    dict set skews $current $skew
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![dict exists $skews $name] } {
    error "cannot read report_clock_skew of $name"
  }
  emit skew $name [dict get $skews $name]
}

# NETLIST
# Once for each level: every instance with its master, and every signal pin
# with its net. Leaf names drop the path of the module instance that holds
# the cell, so that a buffer named after a hierarchical net keeps its name.
if { $::env(CENSUS_NETLIST) } {
  set units [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [plain [get_full_name $inst]] 1
  }
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![dict exists $masters $master_name] } {
      set kind none
      set clock_pins {}
      set cell [lindex [get_lib_cells -quiet */$master_name] 0]
      if { $cell ne "" } {
        set kind logic
        if { [get_property $cell is_buffer] } {
          set kind buffer
        } elseif { [get_property $cell is_inverter] } {
          set kind inverter
        } elseif { [string match ICG* $master_name] } {
          set kind clock_gate
        }
        foreach port [get_lib_pins -of_objects $cell] {
          if { [get_property $port is_clock] } {
            lappend clock_pins [get_property $port name]
          }
        }
      }
      set area [expr { double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
      dict set masters $master_name [list $kind $clock_pins]
      emit master $master_name [$master getType] [$master isBlock] [format %.5f $area] $kind $clock_pins
    }
    set name [plain [$inst getName]]
    set module [$inst getModule]
    set path ""
    if { $module ne "NULL" && [$module getModInst] ne "NULL" } {
      set path [plain [[$module getModInst] getHierarchicalName]]
    }
    emit inst $name $path $master_name [dict exists $registers $name]
    if { [string match CORE_SPACER [$master getType]] || [string match CORE_WELLTAP [$master getType]] } {
      continue
    }
    set clock_pins [lindex [dict get $masters $master_name] 1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      emit pin $name $pin [$iterm getIoType] [plain [$net getName]] [expr { $pin in $clock_pins }]
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      emit clock_net [plain [$net getName]]
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" } {
      continue
    }
    emit port [plain [$bterm getName]] [$bterm getIoType] [plain [[$bterm getNet] getName]]
  }
}

emit end

} message] } {
  # A report that failed inside a redirection keeps the output captured.
  catch { sta::redirect_string_end }
  puts "census: $message"
  flush stdout
  exit 1
}
close $out
file rename -force $::env(CENSUS_OUT).part $::env(CENSUS_OUT)
