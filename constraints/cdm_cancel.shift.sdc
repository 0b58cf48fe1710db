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

# The amplitude macros have only a typical view, so they get 10% where the
# cells get 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift holds scan_en high, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 16 [get_ports smp_*]
set_load 12 [get_ports {cfg_rdata[*]}]
set_load 10 [get_ports {res_rd res_wr res_addr[*] res_wdata[*]}]
set_load 6 [get_ports {scan_out[*]}]

# The top holds every pin to 150 ps, these included. In top-14 smp_data[30]
# left the partition at 158 ps into 6 fF of top wire, because its driver
# also carries 18 fF inside the partition and nothing here limited it.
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
set_input_delay {*}$outside -max 240 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Configuration window
set_input_delay {*}$outside -max 240 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 200 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min -20 [get_ports {cfg_rdata[*]}]

# Target descriptor from the sequencer and the gather
set_input_delay {*}$outside -max 200 [get_ports tgt_*]
set_input_delay {*}$outside -min 0 [get_ports tgt_*]

# Sample stream to the four lanes
set_output_delay {*}$outside -max 540 [get_ports smp_*]
set_output_delay {*}$outside -min -20 [get_ports smp_*]

# Residual slots
set_output_delay {*}$outside -max 490 [get_ports {res_rd res_wr res_addr[*] res_wdata[*]}]
set_output_delay {*}$outside -min -20 [get_ports {res_rd res_wr res_addr[*] res_wdata[*]}]
set_input_delay {*}$outside -max 220 [get_ports {res_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {res_rdata[*]}]

# Amplitude store, written by the gather and read by the output
set_input_delay {*}$outside -max 280 [get_ports {amp_wr_* amp_rd_req amp_rd_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {amp_wr_* amp_rd_req amp_rd_addr[*]}]
set_output_delay {*}$outside -max 300 [get_ports amp_rd_valid]
set_output_delay {*}$outside -min -20 [get_ports amp_rd_valid]
set_output_delay {*}$outside -max 160 [get_ports {amp_rd_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports {amp_rd_data[*]}]
