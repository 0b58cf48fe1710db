source $::env(FLOORPLAN_PROCS_TCL)

# SOUTH EDGE, WEST TO EAST
# Samples enter at the west end, where the FFT starts. The clock sits near the
# middle, and power sums leave at the east end beside the integration macro.
place_pin_groups south {
  {cfg_wr cfg_rd cfg_addr cfg_wdata cfg_rdata}
  {smp_valid smp_gate smp_channel smp_chirp smp_data}
  {clk rst_n scan_en scan_in scan_out}
  {spec_rd spec_channel spec_bin spec_data}
  {pwr_valid pwr_bin pwr_sum}
}

check_pins_placed
