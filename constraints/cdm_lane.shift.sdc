# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift holds scan_en high, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The same loads and pin slew limit as the functional constraints
# (cdm_lane.sdc, DRIVERS AND LOADS, where their source is given).
set_load 10 [get_ports {spec_data[*]}]
set_load 20 [get_ports {cfg_rdata[*]}]
set_load 12 [get_ports pwr_*]
set_load 12 [get_ports {scan_out[*]}]
set_max_transition 150 [all_outputs]

# PORT BUDGETS
# The functional ports keep their functional budgets, which are wire delays
# across the top. The scan ports add the top's own 4.0 ns at its pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 4300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]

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
