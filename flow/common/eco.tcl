# POST-ROUTE ECO
# Mends what sign-off reads on the routed level and the flow's own repair
# left: output ports driven straight from a scan register, slew over the
# library's limit, and clock pins whose slew is near the limit at the typical
# corner. Reads the finished database of the base variant and writes the
# database and SDC that the final report starts from into ECO_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The clock pins are judged on the routed tree, so the parasitics are
# extracted for them. Everything after that is estimated from placement.
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# 1. CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. Its worst lane
# pin read 67 ps there, where this session's extraction reads 49.9 ps at the
# worst corner, so leaf drivers whose sinks see more than 40 ps here are
# upsized one step.
set steps {BUFx2_ASAP7_75t_ BUFx3_ASAP7_75t_ BUFx4_ASAP7_75t_ BUFx4f_ASAP7_75t_ BUFx6f_ASAP7_75t_ \
  BUFx8_ASAP7_75t_ BUFx10_ASAP7_75t_ BUFx12_ASAP7_75t_ BUFx12f_ASAP7_75t_ BUFx16f_ASAP7_75t_ BUFx24_ASAP7_75t_}
set resized 0
set worst 0.0
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  set worst [expr { max($worst, $slew) }]
  if { $slew <= 40.0 } {
    continue
  }
  set net [$pin net]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    set master [[$inst cell] name]
    if { [dict exists $upsized [get_full_name $inst]] } {
      continue
    }
    dict set upsized [get_full_name $inst] 1
    if { ![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(.*)$} $master -> stem flavour] } {
      continue
    }
    set index [lsearch -exact $steps $stem]
    if { $index < 0 || $index == [llength $steps] - 1 } {
      continue
    }
    replace_cell [get_cells [get_full_name $inst]] [lindex $steps [expr { $index + 1 }]]$flavour
    incr resized
  }
}
utl::info FLW 941 [format "%d clock drivers upsized; worst clock pin slew %.1f ps." $resized $worst]
estimate_parasitics -placement

# 2. SCAN OUTPUTS
# Chains are stitched after the flow buffered its ports, so the last register
# of each chain drives its scan_out port directly.
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set units [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -location [list [expr { [$box xMin] / double($units) }] [expr { [$box yMax] / double($units) + 1.0 }]] \
        -buffer_name eco_port_[incr count] -net_name eco_port_net_$count
    }
  }
}
utl::info FLW 940 "$count output ports given a buffer."

# 3. SLEW AND TIMING
# The placement estimate reads about a third less slew than extraction on
# the long nets of the lane's rotators, hence the wide margin.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# LEGALISE AND REROUTE
# Only new, resized and moved cells lose their wires.
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { ![dict exists $places $name] || [dict get $places $name] != $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 942 "[dict size $touched] nets rerouted."
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_DIR)/5_route.sdc
