name,figure,value
cdm_cancel,bench_cycles,57197
cdm_cancel,bench_gate_cycles,14991
cdm_cancel,bench_gate_port_cycles,14991
cdm_cancel,bench_generators,4
cdm_cancel,bench_loop_cycles,29
cdm_cancel,bench_loop_port_cycles,37
cdm_cancel,bench_slot_cycles,15508
cdm_cancel,bench_slot_margin_cycles,152
cdm_cancel,cell_area_um2,7005.66
cdm_cancel,core_area_um2,12662.2
cdm_cancel,die_area_um2,13167.7
cdm_cancel,excepted_endpoints,0
cdm_cancel,exceptions,2
cdm_cancel,hold_slack_ns,0.002625
cdm_cancel,period_ns,0.943
cdm_cancel,power_mw,35.3779
cdm_cancel,setup_slack_ns,0.01475
cdm_cancel,synth_cells,41407
cdm_cancel,timed_endpoints,24684
cdm_cancel,wire_length_um,222224
cdm_lane,bench_cycles,57197
cdm_lane,bench_gate_cycles,14991
cdm_lane,bench_gate_port_cycles,14991
cdm_lane,bench_generators,4
cdm_lane,bench_loop_cycles,29
cdm_lane,bench_loop_port_cycles,37
cdm_lane,bench_slot_cycles,15508
cdm_lane,bench_slot_margin_cycles,152
cdm_lane,cell_area_um2,6289.48
cdm_lane,core_area_um2,17880.9
cdm_lane,die_area_um2,18498.2
cdm_lane,excepted_endpoints,0
cdm_lane,exceptions,2
cdm_lane,hold_slack_ns,0.012542
cdm_lane,period_ns,0.943
cdm_lane,power_mw,46.1073
cdm_lane,setup_slack_ns,0.035468
cdm_lane,synth_cells,40341
cdm_lane,timed_endpoints,18972
cdm_lane,wire_length_um,199990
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
cdm_top,cell_area_um2,2798.91
cdm_top,core_area_um2,116736
cdm_top,die_area_um2,118232
cdm_top,die_aspect,1.32586
cdm_top,excepted_endpoints,0
cdm_top,exceptions,3
cdm_top,hold_slack_ns,0.005325
cdm_top,period_ns,0.943
cdm_top,power_mw,253.444
cdm_top,setup_slack_ns,0.024905
cdm_top,synth_cells,12544
cdm_top,timed_endpoints,14635
cdm_top,wire_length_um,226878
