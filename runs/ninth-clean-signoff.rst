Ninth clean make signoff: the release 1.2 run
=============================================

``make signoff`` ran once, to its end, from a fresh clone at ``e877103``, placed beside the locked limits so that ``lock`` was judged, with an empty ``build/``, between 18:08 and 22:15 (4 h 6 min 47 s of wall time, peak resident set 17.2 GB in one process)::

    make signoff NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=5 \
      SIGNOFF_CORES_cdm_top_eco=5 SIGNOFF_JOBS=3 ECO_CORES=4 SIGNOFF_RELEASE=1

The settings are the release 1.1 run's (``runs/eighth-clean-signoff.rst``) and those of the dev builds ``lane-28``, ``cancel-27``, ``top-35``, ``lane-eco-11`` and ``top-eco-07`` (``runs/reset-entry-rebuild.rst``).
Beside it ran only a memory watch (below) and, once the frozen levels and the ECO lane were final, their layout pictures; the ECO top's picture and the census (``make census``) ran after it on the same build.

Memory and time
---------------

A watch script outside the make sampled memory every 30 s and would have paused (``SIGSTOP``) the newest openroad process of the run below 5 GB of available memory. It paused nothing.
The highest use seen was 34.4 GB at 19:24, the cancellation's detailed route beside the top's flow and the lane's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - ``cdm_lane`` GDS, then its two sign-off runs
     - 18:55, 19:13 and 19:15
   * - ``cdm_cancel`` GDS, then its two sign-off runs
     - 19:16, 19:31 and 19:34
   * - ``cdm_top`` GDS, then its two sign-off runs
     - 20:06, 21:03 and 21:08
   * - ``cdm_lane_eco`` GDS (one restart of the ECO route after DRT-1231), then its two sign-off runs
     - 20:19, 20:46 and 21:08
   * - ``cdm_top_eco`` GDS, then its two sign-off runs
     - 21:06, 22:14 and 22:15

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
    signoff: outline-check: exit status 0
    signoff: release-cdm_lane: exit status 0
    signoff: release-cdm_cancel: exit status 0
    signoff: release-cdm_top: exit status 0
    signoff: release-cdm_lane_eco: exit status 0
    signoff: release-cdm_top_eco: exit status 0
    signoff: every step ran and passed

No stage was built twice: each stage stamp of each level reported its inputs changed once (25 lines in the log, all from the empty build), and no stage ran again once the partitions' views existed.

Verdicts
--------

::

    SIGNOFF PASS cdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
    SIGNOFF PASS cdm_cancel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_cancel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
    SIGNOFF PASS cdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     (--release)
    SIGNOFF PASS cdm_lane_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cdm_lane_eco: 31 passed; not applicable: antenna, levels, faults                         (--release)
    SIGNOFF PASS cdm_top_eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS cdm_top_eco: 32 passed; not applicable: antenna, faults                                   (--release)

The runs are ``lane-29``, ``cancel-28``, ``top-36``, ``lane-eco-12`` and ``top-eco-08``.
In both tops ``levels`` passed in the same run as every other check, since the make starts a top's sign-off only once its partitions' own runs have ended.
``--record`` wrote ``runs/signoff.csv``, and each ``--release`` run's ``record`` check passed against it.

Every figure of ``lane-29``, ``cancel-28``, ``top-36`` and ``lane-eco-12`` (104, 104, 148 and 109 figures) equals that of the dev build it repeats (``lane-28``, ``cancel-27``, ``top-35``, ``lane-eco-11``) but the RTL simulation's wall time, and each ``--release`` run's equal its ``--record`` run's but that.
``top-eco-08`` differs from ``top-eco-07`` in the figures that take the lanes' power: ``top-eco-07``'s full run had failed ``levels`` (the ECO lane's own run was not finished), and without a passing level run its power counted no lane.
``top-eco-08`` counts each ECO lane with ``lane-eco-12``'s power: power 244.596 mW (66.261 mW in ``top-eco-07``), macro power 236.086 mW, IR drop 2.165% (2.122%).
The ECO lane's setup stage chose the same 99 cells to SLVT as in ``lane-eco-11``, and the ECO routing comparison gave::

    frozen nets 42139: wires identical 41969, changed 170, gone 0; new nets 2961

``rebuilt`` found the committed views of both ECO levels equal to the ones this run built, and ``frozen`` found nothing changed in the ECO top.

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
     - power
   * - ``cdm_lane`` (``lane-29``)
     - +4.6 / +16.6 ps
     - +5,391.6 / +16.6 ps
     - 26.3 ps
     - 0
     - 0.31%
     - 0 (20,864)
     - 52.7%
     - 44.066 mW
   * - ``cdm_cancel`` (``cancel-28``)
     - +5.2 / +9.7 ps
     - +5,374.0 / +9.7 ps
     - 19.2 ps
     - 0
     - 0.38%
     - 0 (18,617)
     - 57.0%
     - 33.807 mW
   * - ``cdm_lane_eco`` (``lane-eco-12``)
     - +6.7 / +11.9 ps
     - +5,395.5 / +11.9 ps
     - 31.4 ps
     - 0
     - 0.30%
     - 0 (20,609)
     - 54.9%
     - 44.584 mW
   * - ``cdm_top`` (``top-36``)
     - +22.4 / +11.7 ps
     - +5,193.9 / +11.7 ps
     - 28.3 ps
     - 0
     - 2.16%
     - 0 (270,901)
     - 81.7%
     - 242.537 mW
   * - ``cdm_top_eco`` (``top-eco-08``)
     - +22.4 / +11.7 ps
     - +5,180.7 / +11.7 ps
     - 28.3 ps
     - 0
     - 2.17%
     - 0 (271,268)
     - 81.7%
     - 244.596 mW

Setup is at the slow corner and hold the least of the three corners; slew pins are the pins over the SDC's limit at any corner.
A top's power is the whole block's, each partition copy counted with its own run's power; the specification's goal is at most 248 mW.

The rule deck ran on the windows that ``signoff`` draws, not on the whole die (its note): 40 of the lane's 200 windows, 36 of the cancellation's 150 and 240 of the top's 1,200, the same in the ECO levels. The DRC column counts markers in those windows only. At the tops it took 3,368 and 3,414 s in ``top-36`` and 3,850 and 3,852 s in ``top-eco-08``, most of each top's run.

Own checks
----------

Scan shift passed on every chain of both databases (``SCAN SHIFT PASS`` on the lane, the cancellation and the top, and on the ECO lane and the ECO top).
The four-state reset simulations of both databases passed (``XCHECK PASS``).

Flat timing of the frozen database (``scripts/flat_timing.sh``)::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count unconstr  seconds  result
    func   slow           5.2         0.0      0      34.6         0.0      0        0      113  met
    func   typical      155.8         0.0      0      23.0         0.0      0        0      112  met
    func   fast         213.6         0.0      0       1.9         0.0      0        0      118  met
    shift  slow        2015.2         0.0      0      34.6         0.0      0        0      108  met
    shift  typical     3074.7         0.0      0      23.0         0.0      0        0       98  met
    shift  fast        3634.5         0.0      0       1.9         0.0      0        0      105  met

Flat timing of the ECO database::

    mode   corner       setup   setup TNS  count      hold    hold TNS  count unconstr  seconds  result
    func   slow           5.2         0.0      0      31.6         0.0      0        0      138  met
    func   typical      155.8         0.0      0      18.6         0.0      0        0      139  met
    func   fast         213.6         0.0      0       1.9         0.0      0        0      161  met
    shift  slow        1935.8         0.0      0      31.6         0.0      0        0      152  met
    shift  typical     3029.8         0.0      0      18.6         0.0      0        0      147  met
    shift  fast        3619.1         0.0      0       1.9         0.0      0        0      163  met

The design metrics (``scripts/metrics.py``, frozen database)::

    level                cells  SLVT cells  SLVT share  at most 32%  SRAMs  partitions  core um2  cells and macros  cells in free core
    cdm_lane            41,813           5        0.0%          met      5           0    17,881             52.7%               41.5%
    cdm_cancel          44,764          76        0.2%          met      2           0    12,662             57.0%               55.0%
    cdm_top             18,462          99        0.5%          met      4           5   116,736             81.7%               11.0%
    block, every copy  230,478         195        0.1%          met     26
    metrics: all 14 limits met

The channels are those of release 1.1 (11.88 um from the lanes to the cancellation, 2.16 um between lanes), and the workload bench gives a gate period of 14,991 cycles and a loop of 29 cycles (ECO: 14,999 and 31).

The memory pad stage changed, at every level, only the supply vias that land on the memories' M4 bars (``make pads-diff``: lane 6,325, cancellation 1,056, top 10,952 shapes; outside VIAS and SPECIALNETS every line identical), and ``make pad-rules`` found the new via breaking no rule.
``make outline-check`` found each final DEF of both databases equal to release 1.1's in die area, pins and macros.

Hand-off views
--------------

The run builds the ECO levels' views for ``rebuilt``; their Liberty and LEF files equal the committed ones in ``views/`` byte for byte.
The layout pictures of all five levels, drawn from this build, equal the committed ones byte for byte.

Census
------

``make census CENSUS_JOBS=5 CENSUS_THREADS=2`` on this run's build, after the run (81 s), gave, in part::

    summary
    =======
                                                           cdm_lane  cdm_cancel  cdm_top  cdm_lane_eco  cdm_top_eco
    -----------------------------------------------------  --------  ----------  -------  ------------  -----------
    cells (standard cells)                                   41,813      44,764   18,462        44,774       18,462
    cell area, um2                                          5,930.0     6,601.6  2,515.8       6,327.0      2,515.8
      synthesis                                              37,609      38,479   11,597        37,609       11,597
      synthesis (ECO logic)                                       0           0        0         2,804            0
      hold repair                                             1,675       2,435    2,585         1,693        2,585
      setup and slew repair                                   1,137       1,700    3,326         1,151        3,326
      port buffers                                              208         689      405           208          405
      ECO boundary buffers                                        0           0        0           106            0
      clock tree                                                476       1,172      547           495          547
      tie cells                                                 708         289        2           708            2
    hold buffers, % of cells                                    4.0         5.4     14.0           3.8         14.0
    hold buffers named at the top module                        837       2,232    2,585           855        2,585
    macros and partitions                                         5           2        9             5            9
    physical cells                                           60,773      51,487   81,117        66,916       81,117
    hold chains                                                 857       1,227    1,486           870        1,486
      buffers: scan link, same leaf net                           0           0        7             0            7
      buffers: scan link, same clock gate, different leaf        16           9       21            16           21
      buffers: scan link, different clock gate                   82         314      107            97          107
      buffers: scan path from a port or other cell               13          11        9            16            9
      buffers: scan link shared with logic                       15           0       14            15           14
      buffers: register D input                                 302         733      867           302          867
      buffers: macro or partition pin                           209          41       46           209           46
      buffers: output port                                        0           0        0             0            0
      buffers: other logic                                    1,038       1,327    1,514         1,038        1,514
    scan links                                                4,477       5,883    2,830         4,799        2,830
      of them buffered                                           65         253      116            77          116
    clock tree cells, clk                                       476       1,172      498           495          498
    clock tree cells, axi_clk                                     -           -       49             -           49
    clk SS mean arrival, ps                                   248.2       270.5    528.1         253.0        528.1
    clk SS skew, ps                                            45.8        42.9     74.2          92.3         74.2
    clk SS report_clock_skew, ps                              215.1       213.7    370.9         228.9        370.9
    clk FF mean arrival, ps                                   145.2       158.9    362.3         148.4        362.3
    clk FF skew, ps                                            45.3        36.8     55.7          63.5         55.7
    clk FF report_clock_skew, ps                              148.9       138.0    261.6         158.2        261.6
    axi_clk SS mean arrival, ps                                   -           -    493.9             -        493.9
    axi_clk SS skew, ps                                           -           -     12.8             -         12.8
    axi_clk SS report_clock_skew, ps                              -           -     47.6             -         47.6
    axi_clk FF mean arrival, ps                                   -           -    348.3             -        348.3
    axi_clk FF skew, ps                                           -           -     10.3             -         10.3
    axi_clk FF report_clock_skew, ps                              -           -     41.8             -         41.8
    power, mW                                                44.066      33.807  242.537        44.584      244.596
      clock, mW                                               2.765       2.951    2.991         2.935        2.991
      sequential, mW                                          5.519       4.694    2.782         5.820        2.778
      combinational, mW                                       6.629      11.481    2.749         6.760        2.742
      macro, mW                                              29.153      14.681  234.016        29.069      236.086
      leakage, mW                                             0.653       0.273    0.526         0.657        0.526
      hold buffers, mW                                        0.262       0.129    0.445         0.256        0.467
      clock tree cells, mW                                    2.748       2.928    2.987         2.918        2.987
      setup and slew repair, mW                               0.939       2.613    1.371         0.930        1.359
    utilisation, %                                             52.7        57.0     81.7          54.9         81.7
    IR drop, %                                                0.306       0.384    2.165         0.303        2.165
    setup slack func SS, ps                                     4.6         5.2     22.4           6.7         22.4
    setup slack shift SS, ps                                5,391.6     5,374.0  5,193.9       5,395.5      5,180.7
    hold slack func FF, ps                                     16.6         9.7     11.7          11.9         11.7
    hold slack shift FF, ps                                    16.6         9.7     11.7          11.9         11.7

Release 1.1's census of the same kind, with the runs it read, is in ``runs/clock-recovery.rst``.
