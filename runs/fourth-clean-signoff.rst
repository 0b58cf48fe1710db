Fourth clean make signoff
=========================

``make signoff`` ran from a clean checkout at ``143fba5`` with ``NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=11 SIGNOFF_JOBS=4``.
Its levels are ``lane-15``, ``cancel-11`` and ``top-14``.
The cancellation's detailed route was killed by the kernel (signal 9) while other jobs filled the machine's memory, so ``make signoff`` was started again in the same folder and went on from that stage; every other step ran once.
The run at ``a3001e3`` before it (``lane-14``, ``cancel-10``, ``top-13``) is in the closure trials record.

Sign-off's lines::

    SIGNOFF PASS cdm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_cancel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cdm_top (not signed off): 25 passed; failed: clocks; open: drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail pending/port_skew/*: nothing fails under the pending row cdm_top:clocks:port_skew/*: remove the row
    fail slew/func/SS: 3 pins over; worst place9490/A 0.1576 ns (at most 0.15), place9487/A 0.1576 ns (at most 0.15)
    fail rule/M4.W.3: 6110 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The top's only failure is the pending row of port skew, which no longer fails (44.0 ps against 47.15 ps), and the row is removed.
The own steps: scan shift, metrics and the four-state reset simulation passed; flat timing missed hold by 0.1 ps at FF on one scan link inside the cancellation partition.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-10``
     - ``top-13`` (``a3001e3``)
     - ``top-14`` (``143fba5``)
   * - setup, worst, SS
     - +7.4 ps
     - +20.2 ps
     - +24.9 ps
   * - hold, worst, FF
     - +1.5 ps
     - +5.6 ps
     - +5.3 ps
   * - port skew, SS
     - 65 ps
     - 48.4 ps
     - 44.0 ps
   * - slew pins over 150 ps, SS
     - 66
     - 22
     - 3
   * - M4.W.3 markers
     - 6,116
     - 6,116
     - 6,110
   * - static drop
     - 2.26%
     - 2.27%
     - 2.27%
   * - cells, utilisation
     - 22,433, 82.0%
     - 22,013, 82.0%
     - 21,291, 82.0%

The partitions: ``lane-15`` setup +35.5 ps, hold +12.5 ps, drop 0.31%, 46,129 cells, 54.7%, die 18,498 um2; ``cancel-11`` setup +14.7 ps, hold +2.6 ps, drop 0.34%, 48,651 cells, 60.2%, die 13,168 um2.
The top's die is 118,232 um2.

Flat timing (``scripts/flat_timing.sh``), slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func, shift
     - slow
     - +14.7, +1830.8
     - +15.6, +15.6
   * - func, shift
     - typical
     - +148.0, +2938.7
     - +11.2, +11.2
   * - func, shift
     - fast
     - +213.2, +3535.1
     - -0.1, -0.1

The hold margin sits inside the cancellation partition, on the scan link from ``u_cancel/g_generator[2].u_generator/phases_q[4]`` to the SI of ``u_cancel/u_sequencer/phase[0][20]``.
The partition alone has +2.6 ps there; in flat timing the partition's clock arrives with the top's tree and the link loses 2.7 ps.

Not done in this run: ``scripts/nested_pads.py`` was not run on ``top-14``'s markers, and the layout pictures in ``runs/`` are still those of earlier runs.
