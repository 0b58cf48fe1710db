# Holds every pin, cell and port that has a clock uncertainty of its own to at
# least the clocks' setup and hold figures. In OpenSTA such an uncertainty
# replaces the clock's for setup and hold alike, so an object given only one
# figure has none for the other. Run in sta with CHECK_NETLIST, CHECK_DESIGN,
# CHECK_SDC and CHECK_OUT; the SDC is read as the flow reads it, and what it
# leaves in force is read back from write_sdc. One line per finding, and a
# non-zero exit on any failure or any line it cannot parse.

set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {L R SL} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $libs/asap7sc7p5t_${kind}_${flavour}VT_SS_nldm_${date}.lib*]
  }
}
foreach file [glob $libs/fakeram_256x128.lib $libs/fakeregfile_*.lib] {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
set written $::env(CHECK_OUT)
write_sdc $written

# READ BACK
set clocks {setup {} hold {}}
set objects {}
set failed 0
set file [open $written]
foreach line [split [read $file] "\n"] {
  if { ![string match "set_clock_uncertainty *" $line] } {
    continue
  }
  if { [regexp {\s-(rise_|fall_)?(from|to)\s} $line] } {
    continue
  }
  if { ![regexp {^set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([-0-9.]+)\s+(.+)$} $line -> side value target] } {
    puts "unparsed: $line"
    set failed 1
    continue
  }
  set sides [expr { $side == "" ? {setup hold} : [string trim [string range $side 1 end]] }]
  set names {}
  foreach {-> names_found} [regexp -all -inline {get_(?:pins|cells|ports)\s+\{([^\}]*)\}} $target] {
    lappend names {*}$names_found
  }
  if { $names == {} } {
    # a clock, by name or by get_clocks
    foreach side $sides {
      dict lappend clocks $side $value
    }
  } else {
    foreach name $names {
      foreach side $sides {
        dict set objects $name $side $value
      }
    }
  }
}
close $file

# CHECK
foreach side {setup hold} {
  if { [dict get $clocks $side] == {} } {
    puts "no $side uncertainty on any clock"
    set failed 1
    set floor($side) 0
  } else {
    set floor($side) [tcl::mathfunc::max {*}[dict get $clocks $side]]
  }
}
set short 0
dict for {name figures} $objects {
  foreach side {setup hold} {
    if { ![dict exists $figures $side] } {
      incr short
      if { $short <= 10 } {
        puts "$name: no $side uncertainty of its own, so none at all"
      }
    } elseif { [dict get $figures $side] < $floor($side) } {
      incr short
      if { $short <= 10 } {
        puts "$name: $side uncertainty [dict get $figures $side] ps, below the clocks' $floor($side) ps"
      }
    }
  }
}
set count [dict size $objects]
if { $short > 0 } {
  puts "FAIL: $short figures short on $count objects with an uncertainty of their own"
  exit 1
} elseif { $failed } {
  puts "FAIL"
  exit 1
}
puts "PASS: $count objects with an uncertainty of their own keep at least $floor(setup) ps setup and $floor(hold) ps hold"
