Second sign-off from a clean checkout
=====================================

``make signoff`` ran once, as one command, in a fresh clone at ``2bec3ac`` with an empty ``build/``::

    make signoff NUM_CORES=6 NUM_CORES_cdm_cancel=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=11 SIGNOFF_JOBS=4

It started at 15:22 and ended at 20:31 (5 h 09 min of wall time).
The runs are ``lane-08``, ``cancel-07`` and ``top-07``.
Every step ran. Two of them failed::

    signoff: signoff-cdm_lane: exit status 0
    signoff: signoff-cdm_cancel: exit status 0
    signoff: signoff-cdm_top: exit status 2
    signoff: scan-shift: exit status 0
    signoff: flat-timing: exit status 2
    signoff: metrics: exit status 0
    signoff: check-xcheck: exit status 0

``lock`` reported N/A in the clone, as in the first clean run, because there were no locked limits there to compare.

A fourth ordering fault
-----------------------

The top's sign-off this time waited for both partitions' runs and counted their power (251.4 mW, drop 3.81%), so the fault of the first clean run is gone.

The flat-timing step showed another one.
Its own make found every stage of the top out of date and started to build the top again from synthesis, at 19:10, while the top's sign-off was running::

    cdm_top synth: inputs changed
    cdm_top place: inputs changed
    ...
    cdm_top finish: inputs changed

The top was synthesized at 15:22, before any partition existed, which the flow allows: without views it reads the partitions' RTL for their ports.
Its stamps were taken then too. The settings that a stamp holds name the files that each stage reads, and once the views exist those include the views and no longer the partitions' RTL.
So every later make saw new settings for every stage of the top.

We stopped that rebuild during its global routing (19:43), to keep the top that sign-off was judging, and ran ``scripts/flat_timing.sh`` by hand on the finished ``top-07`` files (results below).
The top's sign-off had read its synthesized netlist at 19:10:09, before the rebuild wrote a new one at 19:11:24. The rebuild reached no ``6_final`` file.
``908a3bb`` makes every stamp of the top, and its synthesis, wait for the views. ``make check`` synthesizes the top without views as a variant of its own (``early``), and ``.ci/run`` passed with that change in 1,557 s.
The fix has not yet been through a whole ``make signoff``.

Results
-------

The partitions came out exactly as in the first clean run, although the cancellation ran with eight threads instead of six.
The top did not. ``top-06`` was synthesized with the views present and ``top-07`` without them, and their netlists differ (12,544 and 12,581 cells at synthesis).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-07`` / ``cancel-06`` / ``top-06``
     - ``lane-08`` / ``cancel-07`` / ``top-07``
   * - setup, func, slow corner
     - +62.1 / -12.0 / +10.4 ps
     - +62.1 / -12.0 / +19.3 ps
   * - hold, func, worst corner
     - -6.9 / +0.05 / -18.1 (slow) ps
     - -6.9 / +0.05 / -1.0 (fast) ps
   * - static drop, VDD
     - 1.24 / 0.61 / 3.81%
     - 1.24 / 0.61 / 3.81%
   * - slew pins over 150 ps at the slow corner, top
     - 49
     - 14
   * - clock pins over 60 ps at TT
     - 24 / 13 / 0
     - 24 / 13 / 1
   * - port skew, worst, against 47 ps
     - 25 / 72 / 58 ps
     - 25 / 72 / 37 ps
   * - DRC and router markers
     - 0 / 0 / 0
     - 0 / 0 / 0

Sign-off lines of the top::

    fail hold/func/FF: -0.001026 ns (at least 0), u_residual.slot_write[0]$_SDFF_PN0_/QN to u_residual.g_slot[0].g_half[1].u_sram.u_macro/we_in; 1 of 7111 endpoints miss
    fail clocks slew/func/TT: 74.639 ps (at most 60), u_detect.bin_4[3]$_DFF_P_/CLK; 1 of 2889 pins over
    fail electrical slew/func/SS: 14 pins over; worst _20777_/B 0.5295 ns (at most 0.15), _21026_/B 0.3851 ns (at most 0.15)
    fail drop/VDD: 3.8111 % (at most 2.5), 26.7 mV at u_cancel (169.344, 49.497)
    fail pending/hold/*/SS: nothing fails under the pending row cdm_top:slack:hold/*/SS: remove the row
    fail pending/port_skew/*: nothing fails under the pending row cdm_top:clocks:port_skew/*: remove the row

The verdict was FAIL rather than OPEN because two misses were new and two pending rows no longer matched a miss. ``signoff/pending`` now follows these runs.
The two worst slew pins are inputs of gates on the ``scan_mode`` net. The top's SDC holds ``scan_mode`` by case analysis, and repair leaves such a net alone, so it stayed one long unbuffered wire (530 ps).
The top's registers now see a mean ``clk`` arrival of 578 ps at the slow corner, against 700 ps in ``top-06``.
DRC passed on 240 windows in 4,874 s on eleven jobs.

Flat timing
-----------

``scripts/flat_timing.sh`` by hand on ``top-07`` and the partitions' final netlists and SPEF::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count
    func   slow          -8.2       -18.3      5     -33.2      -154.9     29
    func   typical      189.6         0.0      0     -26.1     -1659.1    150
    func   fast         247.4         0.0      0     -31.4     -3482.4    327
    shift  slow        2341.2         0.0      0     -16.4       -16.4      1
    shift  typical     3339.8         0.0      0      -8.1       -56.3     25
    shift  fast        3851.0         0.0      0     -14.3      -780.2    219

The setup misses are the cancellation's own five paths.
The hold misses start at the top's input ports (``amp_ready``, ``scan_in``), whose budgets flat timing counts from the mean ``clk`` arrival of every register, 513.7 ps at the slow corner, where the top's own registers have 578.3 ps.

Own checks
----------

- Scan shift passed on every chain (lane 73 s, cancellation 98 s, top 195 s).
- The four-state reset simulation passed.
- Design metrics: all 14 limits met.
- Mutants at the top: 26 of 30 and 17 of 20. These runs used the bench of ``2bec3ac``. The bench of ``cf18b73`` catches 30 of 30 and 20 of 20 in the cancellation's draw and 30 of 30 and 19 of 20 in the lane's, and lengthens the workload from 46,769 to 57,197 cycles, so the next run's record check will see that figure move.
