Eighth clean make signoff: the release 1.1 run
==============================================

``make signoff`` ran once, to its end, from a fresh clone at ``ff3ccba``, placed beside the locked limits so that ``lock`` was judged, with an empty ``build/``, between 14:04 and 18:11 (4 h 6 min 47 s of wall time, peak resident set 17.5 GB in one process)::

    make signoff NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=5 \
      SIGNOFF_CORES_cdm_top_eco=5 SIGNOFF_JOBS=3 ECO_CORES=4 SIGNOFF_RELEASE=1

``ff3ccba`` holds the stamp fix of ``a1be822``; from ``79aab44``, the seventh run's commit, to ``ff3ccba`` only the stamp recipes (``Makefile``, ``mk/eco.mk``) and the docs and run records changed, not the flow, the design or the checks.
``SIGNOFF_JOBS`` was 3, one fewer than in the seventh run, so that at most three jobs (two detailed routes and a sign-off run, say) shared the 47 GB.
Beside it ran only the layout pictures and the hand-off views below, each started once its inputs were final, and, from 17:58 to 18:09, while the ECO top's ``--release`` run alone was left, ``.ci/run`` in a clone of its own (passed in 643 s).

Memory
------

The lane's and the cancellation's detailed routes ran together (about 15 GB each at 14:44; the lane's ended at 14:49, the cancellation's at 15:08).
A watch script outside the make would have paused (``SIGSTOP``) any ECO openroad process above 6 GB while the cancellation's route ran, since in the seventh run that overlap had ended in the OOM killer. It paused nothing: the ECO lane's route started at 15:12, after the cancellation's had ended.
The highest use seen, sampled every 30 s, was 37.1 GB at 16:06, the top's detailed route beside the ECO lane's two sign-off runs.

The make's own order cost time: once the cancellation was finished (15:11) and its views written (15:16), the free slots went to the ECO lane and to the cancellation's two sign-off runs, and the top's flow waited for one until about 15:29.

Steps
-----

The make's own summary::

    signoff: signoff-cdm_lane: exit status 0
    signoff: signoff-cdm_cancel: exit status 0
    signoff: signoff-cdm_top: exit status 0
    signoff: signoff-cdm_lane_eco: exit status 0
    signoff: signoff-cdm_top_eco: exit status 0
    signoff: scan-shift: exit status 0
    signoff: flat-timing: exit status 0
    signoff: metrics: exit status 0
    signoff: check-xcheck: exit status 0
    signoff: pads-diff: exit status 0
    signoff: pad-rules: exit status 0
    signoff: eco-scan-shift: exit status 0
    signoff: eco-flat-timing: exit status 0
    signoff: eco-metrics: exit status 0
    signoff: eco-xcheck: exit status 0
    signoff: eco-routing-diff: exit status 0
    signoff: release-cdm_lane: exit status 0
    signoff: release-cdm_cancel: exit status 0
    signoff: release-cdm_top: exit status 0
    signoff: release-cdm_lane_eco: exit status 0
    signoff: release-cdm_top_eco: exit status 0
    signoff: every step ran and passed

No stage was built twice: the make's log holds each flow stage's command once for each level (synthesis also once for the ECO tree and once for the ECO logic, which are configurations of their own), and each view session once.
The ECO lane's route ran twice, its own restart after DRT-1231 (below).

Partitions and ECO lane
-----------------------

::

    SIGNOFF PASS cdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
    SIGNOFF PASS cdm_cancel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_cancel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
    SIGNOFF PASS cdm_lane_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cdm_lane_eco: 31 passed; not applicable: antenna, levels, faults                         (--release)

The runs are ``lane-19``, ``cancel-16`` and ``lane-eco-07``.
Each of their figures (104, 104 and 109) equals the seventh run's (``lane-18``, ``cancel-15``, ``lane-eco-06``) but the RTL simulation's wall time, in both the ``--record`` and the ``--release`` run, and ``--record`` left ``runs/signoff.csv`` as committed.

.. list-table::
   :header-rows: 1

   * - level
     - func setup / hold
     - shift setup / hold
     - port skew
     - slew pins
     - drop
     - DRC (stock)
     - utilisation
     - die
   * - ``cdm_lane`` (``lane-19``)
     - +35.5 / +12.5 ps
     - +5,422.5 / +12.5 ps
     - 21.4 ps
     - 0
     - 0.31%
     - 0 (20,602)
     - 54.7%
     - 96.768 x 191.16 um
   * - ``cdm_cancel`` (``cancel-16``)
     - +11.3 / +10.1 ps
     - +5,423.2 / +10.1 ps
     - 30.6 ps
     - 0
     - 0.29%
     - 0 (18,823)
     - 61.5%
     - 146.016 x 90.18 um
   * - ``cdm_lane_eco`` (``lane-eco-07``)
     - +14.3 / +9.3 ps
     - +5,425.8 / +9.3 ps
     - 25.8 ps
     - 0
     - 0.30%
     - 0 (20,896)
     - 57.0%
     - 96.768 x 191.16 um
   * - ``cdm_top`` (``top-18``)
     - +18.2 / +3.4 ps
     - +5,295.2 / +5.7 ps
     - 36.6 ps
     - 0
     - 2.28%
     - 0 (273,653)
     - 82.0%
     - 395.928 x 298.62 um
   * - ``cdm_top_eco`` (``top-eco-06``)
     - +18.2 / +3.4 ps
     - +5,302.4 / +5.7 ps
     - 36.6 ps
     - 0
     - 2.28%
     - 0 (274,000)
     - 82.0%
     - 395.928 x 298.62 um

Setup is at the slow corner and hold the least of the three corners (the fast one everywhere); slew pins are the pins over the SDC's limit at any corner.

The ECO lane's route restarted once after DRT-1231, on ``u_despread/out_sample[22]``'s scan enable as in the sixth and seventh runs, and the ECO routing comparison gave the seventh run's line::

    frozen nets 46464: wires identical 46269, changed 195, gone 0; new nets 2926

Tops
----

The top (``top-18``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3711 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  drc          3 of 3 items passed, 3689 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     (--release)

This is the top's ``--record`` run that the seventh run lost to the OOM killer.
Each of its 148 figures equals ``top-16``'s (release 1.0, ``b348f13``) but two: DRC markers beyond the stock rules, 6,110 (all M4.W.3) there and 0 here, and the RTL simulation's wall time.
The ``--release`` run's figures equal the ``--record`` run's, and those of the seventh run's ``--release`` run (``top-17``), but the wall time, and ``--record`` left ``runs/signoff.csv`` as committed.
The deck found no marker beyond the stock rules in either run (273,653 stock markers).

The ECO top (``top-eco-06``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 104 s
    PASS  drc          3 of 3 items passed, 3625 s
            note: 274000 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdm_top_eco: 31 passed; not applicable: antenna, faults, record

    PASS  drc          3 of 3 items passed, 3350 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS cdm_top_eco: 32 passed; not applicable: antenna, faults                                   (--release)

Each of the 153 figures of the ``--record`` run equals the seventh run's (``top-eco-05``) but the RTL simulation's wall time, and so ``top-eco-04``'s (release 1.0) but that and the DRC count, from 6,110 to 0.
``frozen`` found nothing changed in the top, and ``rebuilt`` found the committed ECO top views equal to the ones this run built.

Memory pad stage
----------------

``make pad-rules``::

    pad_rules: the deck ran 258 rules on .../build/pads/rules/pads.gds
    pad_rules: the stock via breaks M4.W.3, the new via breaks no rule

``make pads-diff``::

    cdm_lane    outside VIAS and SPECIALNETS: 951893 and 951893 lines, identical
                SPECIALNETS: 2 nets, 89136 shapes; 6325 shapes with a replaced via; nets that differ otherwise: none
    cdm_cancel  outside VIAS and SPECIALNETS: 1104553 and 1104553 lines, identical
                SPECIALNETS: 2 nets, 71274 shapes; 1056 shapes with a replaced via; nets that differ otherwise: none
    cdm_top     outside VIAS and SPECIALNETS: 536275 and 536275 lines, identical
                SPECIALNETS: 2 nets, 150971 shapes; 10952 shapes with a replaced via; nets that differ otherwise: none

Own checks
----------

Scan shift passed on every chain of both databases (``SCAN SHIFT PASS``: lane, cancellation and top, 2 + 2 + 13 chains; ECO lane and ECO top).
The four-state reset simulations of both databases passed.

Flat timing of the frozen database (``scripts/flat_timing.sh``)::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count unconstr  seconds  result
    func   slow          11.3         0.0      0      18.4         0.0      0        0      136  met
    func   typical      152.8         0.0      0      13.2         0.0      0        0      136  met
    func   fast         217.6         0.0      0       3.0         0.0      0        0      143  met
    shift  slow        2120.2         0.0      0      18.4         0.0      0        0      135  met
    shift  typical     3161.2         0.0      0      13.2         0.0      0        0      141  met
    shift  fast        3718.0         0.0      0       6.7         0.0      0        0      142  met
    Result: pass

Flat timing of the ECO database: the same slack in func and in shift hold, and shift setup +1,614.2 ps (slow), +2,758.7 ps (typical) and +3,378.6 ps (fast), as in the seventh run::

    shift  slow        1614.2         0.0      0      18.4         0.0      0        0      154  met
    Result: pass

``scripts/metrics.py`` on the frozen database, with the bench of ``top-18``::

    cdm_lane            46,129          75        0.2%          met      5           0    17,881             54.7%               44.0%
    cdm_cancel          50,664         186        0.4%          met      2           0    12,662             61.5%               59.7%
    cdm_top             22,313         258        1.2%          met      4           5   116,736             82.0%               12.5%
    block, every copy  257,493         744        0.3%          met     26
    gate_cycles                14,991     at most 15,200     met
    loop_cycles                    29        at most 200     met
    metrics: all 14 limits met

On the ECO database::

    cdm_lane            49,055         103        0.2%          met      5           0    17,881             57.0%               46.7%
    block, every copy  269,197         856        0.3%          met     26
    gate_cycles                14,999     at most 15,200     met
    loop_cycles                    31        at most 200     met
    metrics: all 14 limits met

Results against the seventh run
-------------------------------

Each level's ``6_final.def``, the ECO lane's included, equals, byte for byte, the seventh run's, which equal the ones that the pad stage gave on the release 1.0 databases.
The pictures that ``make report-final-LEVEL`` drew from this run (lane, cancellation, top and ECO lane) equal the committed ones byte for byte; the pads are too small to show.

Hand-off views
--------------

Inside ``make signoff`` the ECO levels' views were built from this run's databases, and ``rebuilt`` passed in both ECO configurations: the committed ``views/cdm_lane_eco/`` and ``views/cdm_top_eco/`` equal them byte for byte, so none was replaced.
``make -j2 views-frozen`` and then ``make -j2 views`` in the same clone, started once the top was finished, wrote the whole hand-off set of every level of both databases under ``build/handoff/`` (GDS, netlist, LEF, and Liberty and SPEF at three corners, one session a corner; SDC of both modes), without rebuilding a stage.
The cancellation's ECO set equals its frozen set but for the SPEF files' date lines.
