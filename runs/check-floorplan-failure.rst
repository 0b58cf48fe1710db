Floorplan check on bad databases
================================

The floorplan and scan check must fail on a bad input, so it was run on three
databases that break a rule.

Rotated macro
-------------

A copy of the cancellation's placed database (cancel-01) had
``u_store/u_store_low/u_macro`` turned to R90 in a scratch OpenROAD session
(``setOrient R90``) and written out again. The check failed on that item alone
and exited with status 1::

    PASS utilisation: 54.4% of 12662 um2 core, target 55% +- 4, 0 unplaced
    FAIL macros: not R0 or MY, not fixed or outside the core: {u_store/u_store_low/u_macro R90 FIRM}
    PASS pin_sides: 724 signal pins, 0 off their side , 0 without a stated side
    check_floorplan: 1 failed

Taps in the keep-out strip
--------------------------

An early lane database, made before the tap cells inside the keep-out strip
were removed, failed the strip item::

    FAIL keep_out_strip: 999 um2 at (62.2 36.8)-(95.3 67.1), 170 cells inside PHY_EDGE_ROW_132_2_Right_519 ...

The same taps also stopped detailed placement (DPL-0004, placed in rows check
failed), which is why the tap step's hook now removes them.

Missing database
----------------

With ``CHECK_ODB`` naming a file that does not exist the check reports the
database item as failed and exits with status 1::

    FAIL database: no readable database in CHECK_ODB
    check_floorplan: 1 failed

Broken chain and misplaced pin
------------------------------

A copy of cancel-03 had the SI pin of ``g_generator[0].u_generator/carry_q[11]``
disconnected and the pin of ``res_rd`` moved from the west to the east edge.
Both items failed and the check exited with status 1::

    FAIL pin_sides: 724 signal pins, 1 off their side {res_rd not on west}, 0 without a stated side
    FAIL scan: 5969 registers, 0 without scan , 0 without scan_en, chains 2984/961, 2024 off chain, {chain 1 reaches a non-scan driver after 961 registers}
    check_floorplan: 2 failed

Not tried: a register left without its scan twin, a missing keep-out strip and a
routing layer above M6. Those items were only seen to pass.
