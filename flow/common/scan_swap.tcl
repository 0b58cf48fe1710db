# SCAN FLOP SWAP
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# drive and only QN. The twin is created under the register's own name, takes
# over its nets and gets its scan enable now. SI stays open until the chains
# are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 901 "No scan_en port on [$block getName]."
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour] } {
    continue
  }
  if { [info exists ::env(SCAN_FLOP_FLAVOUR)] && $::env(SCAN_FLOP_FLAVOUR) != "" } {
    set flavour $::env(SCAN_FLOP_FLAVOUR)
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "No scan twin for $master_name."
  }

  set name [$inst getName]
  $inst rename ${name}_unscanned
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# No register may be left without a scan twin. Macros count as registers to
# the timer and are skipped.
set plain 0
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set master_name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { ![string match SDFH* $master_name] } {
    utl::warn FLW 903 "[get_full_name $cell] ($master_name) has no scan twin."
    incr plain
  }
}
if { $plain > 0 } {
  utl::error FLW 904 "$plain registers cannot be put on a scan chain."
}
utl::info FLW 905 "Swapped $swapped registers to SDFH."
