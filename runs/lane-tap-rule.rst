Taps around the lane's keep-out strip
=====================================

The early sign-off run on lane-04 failed the tap rule::

    fail tapped_rows: 2.3358 % (at most 2), of the rows lie over 30 um from a tap, as a row at (89.208, 36.72)

Cause
-----

The keep-out strip is a hard placement blockage. The tap step fills it with
taps like every other row, and the detailed placer then fails its rows check
on them (DPL-0004, placed in rows check failed). A test tap put inside the
strip of a legal database failed ``check_placement`` the same way. So the taps
in the strip were removed. The strip reached the east core edge, which also
took the rows' end caps, and the east part of its 112 rows was left more than
30 um from any tap.

Fix
---

The strip now lies on whole rows and sites and stops four sites short of the
east core edge, so the end caps there stay. The tap hook removes the taps
inside any hard blockage and puts one against each side of it in every row
that it covers: 56 removed and 224 added in the lane. No point of the strip is
then more than about 16.5 um from a tap.

.. list-table::
   :header-rows: 1

   * - run
     - taps in the strip's rows
     - tapped_rows
     - strip
   * - lane-04
     - none east of the strip
     - FAIL, 2.34% of rows
     - 999 um2, empty
   * - lane-05
     - both sides of the strip
     - PASS
     - 999 um2, empty

The early run on lane-05 passed placement, constraints, exceptions and SDC,
and reported that the pending row for this item no longer covers a failure.
Placement moved enough with the new taps that lane-05's ``scan_en`` paths
missed by 13.9 ps (see the record of the setup repair).
