First full pass of the top
==========================

The top was synthesised, placed, given its clock tree, routed and written to GDS at ``8c0fef6`` (run ``top-05``), on the views of the routed partitions ``lane-06`` and ``cancel-05``.
Its placement (``top-04``) had +53.8 ps of setup slack, and the flow's final report gave +37.7 ps.
Global routing had no overflow, and detailed routing ended with no marker after 2,429 s on 8 threads.

Clock tree
----------

The top's registers sit at a mean arrival of 642 ps at the slow corner, because the tree builder brings them level with the partitions' registers behind their clock pins.
``axi_clk`` came out of its own tree at 141 ps and needed 16 buffers at its root to come within 25 ps of ``clk``::

    [INFO FLW-0970] Mean arrival at the slow corner: clk 641.8 ps, axi_clk 140.5 ps.
    ...
    [INFO FLW-0970] Mean arrival at the slow corner: clk 641.8 ps, axi_clk 661.8 ps.

The first try stopped the flow, because its bound of 10 ps was finer than one buffer.

Sign-off of the top
-------------------

The full run of ``signoff/cdm_top.toml`` failed these checks, each listed in ``signoff/pending``::

    fail hold/func/SS: -0.008312 ns, u_registers.response_data[9] to u_axi.response_data_q[9]; 6 of 7111 endpoints miss
    fail hold/func/FF: -0.000511 ns, u_cancel/res_addr[2] to u_residual.slot_address[2]; 1 of 7111 endpoints miss
    fail slew/func/SS: 51 pins over; worst _20698_/B 0.3112 ns (at most 0.15)
    fail slew/func/TT: 108.02 ps (at most 60), u_residual.slot_address[2]/CLK; 8 of 2889 pins over
    fail drop/VDD: 3.8277 % (at most 2.5), 26.8 mV at u_cancel (169.344, 49.497)
    fail synth/test=workload: ... Assertion failed in cdm_tb.dut.u_u_lane2.u_fft.no_sample_in_flush

Setup was met in both modes at every corner by the partitions' views.
The drop is read from the bump array of the top floorplan notes, 315 feed points on VDD and 270 on VSS.
Its worst point lies inside the cancellation, whose M6 supply pins are joined only where the top's 10.8 um M7 straps cross them.

Flat timing
-----------

``scripts/flat_timing.sh`` timed the top with all four lanes and the cancellation flat, each with its own extracted SPEF::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count
    func   slow         -26.6      -275.1     20      -8.3       -61.8     17
    func   typical      170.4         0.0      0      -8.4       -60.5     16
    func   fast         206.5         0.0      0     -18.7      -433.4     83
    shift  slow        1520.5         0.0      0      -8.3       -21.5      6
    shift  typical     2723.3         0.0      0      -0.1        -0.1      1
    shift  fast        3340.0         0.0      0      -7.6       -81.6     38

The setup misses are the cancellation's own sequencer paths, 9 ps worse flat than alone.
The fast-corner hold misses start at the top's input ports (``amp_ready``, ``cube_gate``).
Flat timing takes the mean clock arrival over every register, partitions included, so its port budgets count from a register about 17 ps earlier than the top's own sign-off does.
Which reference flat timing should use is still open.

Own checks
----------

- Scan shift (``scripts/scan_shift.sh``) on the routed netlists: 2 chains in each partition and 13 at the top, through the partitions, all pass (161 s at the top).
- Design metrics (``make metrics``) on the finished databases: all 14 limits met. Utilisation is 53.3% in the lane, 61.1% in the cancellation and 82.0% at the top with the partitions counted as macros, and SLVT is 0.3% of the block's 240,917 cells.
- ``make check`` passed from a clean clone at ``7fe8661`` in 27 minutes on a loaded machine.

The run finished later with ``drc`` passed on its 240 windows after 90 minutes, so ``electrical``, ``slack``, ``clocks``, ``gatesim``, ``ir`` and ``levels`` were its only misses.
It also failed ``port_buffers`` on the top's own ``scan_out[1]`` and ``scan_out[2]``, which the record above does not list.

``make signoff`` was not run from a clean checkout in this pass. Its steps ran one by one, in the order that the target gives.
The next pass did run it (``runs/clean-signoff.rst``).
