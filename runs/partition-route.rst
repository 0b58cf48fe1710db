First routing of the partitions
===============================

Both partitions were taken from placement through the clock tree, routing and GDS at commit ``dfbb3aa`` (runs ``lane-06`` and ``cancel-05``), and each had one full sign-off run on the result.
The figures below are sign-off's, with its own extraction, unless a line says otherwise.

Clock tree
----------

The first tree of the lane was stopped after its repair step had spent several minutes on 3,935 endpoints at -221 ps.
All of them were ``SE`` pins, reached from ``scan_en`` with the functional 943 ps and a 630 ps input budget::

    210* | ... | -95.744 | -95.7 | -256629.5 | 3935 | u_fft/u_stage1/index[1]$_SDFF_PN0_/SE

The shift mode times ``scan_en`` at 10 ns, so the flow SDC of each partition now makes it a false path for setup only, while hold repair still covers it.
The same exception went into the top's flow SDC once the routed partitions' views asked about 2.6 ns for their enable trees.

With the memory clock pins on the register tree, the lane came out of the tree at +28.2 ps setup and the cancellation at +1.6 ps, both after hold repair.
Hold repair added 2,452 buffers in the lane and 6,190 in the cancellation, most of the latter on scan links (floorplan document, Clock tree).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-06``
     - ``cancel-05``
   * - setup WNS, func SS (ps)
     - +23.9
     - -17.2 (12 endpoints)
   * - hold WNS, func FF (ps)
     - +1.5
     - +3.2
   * - setup WNS, shift SS (ns)
     - +5.44
     - +5.46
   * - clock latency SS / skew (ps)
     - 239 / 36
     - 264 / 47
   * - worst clock pin slew, TT (ps)
     - 67.1
     - 56.8
   * - placed cells / utilisation
     - 42,356 / 53.3%
     - 49,814 / 61.1%
   * - router and DRC markers
     - 0 / 0
     - 0 / 0
   * - power (mW)
     - 45.2
     - 36.8
   * - static drop, worst rail
     - 1.24%
     - 0.85%
   * - verdict
     - FAIL
     - FAIL

Equivalence, RTL match, LVS, DRC, routing, macros, placement, bench, coverage and mutants passed at both levels.
What failed is listed in ``signoff/pending``:

- Static drop at both levels, above the 0.5% share.
- In the lane, 69 pins over the 320 ps slew limit, all loads of two rotator nets driven by an INVx1 at fanout 24, and 4 clock pins at 67 ps against 60 ps at TT.
- At both levels, ``scan_out`` is driven straight from the last register of its chain, because the chains are stitched after the flow buffers its ports.
- In the cancellation, 12 setup endpoints at up to -17.2 ps, from ``u_sequencer/select_cycle`` into the generator sums.
- The cancellation's gate-level bench stops at its first cycle, on the lanes' RTL assertion ``one_bin_a_cycle``, which compares against cycles before the first reset when every register starts at random.

Post-route ECO
--------------

A scripted ECO on the routed databases was tried for the slew and ``scan_out`` items (buffers at the two ports, ``repair_design`` with a 30% slew margin, one hold buffer in the lane and two in the cancellation).
Its incremental detailed route did not keep the existing wiring: after 10 minutes it reported 649,283 markers at 60% of the lane.
It was stopped and withdrawn, so the figures above are from the databases before it.
The port buffers and a tighter slew margin belong in the flow before routing in the next pass, together with a denser M5 grid over the memories.
