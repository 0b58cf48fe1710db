Sixth clean make signoff, at release 1.0
========================================

``make signoff`` ran from a fresh clone at ``b348f13``, the commit tagged ``v1.0``, with the fifth run's settings: ``NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=7 SIGNOFF_CORES_cdm_top_eco=7 SIGNOFF_JOBS=4 ECO_CORES=4``.
The fifth run was at ``ac0e14f``, and the commits between it and the tag changed ``make signoff`` (the ECO views step) and the ECO configurations (``[[rebuilt]]``), so this run is the release's own.
It built both databases from RTL, signed off every level with ``--record`` and ran the own checks; every step ran once and passed, in 2 h 58 min::

    SIGNOFF PASS cdm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_cancel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_lane_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN cdm_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cdm_top_eco (not signed off): 29 passed; open: drc; not applicable: lock, antenna, faults, record
    signoff: every step ran and passed

The runs are ``lane-17``, ``cancel-14``, ``top-16``, ``lane-eco-05`` and ``top-eco-04``.
Every figure of every level's report equals the fifth run's (``lane-16``, ``cancel-13``, ``top-15``, ``lane-eco-04``, ``top-eco-03``): slack in both modes at every corner, port skew, clock slew, drop, DRC and router markers, cells, utilisation, outline, power, bench cycles, coverage and mutants.
``--record`` left ``runs/signoff.csv`` as committed, since no figure changed.
Flat timing gave the same slack in all six modes and corners on both databases (func setup +11.3 ps at the slow corner, hold +3.0 ps at the fast one; shift hold +6.7 ps), and scan shift, the metrics and the four-state reset simulation passed on both.

What this run adds to the fifth:

- ``rebuilt`` ran and passed in both ECO configurations: the ECO views that ``make signoff`` built from this run's ECO databases equal the ones committed in ``views/``. In the fifth run the configurations had no ``[[rebuilt]]`` yet.
- M4.W.3 was run again, as every ``tool:`` row is: the same 6,110 markers at each top. ``scripts/nested_pads.py`` found 6,110 of 6,110 on the partitions' ``VIA_via4_5*`` pads in both tops' GDS and exited 0 (run by hand on this run's GDS and ``drc/violations.txt``).
- ``scripts/routing_diff.py``, committed after the tag, gave the ECO record's counts on this run's DEFs: 46,269 of 46,464 frozen nets with unchanged wires, 195 changed, 2,926 new.
- ``scripts/clock_insertion.py``, also committed after the tag, gives from this run's ECO flat timing the same table as the one in the integration notes.

The frozen hand-off set (``make views-frozen``) was built once on the fifth run's databases, after that run: GDS, netlist, LEF, Liberty and SPEF at three corners and both modes' SDC for each of the three levels, with every session ending without error. It was not built in this run, since ``make signoff`` builds only the ECO views.
