SLVT share from synthesis
=========================

The first placements of both partitions met setup at the slow corner with
room to spare, but the lane broke the limit of 32% SLVT cells.

Cause
-----

With LVT, RVT and SLVT all available, ABC maps each cone to the fastest cells
it finds and takes no account of leakage. The lane's netlist was 41% SLVT and
the cancellation's 32%. Global placement removes ABC's buffers, most of them
SLVT, which brought the cancellation down to 21%, but the lane stayed at 36%::

    share_SLVT_pct 36.2        (lane, after placement)
    FAIL slvt_share: 36.2% of 39210 cells, limit 32%

Fix
---

Synthesis now maps to LVT and RVT only (``*_ASAP7_75t_SL`` is added to the
synthesis run's don't-use list in the Makefile). SLVT stays available to the
repair steps, which use it only on paths that need it.

Without SLVT the functional paths still met setup at placement (worst
register-to-register slack +80.9 ps in the lane and -29.6 ps in the
cancellation), but nothing repaired setup during placement. The lane's worst
paths were then the ``scan_en`` tree, which the flow's SDC leaves free with a
330 ps input delay, and the cancellation missed by 29.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - SLVT share
     - WNS slow (ps)
     - TNS slow (ps)
     - cells
   * - lane-01
     - ``cdm_lane``
     - 36.2%
     - +102.3
     - 0
     - 39,210
   * - lane-02
     - ``cdm_lane``
     - 0.0%
     - -46.6 (``scan_en`` to SE)
     - -49,333
     - 39,422
   * - cancel-01
     - ``cdm_cancel``
     - 20.8%
     - +47.3
     - 0
     - 42,040
   * - cancel-02
     - ``cdm_cancel``
     - 0.0%
     - -29.6
     - -397
     - 42,296

lane-01 ran on RTL between commits c8c26e0 and 73e8983, with edits that were
not yet committed, so its figures do not compare exactly with lane-02. The
setup repair added after these runs is recorded separately.
