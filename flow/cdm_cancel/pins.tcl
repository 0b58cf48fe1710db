source $::env(FLOORPLAN_PROCS_TCL)

# WEST EDGE, SOUTH TO NORTH
# The residual slots of the top stand west of the partition.
place_pin_groups west {
  {res_rd res_wr res_addr}
  {res_rdata}
  {res_wdata}
}

# NORTH EDGE, WEST TO EAST
# The sample stream goes up to the four lanes. The clock comes from the top's
# tree in the channel below the lanes, like the lanes' own clocks.
place_pin_groups north {
  {smp_valid smp_gate smp_channel smp_chirp smp_data}
  {clk}
}

# EAST EDGE, SOUTH TO NORTH
# Targets and amplitudes come from the gather and output logic of the top,
# which lies east of the partition.
place_pin_groups east {
  {tgt_start tgt_count tgt_bins}
  {amp_wr_valid amp_wr_addr amp_wr_data}
  {amp_rd_req amp_rd_addr amp_rd_valid amp_rd_data}
}

# SOUTH EDGE, WEST TO EAST
place_pin_groups south {
  {rst_n scan_en scan_in scan_out}
  {cfg_wr cfg_rd cfg_addr cfg_wdata cfg_rdata}
}

check_pins_placed
