Fifth clean make signoff
========================

``make signoff`` ran from a clean checkout at ``ac0e14f`` with ``NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=7 SIGNOFF_CORES_cdm_top_eco=7 SIGNOFF_JOBS=4 ECO_CORES=4``.
It built and signed off both databases, the frozen one (``lane-16``, ``cancel-13``, ``top-15``) and the ECO (``lane-eco-04``, ``top-eco-03``), and ran the own checks on each.
Every step ran once and passed, in 2 h 49 min on the 15-core machine::

    SIGNOFF PASS cdm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_cancel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cdm_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cdm_top_eco (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
    signoff: every step ran and passed

Both tops are open on one item, the ``tool:`` row of M4.W.3 (6,110 markers each).
``scripts/nested_pads.py`` found all 6,110 markers of each top on the M4 pads of the partitions' M4-M5 vias (``VIA_via4_5*``) inside ``cdm_lane`` and ``cdm_cancel``, and exited 0.
The lane's results equal ``lane-15``'s: its DEF is the same byte for byte, since its flow did not change.

What changed since the fourth run
---------------------------------

The fourth run (``143fba5``) left three slew pins at the top and 0.1 ps of flat hold missing inside the cancellation partition.

Slew.
All three pins were on one net, ``smp_data[30]``, from the cancellation's output pin to two buffers 100 um away at the top (157.6 ps at SS).
The cancellation's outputs carried 5 fF in its constraints and had no limit of their own, and this driver also carries 18 fF inside the partition.
The cancellation now gets the lane's treatment (``28336de``, ``ac0e14f``): loads from the largest top wire of each output group (``smp_*`` 16 fF, ``cfg_rdata`` 12, ``res_*`` 10, ``scan_out`` 6), the top's 150 ps at its pins, and output buffers at least ``BUFx4`` and within 20 um of their pins.
The trial of ``28336de`` (``cancel-12``) showed why the last step was needed: ``smp_chirp[1]`` reached 159 ps from a ``BUFx2`` 37 um from its pin.
In this run 38 buffers moved and 347 were upsized, and no pin at any level exceeds its limit.

Flat hold.
Flat timing read a cancellation scan link 2.7 ps worse than the partition alone.
The cancellation now repairs hold to 15 ps instead of 10. At 20 the repair after the tree stalled at -59 ps on a register file's write data and gave up at -15 ps (``cancel-12``'s first attempt), so 15 was taken.
Flat hold now has 3.0 ps at FF, on the top's own input register ``u_cube_input.beat_valid`` from the port ``cube_valid``, and nothing inside a partition comes near it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-14`` (``143fba5``)
     - ``top-15`` (``ac0e14f``)
     - ``top-eco-03`` (``ac0e14f``)
   * - setup, func, SS / TT / FF
     - +24.9 / +147.9 / +213.0 ps
     - +18.2 / +152.8 / +218.1 ps
     - +18.2 / +152.8 / +218.1 ps
   * - hold, func, SS / TT / FF
     - +15.6 / +14.5 / +5.3 ps
     - +18.4 / +13.2 / +3.4 ps
     - +18.4 / +13.2 / +3.4 ps
   * - setup and hold, shift, SS and FF
     - +5,307 ps, +5.3 ps
     - +5,295 ps, +5.7 ps
     - +5,302 ps, +5.7 ps
   * - port skew, SS
     - 44.0 ps
     - 36.6 ps
     - 36.6 ps
   * - slew pins over 150 ps, SS
     - 3
     - 0
     - 0
   * - static drop
     - 2.27%
     - 2.28%
     - 2.28%
   * - M4.W.3 markers (``tool:`` row)
     - 6,110
     - 6,110
     - 6,110
   * - cells, utilisation
     - 21,291, 82.0%
     - 22,313, 82.0%
     - 22,313, 82.0%

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-16``
     - ``cancel-13``
     - ``lane-eco-04``
   * - setup, func, SS / FF
     - +35.5 / +173.1 ps
     - +11.3 / +198.2 ps
     - +14.3 / +172.5 ps
   * - hold, func, SS / FF
     - +26.0 / +12.5 ps
     - +33.1 / +10.1 ps
     - +25.9 / +9.3 ps
   * - setup and hold, shift, SS and FF
     - +5,423 ps, +12.5 ps
     - +5,423 ps, +10.1 ps
     - +5,426 ps, +9.3 ps
   * - port skew, SS
     - 21.4 ps
     - 30.6 ps
     - 25.8 ps
   * - static drop
     - 0.31%
     - 0.29%
     - 0.30%
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells, utilisation
     - 46,129, 54.7%
     - 50,664, 61.5%
     - 49,055, 57.0%
   * - die
     - 96.768 x 191.16 um, 18,498 um2
     - 146.016 x 90.18 um, 13,168 um2
     - as ``lane-16``

The top's die is 395.928 x 298.62 um (118,232 um2, aspect 1.326) in both databases.
The cancellation gave up 3.4 ps of setup against ``cancel-11`` (+14.7 ps), on a path from the sequencer through the bank's high-fanout select to a generator's sum register, which the output changes do not touch. The higher hold margin added 2,013 cells; we have not traced whether they cost this path its 3.4 ps.

Own checks
----------

Flat timing (``scripts/flat_timing.sh``), worst slack in ps, identical for both databases in func:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow / typical / fast
     - +11.3 / +152.8 / +217.6
     - +18.4 / +13.2 / +3.0
   * - shift, slow / typical / fast (frozen)
     - +2,120 / +3,161 / +3,718
     - +18.4 / +13.2 / +6.7
   * - shift, slow / typical / fast (ECO)
     - +1,614 / +2,759 / +3,379
     - +18.4 / +13.2 / +6.7

Scan shift passed on every chain: lane chain 1 of 2,240 flops (2,564 in the ECO lane), cancellation chain 1 of 2,951, and the top's 13 chains with the partitions' netlists inside.
The four-state reset simulation passed on the frozen and the patched tree.
The metrics (``scripts/metrics.py``) met all 14 limits in both databases: SLVT 0.3% of 257,493 cells (269,197 with the ECO lanes), channels 11.88 and 2.16 um, gate period 14,991 cycles and loop 29 (ECO 14,999 and 31).

Not done in this run
--------------------

- The ECO configurations carried no ``[[rebuilt]]`` entry yet, since their views were written from this run's databases (``24c3a97``). The release runs on those databases compare them.
- ``signoff run --release`` ran after this run, at the release commit, and its results are in the README.
