# CLOCKS
# axi_clk is clk divided by two outside the block and arrives with its rising
# edges aligned, so both clocks start at 0 and every path between them is timed.
create_clock -name clk -period 943 -waveform {0 471.5} [get_ports clk]
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Paths between the two clocks also take the skew of up to 20 ps allowed
# between their ports.
set_clock_uncertainty -from clk -to axi_clk -setup 48
set_clock_uncertainty -from clk -to axi_clk -hold 28
set_clock_uncertainty -from axi_clk -to clk -setup 48
set_clock_uncertainty -from axi_clk -to clk -hold 28

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The residual SRAMs have only a typical view, so they get 10% where the cells
# get 5%. The partitions' views come in every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# scan_mode is held low in the functional mode, and cdm_top.shift.sdc holds it
# high. It only gates the stream and AXI4-Lite outputs, so left free it adds
# no shift path, only one from a clk input to the axi_clk outputs that their
# budget cannot hold. The flow, which
# reads this file alone, does not hold it: repair leaves a net under case
# analysis unbuffered, and sign-off judges that net's slew all the same
# (530 ps at SS in top-07). The flow cuts its paths instead (false path
# below). cdm_top.func.sdc also holds scan_en low. The flow leaves scan_en
# free, so that hold repair also covers the shift paths.
if {[info exists ::sdc_mode]} {
  set_case_analysis 0 [get_ports scan_mode]
}
if {[info exists ::sdc_mode] && $::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The flow times scan_en for hold only. Its setup belongs to the shift mode
# (cdm_top.shift.sdc, 10 ns), and the partitions' views ask about 2.6 ns of
# it for their own enable trees, which the functional period cannot give.
#
# Hold at the residual SRAMs' pins and between the two clocks came out of
# routing short of the flow's estimate after global routing (top-06, -7.6 ps
# at an SRAM write enable and -18.1 ps from clk to axi_clk, against +10 ps of
# flow margin). The flow alone therefore adds 20 ps of hold uncertainty at the
# SRAMs' clock pins and 25 ps between the clocks.
if {![info exists ::sdc_mode]} {
  set_false_path -setup -from [get_ports scan_en]
  # scan_mode is a constant in both sign-off modes; the flow only
  # buffers its net.
  set_false_path -from [get_ports scan_mode]
  set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
  # A pin's own uncertainty replaces its clock's for setup and hold alike,
  # so the pins keep the clock's 28 ps of setup uncertainty as well.
  set_clock_uncertainty -setup 28 $memory_clock_pins
  set_clock_uncertainty -hold 28 $memory_clock_pins
  set_clock_uncertainty -from clk -to axi_clk -hold 53
  set_clock_uncertainty -from axi_clk -to clk -hold 53
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partitions' views set no slew limit on their pins, and their setup
# arcs ignore the input slew, so every net of the top is held to 150 ps.
set_max_transition 150 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Sign-off at the top reads the partitions as macros, so their registers stay
# out of the mean arrival. Flat timing sees them as registers of their own;
# its script defines top_port_reference, which counts from the top's own
# registers alone, so that both read the same budgets.
if {[info commands ::top_port_reference] ne ""} {
  set core [top_port_reference clk]
  set axi [top_port_reference axi_clk]
} else {
  set core [at_mean_arrival clk]
  set axi [at_mean_arrival axi_clk]
}

# Cube stream
set_input_delay {*}$core -max 380 [get_ports {cube_valid cube_data[*] cube_last cube_gate[*]}]
set_input_delay {*}$core -min 0 [get_ports {cube_valid cube_data[*] cube_last cube_gate[*]}]
set_output_delay {*}$core -max 380 [get_ports cube_ready]
set_output_delay {*}$core -min 0 [get_ports cube_ready]

# Amplitude stream
set_output_delay {*}$core -max 425 [get_ports {amp_valid amp_data[*] amp_last amp_bin[*] amp_rank[*] amp_count[*] amp_run[*] amp_gate[*]}]
set_output_delay {*}$core -min 0 [get_ports {amp_valid amp_data[*] amp_last amp_bin[*] amp_rank[*] amp_count[*] amp_run[*] amp_gate[*]}]
set_input_delay {*}$core -max 425 [get_ports amp_ready]
set_input_delay {*}$core -min 0 [get_ports amp_ready]

# AXI4-Lite
set_input_delay {*}$axi -max 940 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 940 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]

# Resets
# Each reset takes the largest budget of the ports on its clock.
set_input_delay {*}$core -max 425 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 940 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# Test ports
# They carry no data in this mode. Their 100 ps only keep every path timed
# while the flow leaves scan_en free. Chain 2 is the top's own chain on
# axi_clk.
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[2]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[2]}]]
set_input_delay {*}$core -max 100 [concat [get_ports {scan_en scan_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en scan_mode}] $core_scan_in]
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 100 [get_ports {scan_in[2]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$axi -max 100 [get_ports {scan_out[2]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[2]}]
