Sign-off from a clean checkout
==============================

``make signoff`` was started in a fresh clone with an empty ``build/`` and ran every level from RTL to GDS, the sign-off of each level, scan shift, flat timing and the design metrics.
It ran with ``NUM_CORES=6``, ``SIGNOFF_CORES=4`` and ``SIGNOFF_JOBS=4``, so the partitions' sign-off ran beside the top's build.
The runs are ``lane-07``, ``cancel-06`` and ``top-06``, and the whole run ended at 13:50 with every step run; ``signoff-cdm_top`` and ``flat-timing`` failed on their misses. ``lock`` reported N/A in the clone, because it found no locked limits to compare there; it passes in the working tree.

The first start, at ``c9be7c9``, stopped when the top's netlist was read into a database (ORD-2013), because the partitions' LEF was a prerequisite of the floorplan only.
The second, at ``35fa7ae``, built the top, but its sign-off had no typical view of the partitions, which the flow does not make, and equiv, rtl and gatesim stopped on it.
Each fix was a prerequisite in ``flow/cdm_top/top.mk`` or ``mk/signoff.mk``, and the same checkout, pulled to ``e7d0acd``, then ran ``make signoff`` to its end.
The pulls rebuilt nothing of the partitions, because their stages' inputs were unchanged in content. The top was built after the first pull.

Changes since the first pass
----------------------------

- The lanes' three RTL assertions start four clock edges after the first cycle with reset low. The gate-level runs of the cancellation and the top had stopped on them at their first cycle.
- The generators add the ones that complete their negations as a carry-save term, in place of a 19-bit carry chain on the path from the sequencer's cycle select.
- A floorplan hook turns every inverter or buffer fed by a tie cell into a tie cell of its output's value (55 in the lane, 46 in the cancellation, 5 at the top). Repair had left two such lane nets of 24 loads at 581 ps of slew.
- Every level's chains end in a buffer at their ``scan_out`` port, and the partitions stitch with the same procedure as the top.
- Repair fixes slew to 80% of each limit (``SLEW_MARGIN = 20``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-06`` / ``cancel-05`` / ``top-05``
     - ``lane-07`` / ``cancel-06`` / ``top-06``
   * - setup, func, slow corner
     - +23.9 / -17.2 / +37.9 ps
     - +62.1 / -12.0 / +10.4 ps
   * - hold, func, worst corner
     - +1.5 / +3.2 / -8.3 (slow) ps
     - -6.9 / +0.05 / -18.1 (slow) ps
   * - static drop, VDD
     - 1.24 / 0.85 / 3.83%
     - 1.24 / 0.61 / 3.81%
   * - slew pins over the limit, slow corner
     - 69 / 0 / 51
     - 0 / 0 / 49
   * - gate-level runs
     - pass / stop at the first cycle / stop at the first cycle
     - pass / pass / pass
   * - DRC
     - pass / pass / pass
     - pass / pass / pass

Sign-off lines of the partitions::

    cdm_lane    fail hold/func/FF: -0.006888 ns, u_fft/spectrum_value[18] to u_spectrum/g_bank[1].u_sram/u_macro/wd_in[114]; 31 of 9376 endpoints miss
    cdm_lane    fail slew/func/TT: 111.9 ps (at most 60), u_fft/u_stage1/g_general.difference_i[3]/CLK; 24 of 4479 pins over
    cdm_cancel  fail setup/func/SS: -0.011964 ns, u_sequencer/select_cycle to g_generator[2].u_generator/cosine[1]; 5 of 12139 endpoints miss
    cdm_cancel  fail port_skew/func/SS/clk: 0.071748 ns (at most 0.04715), u_store/write_data[39]/CLK; 52 of 719 port registers over
    cdm_cancel  fail drop/VDD: 0.60557 % (at most 0.5), at u_store/u_store_high/u_macro

The lane's new hold miss is at the write data pins of the spectrum memories, which need 50 ps of hold. The first pass met it by 1.5 ps, so the flow's margin of 10 ps is not enough there.
The lane's 24 slow clock pins hang on one leaf behind the first FFT stage's clock gate, whose sinks spread over 28 by 28 um. The tree builder picked clusters of up to 50 um. A tree built again from the placed lane with a 20 um limit kept the longest leaf (121 um of half-perimeter), and the placement estimate of clock slew (54 ps where the extraction reads 112) cannot judge such a change, so it was not taken.
The cancellation's remaining setup paths no longer pass the removed carry chain. They start at the same cycle select, which steers the operands and phases of all four generators, and end after the twiddle lookup.

The top
-------

The top placed, routed with no overflow and 0 markers after 43 minutes of detailed routing, and its flow's final report gave +9.9 ps.
Its registers' mean ``clk`` arrival rose from 642 to 700 ps, and ``axi_clk`` took 17 buffers at its root to come within 25 ps of it.
Sign-off lines of the top::

    fail hold/func/SS: -0.018126 ns, u_registers.response_data[13] to u_axi.response_data_q[13]; 9 of 7111 endpoints miss
    fail hold/func/FF: -0.007561 ns, u_residual.slot_write[0] to u_residual.g_slot[0].g_half[1].u_sram.u_macro/we_in; 1 of 7111 endpoints miss
    fail slew/func/SS: 49 pins over; worst scan_out[3] 0.2091 ns (at most 0.15), u_cancel/clk 0.1854 ns (at most 0.15)
    fail port_skew/func/SS/clk: 0.057578 ns (at most 0.04715), u_cube_input.beat_data[64]/CLK at 0.722, mean 0.6644; 23 of 316 port registers over

The gate-level runs pass, now that the lanes' assertions wait for a reset.
The top's sign-off ran beside the partitions' second runs, which emptied their folders as they started, so it counted the partitions' power from their Liberty views only (33.9 mW for the whole top) and read a drop of 1.93%.
``power`` and ``ir`` were run again alone once the partitions' runs had finished (``--only power,ir,levels``): 251.4 mW and a drop of 3.81% on VDD and 3.90% on VSS, worst inside the cancellation near (169, 49) as in the first pass. That is the figure in the tables. ``runs/signoff.csv`` keeps the 33.9 mW that the full run recorded.
``step-signoff-cdm_top`` in ``mk/signoff.mk`` now waits for both partitions' runs.
DRC passed on its 240 windows in 7,301 s on four jobs.
The ``scan_out`` ports of the top's own chains now have their buffers, but the partitions' chains still reach the top's ports over long wires (``scan_out[3]`` at 209 ps).
The hold miss between the two clocks doubled. ``axi_clk`` is balanced by one chain of buffers at its root, which tracks ``clk``'s tree at the slow corner only roughly.

Flat timing
-----------

``scripts/flat_timing.sh`` on ``top-06``, with each level's extracted SPEF::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count
    func   slow         -21.1       -76.5      9     -19.4      -148.8     18
    func   typical      172.5         0.0      0     -17.1      -183.9     28
    func   fast         218.8         0.0      0     -26.0     -1960.0    312
    shift  slow        1977.7         0.0      0     -18.1      -103.1     10
    shift  typical     3052.7         0.0      0      -1.8        -1.8      1
    shift  fast        3599.3         0.0      0     -12.3      -443.5    187

Setup is 5.5 ps better than in the first pass, and the misses are the cancellation's own paths.
Hold is worse at every corner. The worst misses start at the top's input ports (``cube_data``, ``cube_gate``), whose budgets flat timing counts from the mean arrival of every register, partitions included, and at the slow corner the top's clk to ``axi_clk`` paths miss as well.
The top's mean ``clk`` arrival rose from 642 to 700 ps in this pass, and ``axi_clk`` took 17 buffers at its root to follow it.

Own checks
----------

- Scan shift passed on every chain of the three levels (the top in 193 s).
- The four-state reset simulation passed.
- The partitions' own mutant draws caught 27 of 30 and 19 of 20 in the lane, and 28 of 30 and 19 of 20 in the cancellation. Their seven survivors (a rotator constant bit, two bits of the power sum's adder tree, the configuration read strobe, the store queue's tail bit and two of the sequencer's two-cycle terms) have no new test yet.
- Design metrics (``scripts/metrics.py`` on the finished databases): all 14 limits met. Utilisation is 53.3% in the lane, 61.4% in the cancellation and 82.1% at the top with the partitions as macros. SLVT is 0.3% of the block's 244,219 cells.
- ``.ci/run`` passed in 1,303 s from a clean clone at ``e248d8d``, with an empty ``HOME``.
