Seventh clean make signoff, at release 1.1
==========================================

``make signoff`` ran from a fresh clone at ``79aab44``, placed beside the locked limits so that ``lock`` was judged, with ``NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=5 SIGNOFF_CORES_cdm_top_eco=5 SIGNOFF_JOBS=4 ECO_CORES=4 SIGNOFF_RELEASE=1``.
The flows' thread counts are those of the sixth run; the sign-off runs had fewer threads, since each level now has two.
``SIGNOFF_RELEASE=1`` gives every level a ``signoff run --release`` beside its ``--record`` run.

Attempts that did not finish
----------------------------

- A first clone at ``1e6a132`` passed ``--release`` to the ``--record`` runs. The lane's run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. That make was stopped, and ``79aab44`` gives the release runs steps of their own.
- The first ``make signoff`` in the clone at ``79aab44`` ran with ``SIGNOFF_JOBS=5`` and six threads for each top's runs. The cancellation's detailed route died 35 minutes in (``Command terminated by signal 9``, peak 17.7 GB), while the ECO lane's route (16 GB) and the lane's two sign-off runs held the rest of the 47 GB. The lane's ``--record`` and ``--release`` runs had passed. That make was stopped once the top's steps were given up (``Target 'step-signoff-cdm_top' not remade because of errors``).
- ``make signoff`` then ran again in the same clone with ``SIGNOFF_JOBS=4``. Every stage whose inputs were built stayed (the lane, the ECO lane and the cancellation up to its clock tree), the cancellation was routed again from its global route, and every step ran. The figures below are from that run.

So the release run is one clone and two ``make signoff`` calls, not one: the stages that the first call finished were not built twice.

Partitions and ECO lane
-----------------------

::

    SIGNOFF PASS cdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
    SIGNOFF PASS cdm_cancel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_cancel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
    SIGNOFF PASS cdm_lane_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cdm_lane_eco: 31 passed; not applicable: antenna, levels, faults                         (--release)

``lock`` passed in every run, where the sixth run had it not applicable; ``--release`` adds ``record``, which passed.
The runs are ``lane-18``, ``cancel-15`` and ``lane-eco-06``.
Each of their 104 figures (109 for the ECO lane) equals the sixth run's (``lane-17``, ``cancel-14``, ``lane-eco-05``) but the RTL simulation's wall time, and ``--record`` left ``runs/signoff.csv`` as committed.
That includes DRC (0 markers beyond the stock rules, 20,602, 18,823 and 20,896 stock markers as before), drop (0.31%, 0.29% and 0.30%), port skew and every slack.
The frozen check and ``rebuilt`` passed on the ECO lane, which the run derived again from the new frozen lane with the ECO's scripts.
The ECO lane's route restarted once after DRT-1231 on the same pin as in the sixth run.
The pictures of the lane and the cancellation that ``make report-final-LEVEL`` drew from this run equal the committed ones byte for byte; the pads are too small to show.
