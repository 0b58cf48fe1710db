# CLOCK
create_clock -name clk -period 943 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they get 10% where the cells get 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]

# MODE
# cdm_lane.func.sdc holds scan_en low. The flow reads this file alone and
# leaves scan_en free, so that hold repair also covers the shift paths.
if {[info exists ::sdc_mode] && $::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The flow times scan_en for hold only. Its setup belongs to the shift mode
# (cdm_lane.shift.sdc, 10 ns), and at the functional period its budget would
# have repair build a needlessly fast enable tree to every register.
#
# Hold at the memories' pins came out of routing up to 17 ps short of the
# flow's estimate after global routing (lane-07, -6.9 ps at the spectrum
# SRAMs' write data against +10 ps of flow margin). The flow alone therefore
# adds 20 ps of hold uncertainty at the memories' clock pins.
if {![info exists ::sdc_mode] && !([info exists ::sdc_views] && $::sdc_views)} {
  set_false_path -setup -from [get_ports scan_en]
  set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
  # A pin's own uncertainty replaces its clock's for setup and hold alike,
  # so the pins keep the clock's 28 ps of setup uncertainty as well.
  set_clock_uncertainty -setup 28 $memory_clock_pins
  set_clock_uncertainty -hold 28 $memory_clock_pins
}

# DRIVERS AND LOADS
# The timing views for the top are read with sdc_views set and have no
# drivers, because write_timing_model folds a port's driver into every arc
# from that port.
if {!([info exists ::sdc_views] && $::sdc_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output group is loaded with the largest net capacitance that it
# drives at the top in any of the four placements (signoff's SS extraction of
# top-10, wire and pins, rounded up to the next 2 fF or more): spec_data 7.9,
# cfg_rdata 16.9, pwr_* 9.8 and scan_out 9.4 fF. See the port budgets
# document, section Loads at the partition pins.
set_load 10 [get_ports {spec_data[*]}]
set_load 20 [get_ports {cfg_rdata[*]}]
set_load 12 [get_ports pwr_*]
set_load 12 [get_ports {scan_out[*]}]

# The top holds every pin to 150 ps of slew, the partition pins among them.
# Inside the lane, the Liberty limits apply. In lane-11 the spectrum outputs
# left the lane at up to 254 ps, through 120 um of wire from their output
# buffers to the pins, and broke the top's limit.
set_max_transition 150 [all_outputs]

# PORT BUDGETS
# Each group takes its largest delay from the farthest of the four placements
# and its smallest from the nearest, so one file serves every lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max 510 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Configuration window
set_input_delay {*}$outside -max 470 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 290 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min -20 [get_ports {cfg_rdata[*]}]

# Sample stream from the cancellation partition
set_input_delay {*}$outside -max 540 [get_ports smp_*]
set_input_delay {*}$outside -min 0 [get_ports smp_*]

# Power sums to the detection
set_output_delay {*}$outside -max 360 [get_ports pwr_*]
set_output_delay {*}$outside -min -20 [get_ports pwr_*]

# Spectrum reads from the gather
set_input_delay {*}$outside -max 390 [get_ports {spec_rd spec_channel[*] spec_bin[*]}]
set_input_delay {*}$outside -min 0 [get_ports {spec_rd spec_channel[*] spec_bin[*]}]
set_output_delay {*}$outside -max 290 [get_ports {spec_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports {spec_data[*]}]

# Scan ports, which carry no data in this mode
set_input_delay {*}$outside -max 630 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 390 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
