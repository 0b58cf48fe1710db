name,figure,value
cdm_cancel,bench_cycles,57197
cdm_cancel,bench_gate_cycles,14991
cdm_cancel,bench_gate_port_cycles,14991
cdm_cancel,bench_generators,4
cdm_cancel,bench_loop_cycles,29
cdm_cancel,bench_loop_port_cycles,37
cdm_cancel,bench_slot_cycles,15508
cdm_cancel,bench_slot_margin_cycles,152
cdm_cancel,cell_area_um2,6601.58
cdm_cancel,core_area_um2,12662.2
cdm_cancel,die_area_um2,13167.7
cdm_cancel,excepted_endpoints,0
cdm_cancel,exceptions,2
cdm_cancel,hold_slack_ns,0.009704
cdm_cancel,period_ns,0.943
cdm_cancel,power_mw,33.8073
cdm_cancel,setup_slack_ns,0.005212
cdm_cancel,synth_cells,41407
cdm_cancel,timed_endpoints,24684
cdm_cancel,wire_length_um,219185
cdm_lane,bench_cycles,57197
cdm_lane,bench_gate_cycles,14991
cdm_lane,bench_gate_port_cycles,14991
cdm_lane,bench_generators,4
cdm_lane,bench_loop_cycles,29
cdm_lane,bench_loop_port_cycles,37
cdm_lane,bench_slot_cycles,15508
cdm_lane,bench_slot_margin_cycles,152
cdm_lane,cell_area_um2,5930.04
cdm_lane,core_area_um2,17880.9
cdm_lane,die_area_um2,18498.2
cdm_lane,excepted_endpoints,0
cdm_lane,exceptions,2
cdm_lane,hold_slack_ns,0.01663
cdm_lane,period_ns,0.943
cdm_lane,power_mw,44.0663
cdm_lane,setup_slack_ns,0.004561
cdm_lane,synth_cells,40341
cdm_lane,timed_endpoints,18972
cdm_lane,wire_length_um,197788
cdm_lane_eco,bench_cycles,69499
cdm_lane_eco,bench_gate_cycles,14999
cdm_lane_eco,bench_gate_port_cycles,14999
cdm_lane_eco,bench_generators,4
cdm_lane_eco,bench_loop_cycles,31
cdm_lane_eco,bench_loop_port_cycles,39
cdm_lane_eco,bench_slot_cycles,15516
cdm_lane_eco,bench_slot_margin_cycles,160
cdm_lane_eco,cell_area_um2,6327.01
cdm_lane_eco,core_area_um2,17880.9
cdm_lane_eco,die_area_um2,18498.2
cdm_lane_eco,excepted_endpoints,0
cdm_lane_eco,exceptions,2
cdm_lane_eco,hold_slack_ns,0.011929
cdm_lane_eco,period_ns,0.943
cdm_lane_eco,power_mw,44.584
cdm_lane_eco,setup_slack_ns,0.006689
cdm_lane_eco,synth_cells,43346
cdm_lane_eco,timed_endpoints,20270
cdm_lane_eco,wire_length_um,238675
cdm_top,bench_cycles,57197
cdm_top,bench_gate_cycles,14991
cdm_top,bench_gate_port_cycles,14991
cdm_top,bench_generators,4
cdm_top,bench_loop_cycles,29
cdm_top,bench_loop_cycles_targets_k,29
cdm_top,bench_loop_port_cycles,37
cdm_top,bench_pass_cycles_k1,2206
cdm_top,bench_pass_cycles_k2,2191
cdm_top,bench_pass_cycles_k3,2224
cdm_top,bench_pass_cycles_k4,2225
cdm_top,bench_pass_cycles_k5,4273
cdm_top,bench_pass_cycles_k6,4274
cdm_top,bench_pass_cycles_k7,4275
cdm_top,bench_pass_cycles_k8,4260
cdm_top,bench_slot_cycles,15508
cdm_top,bench_slot_margin_cycles,152
cdm_top,bench_stalled_gate_gap_cycles,141
cdm_top,bench_zero_gate_cycles,4506
cdm_top,bench_zero_run0_gate_cycles,2187
cdm_top,cell_area_um2,2515.81
cdm_top,core_area_um2,116736
cdm_top,die_area_um2,118232
cdm_top,die_aspect,1.32586
cdm_top,excepted_endpoints,0
cdm_top,exceptions,3
cdm_top,hold_slack_ns,0.01171
cdm_top,period_ns,0.943
cdm_top,power_mw,242.537
cdm_top,setup_slack_ns,0.022392
cdm_top,synth_cells,12355
cdm_top,timed_endpoints,14635
cdm_top,wire_length_um,221335
cdm_top_eco,bench_cycles,69499
cdm_top_eco,bench_gate_cycles,14999
cdm_top_eco,bench_gate_port_cycles,14999
cdm_top_eco,bench_generators,4
cdm_top_eco,bench_loop_cycles,31
cdm_top_eco,bench_loop_cycles_targets_k,31
cdm_top_eco,bench_loop_port_cycles,39
cdm_top_eco,bench_pass_cycles_k1,2208
cdm_top_eco,bench_pass_cycles_k2,2193
cdm_top_eco,bench_pass_cycles_k3,2226
cdm_top_eco,bench_pass_cycles_k4,2227
cdm_top_eco,bench_pass_cycles_k5,4275
cdm_top_eco,bench_pass_cycles_k6,4276
cdm_top_eco,bench_pass_cycles_k7,4277
cdm_top_eco,bench_pass_cycles_k8,4262
cdm_top_eco,bench_slot_cycles,15516
cdm_top_eco,bench_slot_margin_cycles,160
cdm_top_eco,bench_stalled_gate_gap_cycles,142
cdm_top_eco,bench_zero_gate_cycles,4510
cdm_top_eco,bench_zero_run0_gate_cycles,2189
cdm_top_eco,cell_area_um2,2515.81
cdm_top_eco,core_area_um2,116736
cdm_top_eco,die_area_um2,118232
cdm_top_eco,die_aspect,1.32586
cdm_top_eco,excepted_endpoints,0
cdm_top_eco,exceptions,3
cdm_top_eco,hold_slack_ns,0.01171
cdm_top_eco,period_ns,0.943
cdm_top_eco,power_mw,244.596
cdm_top_eco,setup_slack_ns,0.022392
cdm_top_eco,synth_cells,12355
cdm_top_eco,timed_endpoints,14635
cdm_top_eco,wire_length_um,221335
