# One session writes one corner's views: with several corners loaded,
# write_timing_model gives the fast view the slow clock-to-output.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_tree_paths.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# EXTRACTION
# The platform's rules hold a single process corner, so the SPEF of every
# corner is the same extraction, made as the flow makes 6_final.spef.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${design}_$corner.spef

# CONSTRAINTS
# The views carry no port drivers, because write_timing_model folds a
# driver into every arc from its port. The partitions' constraints leave
# them out under sdc_views. The top's constraints have no such switch, so
# set_driving_cell does nothing while they are read.
set ::sdc_views 1
set ::clock_tree_built 1
rename ::sta::set_driving_cell ::sta::handoff_set_driving_cell
proc ::sta::set_driving_cell { args } {}
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell { args } {}
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
rename ::sta::set_driving_cell {}
rename ::sta::handoff_set_driving_cell ::sta::set_driving_cell
read_spef $out/${design}_$corner.spef

# VIEWS
# The source latency stays out, since the integrating level's tree drives
# the clock pins.
set_clock_latency -source 0 [all_clocks]
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

write_clock_tree_paths $view
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
