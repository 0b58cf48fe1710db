Trials for the next pass
========================

These trials ran on copies of the routed databases of ``lane-07`` and ``cancel-06`` (commit ``e7d0acd``), beside the clean ``make signoff`` at ``2bec3ac``.
None of them is a sign-off figure.
Each change below went into the flow after its trial. The lane has since been through a routed run with all of them (``lane-09``, last section); the cancellation and the top have not.

Power grid
----------

Sign-off read 1.24% of drop in the lane and 0.61% in the cancellation, against 0.5%, both worst at a memory.
The memories' supply enters through their M4 bars where M5 straps cross them, and those straps stood every 5.4 um.

We rebuilt the grid of each routed database (``pdngen -ripup``, then the trial grid) and ran ``analyze_power_grid`` on both rails.
Its power comes from OpenROAD's default activity (163 mW in the lane, 174 mW in the cancellation, against sign-off's 45 mW in the lane), so only the ratios between rows count.
Each rail fed from the M6 straps, VDD shown.

.. list-table::
   :header-rows: 1

   * - grid
     - lane, worst macro
     - lane, worst cell
     - cancellation, worst macro
     - cancellation, worst cell
   * - M5 0.12 um every 5.4 um (as built)
     - 1.50%
     - 2.51%
     - 1.14%
     - 5.30%
   * - M5 0.12 um every 2.7 um
     - 0.74%
     - 1.32%
     -
     -
   * - as above, over macros 0.12 um every 1.35 um
     - 0.57%
     - 1.32%
     -
     -
   * - as above, core M5 0.216 um
     - 0.57%
     - 0.87%
     -
     -
   * - core M5 every 2.7 um, over macros 0.12 um every 0.675 um
     - 0.40%
     - 1.32%
     -
     -
   * - core M5 every 2.7 um, over macros 0.216 um every 1.35 um (taken)
     - 0.36%
     - 1.32%
     - 0.16%
     - 2.44%

The worst macro in the lane is the stage-2 register file (``u_fft/u_stage2/g_regfile_32.u_delay/u_macro``) in this analysis and in sign-off's.
Scaled by sign-off's 1.24% against 1.50% here, the grid taken should bring the lane to about 0.3%.
It leaves more M5 tracks free over the macros than straps every 0.675 um, for a lower drop.
The top's residual SRAMs get the same straps, and the top's own M5 straps stand every 2.7 um.

Memory clock pins
-----------------

The lane's 24 clock pins over the TT slew limit (worst 111.9 ps against 60) are the 28 registers of one leaf behind the first FFT stage's clock gate.
The same leaf net (``clknet_leaf_3_u_fft/u_stage1/gated_clk``) carries the ``rclk`` and ``wclk`` pins of the stage's 64x64 register file, which stands on the west edge.
``cts_post.tcl`` had hung them on the leaf of the register nearest to the memory, but that leaf's buffer stood at (27.3, 22.4) um, and its wire reached to (1.1, 1.1).

The hook now joins each memory clock pin to the leaf, among those of the registers that shared its clock net, whose buffer stands nearest to the pin.
We built the lane's tree again from the placed ``lane-07`` database with both versions and estimated slew at TT from placement parasitics.
That estimate reads about half of what extraction gives on this leaf, so it ranks trees and does not predict sign-off.

.. list-table::
   :header-rows: 1

   * - tree
     - worst estimated clock slew at TT
     - pin
   * - memory pins on the nearest register's leaf (``lane-07``)
     - 53.5 ps
     - ``u_fft/u_stage1/g_general.difference_i[3]/CLK``
   * - memory pins on the nearest leaf buffer
     - 48.8 ps
     - ``u_fft/u_stage2/g_general.u_rotator/imag_partial[1][20]/CLK``

The first-stage leaf left the top of the list.
The cancellation's worst clock pin at TT (87.3 ps, 13 pins over) and its port skew (72 ps at ``u_store/write_data[39]``) sit on a leaf of the same kind: ``clknet_leaf_28_clk_regs`` also carries ``rclk`` and ``wclk`` of the upper amplitude-store register file (``cancel-07``).
A tree with a 20 um sink clustering limit (``CTS_CLUSTER_DIAMETER``) was also built. It gave fewer, larger leaves of 30 registers and trunk nets up to 79 um, and was not taken.

Cancellation clock pin
----------------------

The top's tree drove ``u_cancel/clk``, then on the partition's south edge at (161.6, 4.4) um, from a leaf buffer at (121.3, 95.6) um in the channel below the lanes.
That is 131 um of wire, and the pin saw 185 ps of slew at the slow corner in ``top-06`` (limit 150 ps).
The pin now stands on the partition's north edge, after the sample stream, and faces the same channel as the lanes' clock pins.

Hold at memory pins and between the clocks
------------------------------------------

Sign-off found hold misses that the flow's last repair, after global routing, had met with its 10 ps margin:

- lane: -6.9 ps at the FF corner on 31 write data pins of the spectrum SRAMs (``lane-07``)
- top: -7.6 ps at the FF corner at a residual SRAM's write enable, and -18.1 ps at the SS corner on 9 paths from ``clk`` to ``axi_clk`` (``top-06``)

The flow's own final report, with OpenRCX parasitics, reads the same -18.1 ps at the top, so the gap lies between the global-route estimate and extraction.

We first tried a repair after detailed routing, in the router's session (``POST_DETAIL_ROUTE_TCL``): extraction, ``repair_timing`` with the extracted parasitics kept for unchanged nets, legalisation of the new cells only, and a second ``detailed_route``.
On the lane the repair itself went as planned::

    route eco, before repair:
    worst slack min -6.9
    [INFO RSZ-0046] Found 66 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -6.888 | -70.833 | u_spectrum/g_bank[1].u_sram/u_macro/wd_in[114]
    final |       0 |       5 |            0 |    +0.1% |   6.076 |   0.000 | u_spectrum/g_bank[1].u_sram/u_macro/wd_in[16]

The second ``detailed_route`` then redid pin access for the whole lane (12 minutes) and worked through every region again, at the pace of the first routing (its iteration 0 had not ended after 16 minutes on four threads).
That would add most of a routing run to every level, so we stopped it and did not take the hook. The routed result was not measured.
A repair run on a database read back from disk behaved the same.

The flow's SDCs now add hold uncertainty where the estimate fell short, for the flow only (sign-off's modes and the partitions' views do not see it): 20 ps at the memories' clock pins in every level, and 25 ps between ``clk`` and ``axi_clk`` at the top.
In sign-off's own setting, 20 ps at the memory pins moves the lane's worst hold from -6.9 to -26.9 ps, which is what repair will then have to cover.
A timing repair on the routed database stays available for the last misses, as a stage of its own.

The lane routed with these changes
----------------------------------

``lane-09`` is the lane built from RTL to GDS at ``7828271`` in the working tree (``make finish-cdm_lane NUM_CORES=4``, global route without overflow), with one full ``signoff run``.
It has the new grid, the memory clock pins on their nearest leaf buffer and the flow's 20 ps of hold margin at memory clock pins. The lane's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-08``
     - ``lane-09``
   * - setup, func, slow corner
     - +62.1 ps
     - +65.4 ps
   * - hold, worst corner
     - -6.9 ps, 31 memory data pins
     - -1.0 ps, 1 scan input (``u_power/pwr_sum[12]/SI``)
   * - static drop, VDD and VSS
     - 1.24%, 1.22%
     - 0.31%, 0.26%
   * - clock pins over 60 ps at TT
     - 24, worst 111.9 ps
     - 1, 69.9 ps (``u_fft/u_stage1/g_general.difference_i[5]/CLK``)
   * - hold buffers added after the tree
     - 2,452 (``lane-06``)
     - 2,996

The drop came out close to the 0.3% that the comparison above gave, and DRC passed.
``runs/cdm_lane-final.png`` shows ``lane-09``.
The run's verdict was FAIL on two items that are not misses of the design: the pending drop row, which no longer matched a miss, and the record check, because the bench's workload now runs 57,197 cycles where ``runs/signoff.csv`` holds 46,769.
