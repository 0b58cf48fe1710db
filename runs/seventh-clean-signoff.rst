Seventh clean make signoff, at release 1.1
==========================================

``make signoff`` ran from a fresh clone at ``79aab44``, placed beside the locked limits so that ``lock`` was judged, with ``NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=5 SIGNOFF_CORES_cdm_top_eco=5 SIGNOFF_JOBS=4 ECO_CORES=4 SIGNOFF_RELEASE=1``.
The flows' thread counts are those of the sixth run; the sign-off runs had fewer threads, since each level now has two.
``SIGNOFF_RELEASE=1`` gives every level a ``signoff run --release`` beside its ``--record`` run.

This run did not end as one call, and the top's ``--record`` run was lost. The eighth run (``runs/eighth-clean-signoff.rst``), at ``ff3ccba``, ran the whole release run again as one call, and ``v1.1`` is tagged from it.

Attempts that did not finish
----------------------------

- A first clone at ``1e6a132`` passed ``--release`` to the ``--record`` runs. The lane's run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. That make was stopped, and ``79aab44`` gives the release runs steps of their own.
- The first ``make signoff`` in the clone at ``79aab44`` ran with ``SIGNOFF_JOBS=5`` and six threads for each top's runs. The cancellation's detailed route died 35 minutes in (``Command terminated by signal 9``, peak 17.7 GB), while the ECO lane's route (16 GB) and the lane's two sign-off runs held the rest of the 47 GB. The lane's ``--record`` and ``--release`` runs had passed. That make was stopped once the top's steps were given up (``Target 'step-signoff-cdm_top' not remade because of errors``).
- ``make signoff`` then ran again in the same clone with ``SIGNOFF_JOBS=4``. Every stage whose inputs were built stayed (the lane, the ECO lane and the cancellation up to its clock tree), the cancellation was routed again from its global route, and the steps started. The figures below are from that call and from the runs by hand listed after it.

So the release run is one clone and two ``make signoff`` calls, not one: the stages that the first call finished were not built twice.

The second call did not end either.
When the top's GDS was written (11:53), the steps that waited for it started together, each a make of its own, and each recomputed the partitions' stamps into the same ``.settings`` and ``.new`` files.
Their settings mixed, every stamp of the lane and of the cancellation got a new date at 11:55 with unchanged content, and the eco-scan-shift, flat-timing and pads-diff steps began to build the finished lane and cancellation again, two of them in the cancellation's folder at once (``mv: cannot stat '.../1_synth.tmp.log'``, ``Target 'flat-timing' not remade because of errors``).
At 12:14 that make was stopped, with every rebuilding process, while the tops' two sign-off runs went on.
The partitions' final results were not touched: ``5_route.odb`` and ``6_final.*`` kept their times of 08:45 and 10:51, and the lane, cancellation and top ``6_final.def`` equal, byte for byte, the ones that the stage gave on the release 1.0 databases (``runs/memory-pads.rst``).
``a1be822`` gives each stamp computation temporary files of its own. It was not tried in a whole ``make signoff``.

What was run by hand in the same clone after that, with the step's own command:

- ``signoff run signoff/cdm_top_eco.toml`` with ``--record`` and with ``--release`` (their steps had not started)
- the pads comparison of every level (``scripts/route_def.tcl`` and ``scripts/pad_stage_diff.py``, as ``make pads-diff``)
- flat timing of both databases and the ECO's scan shift (``scripts/flat_timing.sh``, ``scripts/scan_shift.sh``, as ``mk/flat.mk`` and ``mk/eco.mk`` call them)

The steps that ran to their end inside ``make signoff`` passed: the lane, cancellation and ECO lane's six sign-off runs, the frozen scan shift, ``pad-rules``, both four-state reset simulations and the ECO routing comparison.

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

Memory pad stage
----------------

``make pad-rules`` in the run::

    pad_rules: the deck ran 258 rules on .../build/pads/rules/pads.gds
    pad_rules: the stock via breaks M4.W.3, the new via breaks no rule

The pads comparison on this run's databases::

    cdm_lane    SPECIALNETS: 2 nets, 89136 shapes; 6325 shapes with a replaced via; nets that differ otherwise: none
    cdm_cancel  SPECIALNETS: 2 nets, 71274 shapes; 1056 shapes with a replaced via; nets that differ otherwise: none
    cdm_top     SPECIALNETS: 2 nets, 150971 shapes; 10952 shapes with a replaced via; nets that differ otherwise: none

At each level every line outside ``VIAS`` and ``SPECIALNETS`` was identical (951,893, 1,104,553 and 536,275 lines) and the only via added was ``via4_5_240_90_2_1_250_58``, and each comparison exited 0.

Own checks
----------

Flat timing, both databases, by hand in the clone (``scripts/flat_timing.sh``), the same slack as in the sixth run in all six modes and corners::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count unconstr  seconds  result
    func   slow          11.3         0.0      0      18.4         0.0      0        0      248  met
    func   fast         217.6         0.0      0       3.0         0.0      0        0      163  met
    shift  slow        2120.2         0.0      0      18.4         0.0      0        0      151  met     (ECO: 1614.2)
    shift  fast        3718.0         0.0      0       6.7         0.0      0        0      170  met
    Result: pass                                                                                      (ECO: pass)

The ECO's scan shift passed by hand through the ECO lane and the ECO top, and the frozen one inside ``make signoff``.
``scripts/metrics.py`` met all 14 limits on both databases (loop 29 and 31 cycles, gate period 14.137 and 14.144 us against 14.334 us), from the tops' ``--record`` benches of this run.

Tops
----

The top's ``--release`` run, which ``make signoff`` had started and which went on after that make was stopped, passed (``top-17``)::

    PASS  drc          3 of 3 items passed, 4155 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every one of its figures equals ``top-16``'s but two: DRC markers beyond the stock rules fell from 6,110 (all M4.W.3) to 0, and the RTL simulation's wall time.
So setup +18.2 ps and hold +3.4 ps in func, shift setup +5,295.2 ps and hold +5.7 ps, port skew 36.6 ps, drop 2.28%, clock slew 32.5 ps, 273,653 stock markers, utilisation 82.0% and 22,313 cells.

The top's ``--record`` run did not finish.
With four top runs and flat timing on the machine, the kernel's OOM killer ended it at 7.3 GB while its DRC ran (``Out of memory: Killed process 18573 (python3)``), and there was no time left in the session to run it again.
Its figures would go into ``runs/signoff.csv``, where the release run found all 35 of the top's main figures unchanged.

The ECO top's two runs, started by hand in the clone at 12:15 after that make was stopped, both passed (``top-eco-05``)::

    PASS  drc          3 of 3 items passed, 4876 s
    SIGNOFF PASS cdm_top_eco: 31 passed; not applicable: antenna, faults, record
    PASS  drc          3 of 3 items passed, 4872 s
    SIGNOFF PASS cdm_top_eco: 32 passed; not applicable: antenna, faults            (--release)

``lock``, ``rebuilt`` (the committed ECO top views equal the ones this run built), ``frozen`` (nothing in the top changed) and ``levels`` passed in both.
Each of the 153 figures equals ``top-eco-04``'s but the DRC count, from 6,110 to 0, and the RTL simulation's wall time, and ``--record`` left ``runs/signoff.csv`` as committed.

What the release run lacks
--------------------------

- One ``make signoff`` that runs every step to its end: the steps after 12:14 were run by hand, or went on outside their make.
- The top's ``--record`` run.
- The frozen hand-off views (``make views-frozen``), not built, since a make on this clone's mixed dates would have rebuilt the partitions. The ECO views were built inside ``make signoff`` and equal the committed ones.

``v1.1`` is not tagged for those reasons.
