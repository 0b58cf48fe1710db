Clock, hold and power recovery: release 1.2
==========================================

Release 1.1 signed off with more repair than the design needs.
Almost two thirds of the cells that the flow adds after synthesis are hold buffers, most of them on scan links, and the top's registers are clocked late to meet the partitions, with a chain of buffers at the root of ``axi_clk``.
This record measures where that repair sits, and what taking it out gains.

Baseline
--------

``make census`` (``scripts/census.py``) counts each finished level's cells by origin and its hold buffers by what they serve, and gives each clock's insertion delay and skew at SS and FF and sign-off's power by component.
It read release 1.1's release run at ``ff3ccba`` (``runs/eighth-clean-signoff.rst``): the final databases of ``lane-19``, ``cancel-16``, ``top-18``, ``lane-eco-07`` and ``top-eco-06``, sign-off's own extraction of each, and each run's ``report.json``::

    make census BUILD=<release 1.1 build folder> OUT=release-1.1.txt

Arrivals are the late ones of the rising edge at the level's own registers, with the SDC's derates and propagated clocks.
Skew is the spread of those arrivals, and ``report_clock_skew`` is given beside it.
A hold buffer counts by its instance name at any depth of the hierarchy (``hold`` followed by a number).
Counted only at the top module, as an earlier quick count did, the lane has 5,045 and the cancellation 7,616::

                                                           cdm_lane  cdm_cancel  cdm_top  cdm_lane_eco  cdm_top_eco
    -----------------------------------------------------  --------  ----------  -------  ------------  -----------
    cells (standard cells)                                   46,129      50,664   22,313        49,055       22,313
    cell area, um2                                          6,289.5     7,166.0  2,881.4       6,685.1      2,881.4
      synthesis                                              37,609      38,479   11,694        37,609       11,694
      synthesis (ECO logic)                                       0           0        0         2,729            0
      hold repair                                             6,078       8,402    6,515         6,138        6,515
      setup and slew repair                                   1,062       1,639    3,175         1,075        3,175
      port buffers                                              208         689      407           208          407
      ECO boundary buffers                                        0           0        0           106            0
      clock tree                                                464       1,166      520           482          520
      tie cells                                                 708         289        2           708            2
    hold buffers, % of cells                                   13.2        16.6     29.2          12.5         29.2
    hold buffers named at the top module                      5,045       7,616    6,515         5,105        6,515
    macros and partitions                                         5           2        9             5            9
    physical cells                                           60,051      48,965   80,000        66,244       80,000
    hold chains                                               3,974       4,925    2,955         4,028        2,955
      buffers: scan link, same leaf net                       1,132          22        0         1,169            0
      buffers: scan link, same clock gate, different leaf     1,113         288       60         1,122           60
      buffers: scan link, different clock gate                  874       4,848    1,023           885        1,023
      buffers: scan path from a port or other cell               10          10        4            13            4
      buffers: scan link shared with logic                    1,618         238      490         1,618          490
      buffers: register D input                                 280         917    1,797           280        1,797
      buffers: macro or partition pin                           572         234      281           572          281
      buffers: output port                                        0           0        0             0            0
      buffers: other logic                                      479       1,845    2,860           479        2,860
    scan links                                                4,477       5,896    2,857         4,800        2,857
      of them buffered                                        3,238       3,677      765         3,291          765
    clock tree cells, clk                                       464       1,166      473           482          473
    clock tree cells, axi_clk                                     -           -       47             -           47
    clk SS mean arrival, ps                                   260.2       301.7    612.9         262.2        612.9
    clk SS skew, ps                                            39.5        59.9    104.5          68.7        104.5
    clk SS report_clock_skew, ps                              202.7       234.3    445.3         211.3        445.3
    clk FF mean arrival, ps                                   161.7       186.6    386.7         163.0        386.7
    clk FF skew, ps                                            39.8        48.6     75.9          45.3         75.9
    clk FF report_clock_skew, ps                              148.9       158.0    291.4         155.2        291.4
    axi_clk SS mean arrival, ps                                   -           -    606.0             -        606.0
    axi_clk SS skew, ps                                           -           -     11.9             -         11.9
    axi_clk SS report_clock_skew, ps                              -           -     46.2             -         46.2
    axi_clk FF mean arrival, ps                                   -           -    328.8             -        328.8
    axi_clk FF skew, ps                                           -           -     12.2             -         12.2
    axi_clk FF report_clock_skew, ps                              -           -     43.3             -         43.3
    power, mW                                                46.107      35.627  253.882        46.640      256.008
      clock, mW                                               3.858       4.278    3.760         4.066        3.759
      sequential, mW                                          5.687       4.863    2.916         6.019        2.911
      combinational, mW                                       7.409      11.803    3.207         7.487        3.210
      macro, mW                                              29.152      14.683  243.999        29.068      246.128
      leakage, mW                                             0.679       0.297    0.537         0.682        0.537
      hold buffers, mW                                        0.914       0.387    1.148         0.906        1.196
      clock tree cells, mW                                    3.844       4.255    3.721         4.052        3.720
      setup and slew repair, mW                               0.892       2.586    1.136         0.884        1.108
    utilisation, %                                             54.7        61.5     82.0          57.0         82.0
    IR drop, %                                                0.306       0.285    2.282         0.303        2.283
    setup slack func SS, ps                                    35.5        11.3     18.2          14.3         18.2
    setup slack shift SS, ps                                5,422.5     5,423.2  5,295.2       5,425.8      5,302.4
    hold slack func FF, ps                                     12.5        10.1      3.4           9.3          3.4
    hold slack shift FF, ps                                    12.5        10.1      5.7           9.3          5.7

The census stops with exit status 1 on a missing database, extraction, report or figure.
Pointed at an empty folder it printed ``census: cdm_lane: no database .../6_final.odb`` and exited 1.

What the baseline shows:

- Every scan link between two LVT registers on one leaf holds only about 20 ps at FF, since the SDFH's clock-to-QN is about 34 ps against an SI hold time of 6 ps and 8 ps of uncertainty.
  The lane repairs hold to 20 ps, so 1,368 of its 2,341 such links took a buffer.
  The cancellation repairs to 15 ps and buffered only 29 of 1,898.
- Links between leaves add the skew between them, and links between clock gates more.
  Chains ordered by location alone join registers on different leaves at 2,136 of the lane's 4,477 links and at 3,998 of the cancellation's 5,896, and most of those took buffers (3,324 of the cancellation's 3,428 links between clock gates, with 4,848 buffers).
- The top's registers arrive at 612.9 ps at SS, the partitions' clock pins at 312.8 ps.
  ``clk`` passes 3 repair buffers and 9 ``delaybuf`` buffers before the register tree's root, and ``axi_clk`` passes 14 buffers at its port.
- Every clock buffer of every tree is a BUFx24.
  Swapping the lane's 270 BUFx24 for BUFx12f at sign-off's activity read 1.0 mW less (35.607 to 34.593 mW of cell and memory power, in an OpenSTA session with sign-off's extraction and activity, timing not judged).
- The power goal is for the whole block.
  Of ``top-eco-06``'s 256.0 mW, 24 mW are the top's SRAMs and 222.2 mW the partitions' own runs (four ECO lanes at 46.64 mW and the cancellation at 35.63 mW), so most of the 8.0 mW to be saved must come from the lanes.

Trials at the tree
------------------

Each idea was judged after the tree, in trees of its own started from release 1.1's synthesis (the top also from its views), before any was routed.
The hold buffers are those that the repair after the tree inserted (``RSZ-0032`` in ``4_1_cts.log``); release 1.1's were 5,897 in the lane and 6,259 in the cancellation.

.. list-table::
   :header-rows: 1

   * - run
     - change, added to the row above
     - lane hold buffers
     - cancellation hold buffers
     - setup after repair, lane / cancellation
   * - ``lane-20``, ``cancel-17`` (``f433eee`` and edits)
     - chains ordered by clock leaf after the tree, RVT registers in the lane
     - 2,264
     - 3,693
     - +27.1 / +7.4 ps
   * - ``lane-21``, ``cancel-18``
     - BUFx12f trees
     - 2,236
     - 3,450
     - +36.8 / +8.1 ps
   * - ``lane-22``, ``cancel-19``
     - memories clocked two levels above their leaves
     - 1,568
     - 3,320
     - +24.9 / +6.5 ps
   * - ``cancel-20``
     - registers with 30 ps of setup to spare become RVT
     -
     - 1,888
     - / +2.8 ps

Setup is the flow's own estimate after the repair.
The cancellation's registers swap at 40 ps in the committed flow, to keep more of that margin.

The tally of hold chains in ``lane-21``'s tree showed what the changes left: 123 of its 2,236 buffers served scan links.
Followed to the next register or memory, 380 of its 650-odd chains led into a memory, whose inputs hold for 50 ps.
Clocking the memories earlier took most of those out, at the cost of setup into the memories.

The top's trunk took four trials, all with release 1.1's partition views (``top-19`` to ``top-22``).
Arrivals are the flow's own at the slow corner after the tree (``FLW-0970`` and ``FLW-0978``).

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - top registers
     - ``axi_clk`` registers
     - lanes' pins
     - cancellation's pin
   * - ``top-19``
     - LVT BUFx24 every 60 um, register leg from the centre node
     - 531.9 ps
     - 443.3 ps
     - 354.9 to 358.9 ps
     - 299.6 ps
   * - ``top-20``
     - LVT BUFx12f every 60 um, a buffer at each port
     - 456.5 ps
     - 374.7 ps
     - 307.6 to 309.9 ps
     - 271.4 ps
   * - ``top-21``
     - SLVT BUFx12f every 90 um, two stages added to the register leg
     - 435.4 ps
     - 378.2 ps
     - 251.8 to 253.8 ps
     - 221.4 ps
   * - ``top-22``
     - register leg from the west node, memories two levels early, RVT registers with slack
     - 485.0 ps
     - 453.0 ps
     - 250.6 to 254.3 ps
     - 219.6 ps

In ``top-21`` the register leg was only 30 um long, so its five stages stood in a heap at the register root, a chain in all but name.
From the west node the leg runs 100 um and spreads its stages along it.
``top-22``'s hold repair after the tree inserted 2,073 buffers, 575 endpoints, and left setup at +5.4 ps in the flow's estimate.
One more stage on ``axi_clk``'s last leg (five in all) brings it to within about 12 ps of ``clk`` there.

First full build
----------------

The partitions were then built to GDS with every change above and the first power recovery (``lane-23``, ``cancel-21``, at ``11250cd``), and signed off with ``signoff run`` outside ``make signoff``.
Both failed, on setup, routing, DRC and LVS:

- Setup missed by 79.6 ps in the lane and 121.1 ps in the cancellation (94 and 169 endpoints at SS), on paths that the power recovery had moved to RVT.
  The recovery swapped through the database alone, which left the timer on the old cells, so every path kept its slack in its own session (16.7 ps in the lane).
- The recovery's extraction ran in the flow's session and dropped the router's patches from the database that the stage wrote: 11,791 V1 enclosure markers and 2,513 corner spacing markers in the lane, 10,808 and 4,291 in the cancellation, and 10 and 4 wires that the GDS lacked.

Hold, clocks and power came out as intended otherwise: hold +17.9 ps and +10.8 ps at FF, and 44.095 and 33.845 mW (46.107 and 35.627 in release 1.1), a figure that the over-eager recovery lowers.
The recovery now chooses its cells in a session of its own with the timer's ``replace_cell`` and hands a list to the flow's session, which only swaps them (``a9e0fc2``, ``e550b85``).
Built so, the partitions routed clean (``lane-24``, ``cancel-22``), but the lane still missed setup by 79.3 ps at sign-off on the same path, and the flow's own final report read the same.
The recovery's session had timed that path at +64.6 ps: straight from the extraction the timer takes no coupling capacitance, and only a SPEF of it gives sign-off's figure.
The session now writes and reads a SPEF of its extraction (``693cbbe``).

Even so, ``replace_cell`` drops parasitics: in the cancellation, with every swap taken back, the session read -12.5 ps against +6.7 ps before it swapped anything.
A third session now swaps the chosen cells in the database before anything is timed and times the level afresh, and empties the list if any path is then below what the recovery allows (``2130c41``).
Run again on the routed databases of ``lane-24`` and ``cancel-22`` (``lane-25``, ``cancel-23``), the check refused both choices::

    [WARNING FLW-0950] With 11793 swaps the worst setup slack is 5.1030291307777675 ps, below 6.897216332595065 ps, so none is made.
    [WARNING FLW-0949] 4 endpoints stayed below 6.655453992314308 ps, the worst at -12.39985896698084 ps, so all 4631 swaps went back.

So neither partition swaps a cell, and the stage's own choice is not yet good enough to keep.
Both partitions came out of routing with under 10 ps of setup slack (8.9 ps in the lane, 6.7 ps in the cancellation, in the flow's SPEF timing), against 35.5 ps and 11.3 ps in release 1.1: the RVT registers and the memories clocked early took most of it.

The ECO lane, derived with the committed scripts on ``lane-23``, stopped twice in its repair, which release 1.1's frozen lane had not met:

- RSZ-3006 on a new ``scaled_power`` register whose QN reached a frozen repair buffer 90 um away, since repair cannot buffer in front of a dont_touch pin.
  Nets from new cells to frozen cells more than 30 um off now stay out of repair and get a BUFx4 beside their driver afterwards (76 nets).
- RSZ-0074 when the setup pass reached a frozen net that the incremental router held no route for.
  Repair now times on placement parasitics.

With both, the ECO lane on ``lane-23`` reached detailed routing; it was stopped there, since its frozen lane was about to be built again.

Partitions built and signed off
-------------------------------

``lane-25`` and ``cancel-23`` are the partitions at ``2130c41``: every change above, and the power recovery with its check, which swapped no cell in either.
``signoff run`` passed every check of both but ``record``, whose figures are release 1.1's and are recorded anew by the release run (``make signoff``):

- ``cdm_lane``: 27 passed; ``record`` failed on cell area, power and setup slack, which moved past their tolerance.
- ``cdm_cancel``: 27 passed; ``record`` failed on cell area, power and wire length.

The census against release 1.1, with ``make census BUILD=<that build> CENSUS_LEVELS="cdm_lane cdm_cancel"`` and ``scripts/census.py --compare``::

    cdm_lane                                                before    after  change
    -----------------------------------------------------  -------  -------  ------
    cells (standard cells)                                  46,129   41,749  -4,380
    cell area, um2                                         6,289.5  5,927.4  -362.0
      synthesis                                             37,609   37,609       0
      synthesis (ECO logic)                                      0        0       0
      hold repair                                            6,078    1,589  -4,489
      setup and slew repair                                  1,062    1,157     +95
      port buffers                                             208      208       0
      ECO boundary buffers                                       0        0       0
      clock tree                                               464      478     +14
      tie cells                                                708      708       0
    hold buffers, % of cells                                  13.2      3.8    -9.4
    hold buffers named at the top module                     5,045      830  -4,215
    macros and partitions                                        5        5       0
    physical cells                                          60,051   60,611    +560
    hold chains                                              3,974      834  -3,140
      buffers: scan link, same leaf net                      1,132        1  -1,131
      buffers: scan link, same clock gate, different leaf    1,113       20  -1,093
      buffers: scan link, different clock gate                 874       94    -780
      buffers: scan path from a port or other cell              10       13      +3
      buffers: scan link shared with logic                   1,618        9  -1,609
      buffers: register D input                                280      298     +18
      buffers: macro or partition pin                          572      186    -386
      buffers: output port                                       0        0       0
      buffers: other logic                                     479      968    +489
    scan links                                               4,477    4,477       0
      of them buffered                                       3,238       77  -3,161
    clock tree cells, clk                                      464      478     +14
    clock tree cells, axi_clk                                    -        -       -
    clk SS mean arrival, ps                                  260.2    247.3   -12.9
    clk SS skew, ps                                           39.5     44.2    +4.8
    clk SS report_clock_skew, ps                             202.7    214.2   +11.4
    clk FF mean arrival, ps                                  161.7    144.5   -17.2
    clk FF skew, ps                                           39.8     44.5    +4.7
    clk FF report_clock_skew, ps                             148.9    146.8    -2.1
    axi_clk SS mean arrival, ps                                  -        -       -
    axi_clk SS skew, ps                                          -        -       -
    axi_clk SS report_clock_skew, ps                             -        -       -
    axi_clk FF mean arrival, ps                                  -        -       -
    axi_clk FF skew, ps                                          -        -       -
    axi_clk FF report_clock_skew, ps                             -        -       -
    power, mW                                               46.107   44.336  -1.772
      clock, mW                                              3.858    2.864  -0.995
      sequential, mW                                         5.687    5.516  -0.171
      combinational, mW                                      7.409    6.802  -0.607
      macro, mW                                             29.152   29.154  +0.001
      leakage, mW                                            0.679    0.666  -0.013
      hold buffers, mW                                       0.914    0.242  -0.672
      clock tree cells, mW                                   3.844    2.847  -0.997
      setup and slew repair, mW                              0.892    0.967  +0.075
    utilisation, %                                            54.7     52.7    -2.0
    IR drop, %                                               0.306    0.306   0.000
    setup slack func SS, ps                                   35.5      8.9   -26.6
    setup slack shift SS, ps                               5,422.5  5,395.9   -26.6
    hold slack func FF, ps                                    12.5     17.9    +5.4
    hold slack shift FF, ps                                   12.5     17.9    +5.4

    cdm_cancel                                              before    after  change
    -----------------------------------------------------  -------  -------  ------
    cells (standard cells)                                  50,664   45,372  -5,292
    cell area, um2                                         7,166.0  6,648.2  -517.7
      synthesis                                             38,479   38,479       0
      synthesis (ECO logic)                                      0        0       0
      hold repair                                            8,402    3,032  -5,370
      setup and slew repair                                  1,639    1,706     +67
      port buffers                                             689      689       0
      ECO boundary buffers                                       0        0       0
      clock tree                                             1,166    1,177     +11
      tie cells                                                289      289       0
    hold buffers, % of cells                                  16.6      6.7    -9.9
    hold buffers named at the top module                     7,616    2,571  -5,045
    macros and partitions                                        2        2       0
    physical cells                                          48,965   51,402  +2,437
    hold chains                                              4,925    1,385  -3,540
      buffers: scan link, same leaf net                         22        4     -18
      buffers: scan link, same clock gate, different leaf      288        2    -286
      buffers: scan link, different clock gate               4,848      367  -4,481
      buffers: scan path from a port or other cell              10       11      +1
      buffers: scan link shared with logic                     238        0    -238
      buffers: register D input                                917      960     +43
      buffers: macro or partition pin                          234       88    -146
      buffers: output port                                       0        0       0
      buffers: other logic                                   1,845    1,600    -245
    scan links                                               5,896    5,881     -15
      of them buffered                                       3,677      279  -3,398
    clock tree cells, clk                                    1,166    1,177     +11
    clock tree cells, axi_clk                                    -        -       -
    clk SS mean arrival, ps                                  301.7    277.3   -24.4
    clk SS skew, ps                                           59.9     64.4    +4.5
    clk SS report_clock_skew, ps                             234.3    230.7    -3.6
    clk FF mean arrival, ps                                  186.6    163.3   -23.3
    clk FF skew, ps                                           48.6     50.7    +2.0
    clk FF report_clock_skew, ps                             158.0    147.3   -10.7
    axi_clk SS mean arrival, ps                                  -        -       -
    axi_clk SS skew, ps                                          -        -       -
    axi_clk SS report_clock_skew, ps                             -        -       -
    axi_clk FF mean arrival, ps                                  -        -       -
    axi_clk FF skew, ps                                          -        -       -
    axi_clk FF report_clock_skew, ps                             -        -       -
    power, mW                                               35.627   34.058  -1.569
      clock, mW                                              4.278    3.081  -1.197
      sequential, mW                                         4.863    4.686  -0.177
      combinational, mW                                     11.803   11.609  -0.195
      macro, mW                                             14.683   14.682  -0.001
      leakage, mW                                            0.297    0.279  -0.018
      hold buffers, mW                                       0.387    0.151  -0.236
      clock tree cells, mW                                   4.255    3.058  -1.197
      setup and slew repair, mW                              2.586    2.638  +0.053
    utilisation, %                                            61.5     57.4    -4.1
    IR drop, %                                               0.285    0.265  -0.021
    setup slack func SS, ps                                   11.3      6.7    -4.6
    setup slack shift SS, ps                               5,423.2  5,389.6   -33.6
    hold slack func FF, ps                                    10.1     10.9    +0.8
    hold slack shift FF, ps                                   10.1     10.9    +0.8

    cdm_top                                                 before  after  change
    -----------------------------------------------------  -------  -----  ------
    cells (standard cells)                                  22,313      -       -
    cell area, um2                                         2,881.4      -       -
      synthesis                                             11,694      -       -
      synthesis (ECO logic)                                      0      -       -
      hold repair                                            6,515      -       -
      setup and slew repair                                  3,175      -       -
      port buffers                                             407      -       -
      ECO boundary buffers                                       0      -       -
      clock tree                                               520      -       -
      tie cells                                                  2      -       -
    hold buffers, % of cells                                  29.2      -       -
    hold buffers named at the top module                     6,515      -       -
    macros and partitions                                        9      -       -
    physical cells                                          80,000      -       -
    hold chains                                              2,955      -       -
      buffers: scan link, same leaf net                          0      -       -
      buffers: scan link, same clock gate, different leaf       60      -       -
      buffers: scan link, different clock gate               1,023      -       -
      buffers: scan path from a port or other cell               4      -       -
      buffers: scan link shared with logic                     490      -       -
      buffers: register D input                              1,797      -       -
      buffers: macro or partition pin                          281      -       -
      buffers: output port                                       0      -       -
      buffers: other logic                                   2,860      -       -
    scan links                                               2,857      -       -
      of them buffered                                         765      -       -
    clock tree cells, clk                                      473      -       -
    clock tree cells, axi_clk                                   47      -       -
    clk SS mean arrival, ps                                  612.9      -       -
    clk SS skew, ps                                          104.5      -       -
    clk SS report_clock_skew, ps                             445.3      -       -
    clk FF mean arrival, ps                                  386.7      -       -
    clk FF skew, ps                                           75.9      -       -
    clk FF report_clock_skew, ps                             291.4      -       -
    axi_clk SS mean arrival, ps                              606.0      -       -
    axi_clk SS skew, ps                                       11.9      -       -
    axi_clk SS report_clock_skew, ps                          46.2      -       -
    axi_clk FF mean arrival, ps                              328.8      -       -
    axi_clk FF skew, ps                                       12.2      -       -
    axi_clk FF report_clock_skew, ps                          43.3      -       -
    power, mW                                              253.882      -       -
      clock, mW                                              3.760      -       -
      sequential, mW                                         2.916      -       -
      combinational, mW                                      3.207      -       -
      macro, mW                                            243.999      -       -
      leakage, mW                                            0.537      -       -
      hold buffers, mW                                       1.148      -       -
      clock tree cells, mW                                   3.721      -       -
      setup and slew repair, mW                              1.136      -       -
    utilisation, %                                            82.0      -       -
    IR drop, %                                               2.282      -       -
    setup slack func SS, ps                                   18.2      -       -
    setup slack shift SS, ps                               5,295.2      -       -
    hold slack func FF, ps                                     3.4      -       -
    hold slack shift FF, ps                                    5.7      -       -

    cdm_lane_eco                                            before  after  change
    -----------------------------------------------------  -------  -----  ------
    cells (standard cells)                                  49,055      -       -
    cell area, um2                                         6,685.1      -       -
      synthesis                                             37,609      -       -
      synthesis (ECO logic)                                  2,729      -       -
      hold repair                                            6,138      -       -
      setup and slew repair                                  1,075      -       -
      port buffers                                             208      -       -
      ECO boundary buffers                                     106      -       -
      clock tree                                               482      -       -
      tie cells                                                708      -       -
    hold buffers, % of cells                                  12.5      -       -
    hold buffers named at the top module                     5,105      -       -
    macros and partitions                                        5      -       -
    physical cells                                          66,244      -       -
    hold chains                                              4,028      -       -
      buffers: scan link, same leaf net                      1,169      -       -
      buffers: scan link, same clock gate, different leaf    1,122      -       -
      buffers: scan link, different clock gate                 885      -       -
      buffers: scan path from a port or other cell              13      -       -
      buffers: scan link shared with logic                   1,618      -       -
      buffers: register D input                                280      -       -
      buffers: macro or partition pin                          572      -       -
      buffers: output port                                       0      -       -
      buffers: other logic                                     479      -       -
    scan links                                               4,800      -       -
      of them buffered                                       3,291      -       -
    clock tree cells, clk                                      482      -       -
    clock tree cells, axi_clk                                    -      -       -
    clk SS mean arrival, ps                                  262.2      -       -
    clk SS skew, ps                                           68.7      -       -
    clk SS report_clock_skew, ps                             211.3      -       -
    clk FF mean arrival, ps                                  163.0      -       -
    clk FF skew, ps                                           45.3      -       -
    clk FF report_clock_skew, ps                             155.2      -       -
    axi_clk SS mean arrival, ps                                  -      -       -
    axi_clk SS skew, ps                                          -      -       -
    axi_clk SS report_clock_skew, ps                             -      -       -
    axi_clk FF mean arrival, ps                                  -      -       -
    axi_clk FF skew, ps                                          -      -       -
    axi_clk FF report_clock_skew, ps                             -      -       -
    power, mW                                               46.640      -       -
      clock, mW                                              4.066      -       -
      sequential, mW                                         6.019      -       -
      combinational, mW                                      7.487      -       -
      macro, mW                                             29.068      -       -
      leakage, mW                                            0.682      -       -
      hold buffers, mW                                       0.906      -       -
      clock tree cells, mW                                   4.052      -       -
      setup and slew repair, mW                              0.884      -       -
    utilisation, %                                            57.0      -       -
    IR drop, %                                               0.303      -       -
    setup slack func SS, ps                                   14.3      -       -
    setup slack shift SS, ps                               5,425.8      -       -
    hold slack func FF, ps                                     9.3      -       -
    hold slack shift FF, ps                                    9.3      -       -

    cdm_top_eco                                             before  after  change
    -----------------------------------------------------  -------  -----  ------
    cells (standard cells)                                  22,313      -       -
    cell area, um2                                         2,881.4      -       -
      synthesis                                             11,694      -       -
      synthesis (ECO logic)                                      0      -       -
      hold repair                                            6,515      -       -
      setup and slew repair                                  3,175      -       -
      port buffers                                             407      -       -
      ECO boundary buffers                                       0      -       -
      clock tree                                               520      -       -
      tie cells                                                  2      -       -
    hold buffers, % of cells                                  29.2      -       -
    hold buffers named at the top module                     6,515      -       -
    macros and partitions                                        9      -       -
    physical cells                                          80,000      -       -
    hold chains                                              2,955      -       -
      buffers: scan link, same leaf net                          0      -       -
      buffers: scan link, same clock gate, different leaf       60      -       -
      buffers: scan link, different clock gate               1,023      -       -
      buffers: scan path from a port or other cell               4      -       -
      buffers: scan link shared with logic                     490      -       -
      buffers: register D input                              1,797      -       -
      buffers: macro or partition pin                          281      -       -
      buffers: output port                                       0      -       -
      buffers: other logic                                   2,860      -       -
    scan links                                               2,857      -       -
      of them buffered                                         765      -       -
    clock tree cells, clk                                      473      -       -
    clock tree cells, axi_clk                                   47      -       -
    clk SS mean arrival, ps                                  612.9      -       -
    clk SS skew, ps                                          104.5      -       -
    clk SS report_clock_skew, ps                             445.3      -       -
    clk FF mean arrival, ps                                  386.7      -       -
    clk FF skew, ps                                           75.9      -       -
    clk FF report_clock_skew, ps                             291.4      -       -
    axi_clk SS mean arrival, ps                              606.0      -       -
    axi_clk SS skew, ps                                       11.9      -       -
    axi_clk SS report_clock_skew, ps                          46.2      -       -
    axi_clk FF mean arrival, ps                              328.8      -       -
    axi_clk FF skew, ps                                       12.2      -       -
    axi_clk FF report_clock_skew, ps                          43.3      -       -
    power, mW                                              256.008      -       -
      clock, mW                                              3.759      -       -
      sequential, mW                                         2.911      -       -
      combinational, mW                                      3.210      -       -
      macro, mW                                            246.128      -       -
      leakage, mW                                            0.537      -       -
      hold buffers, mW                                       1.196      -       -
      clock tree cells, mW                                   3.720      -       -
      setup and slew repair, mW                              1.108      -       -
    utilisation, %                                            82.0      -       -
    IR drop, %                                               2.283      -       -
    setup slack func SS, ps                                   18.2      -       -
    setup slack shift SS, ps                               5,302.4      -       -
    hold slack func FF, ps                                     3.4      -       -
    hold slack shift FF, ps                                    5.7      -       -

- Hold buffers fell to 26% of release 1.1's in the lane and 36% in the cancellation.
  Buffered scan links fell from 3,238 to 77 and from 3,677 to 279.
- Clock power fell by 1.0 mW in the lane and 1.2 mW in the cancellation, most of it from the BUFx12f trees.
- Setup slack fell to 8.9 ps and 6.7 ps, against a floor of 5 ps (release 1.1's figure or 5 ps, whichever is lower), and hold rose to 17.9 ps in the lane.
- From these, the ECO top comes to about 246 mW if the top's own cells draw about 8.5 mW (4 x 44.9 mW of ECO lanes, 34.1 mW of cancellation, 23.9 mW of SRAMs); that is an estimate, since the top has not yet been built on these partitions.

Power recovery from fresh timing
--------------------------------

The recovery now times every round in a session of its own, with the swaps made in the database before anything is timed (``3a1b802``), and in sign-off's functional mode (``ffbca52``); the floorplan document's section Power recovery gives the method.
Both builds reused ``lane-25``'s and ``cancel-23``'s routing, since the recovery runs after it, and are dev builds outside ``make signoff``'s release run.

- ``cancel-24`` (``3a1b802``) kept 4,979 swaps and failed sign-off's setup by 9.7 ps on one path into a register file.
  The flow had read that path at +18.3 ps: read as the flow reads it, the SDC's flow-only hold uncertainty at the memories' clock pins takes the clock's 28 ps of setup uncertainty off those paths.
  ``lane-26`` was not signed off.
- ``lane-27`` and ``cancel-25`` (``ffbca52``) time in the functional mode, and passed every sign-off check (``record`` not compared, since no lock lies beside that build).

The census of ``lane-27`` and ``cancel-25`` against ``lane-25`` and ``cancel-23`` (``scripts/census.py --compare``), the rows that moved::

    cdm_lane                        before    after  change
    -----------------------------  -------  -------  ------
    power, mW                       44.336   44.112  -0.224
      clock, mW                      2.864    2.822  -0.041
      sequential, mW                 5.516    5.513  -0.003
      combinational, mW              6.802    6.623  -0.180
      leakage, mW                    0.666    0.653  -0.014
    setup slack func SS, ps            8.9      8.0    -0.9
    setup slack shift SS, ps       5,395.9  5,366.7   -29.2
    hold slack func FF, ps            17.9     17.9     0.0

    cdm_cancel                      before    after  change
    -----------------------------  -------  -------  ------
    power, mW                       34.058   33.904  -0.154
      clock, mW                      3.081    3.034  -0.046
      sequential, mW                 4.686    4.685  -0.001
      combinational, mW             11.609   11.502  -0.106
      leakage, mW                    0.279    0.273  -0.006
    setup slack func SS, ps            6.7      6.8    +0.1
    setup slack shift SS, ps       5,389.6  5,356.7   -33.0
    hold slack func FF, ps            10.9     10.8    -0.1

- 11,907 of the lane's 41,749 cells and 4,962 of the cancellation's 45,372 took a slower flavour, for 0.5% of the lane's power and 0.5% of the cancellation's; four lanes and the cancellation save about 1.05 mW at the top.
- Cells, area and every hold figure stay as they were: no wire or cell is added.

Top on the new partitions
-------------------------

``top-25`` is the top at ``ffbca52`` on ``lane-27``'s and ``cancel-25``'s views, built through to its GDS (dev build ``dev15``, in ``make signoff`` without the release bars; stopped by hand before the top's own sign-off had ended).
At the tree the flow read ``clk``'s registers at 487.2 ps and ``axi_clk``'s at 465.1 ps, the lanes' pins at 250.5 to 254.3 ps and the cancellation's at 219.5 ps, and hold repair took 2,194 buffers; 2,918 hold buffers stood in the finished top.
What sign-off and the project's checks found:

- ``clocks``: port skew at SS, TT and FF. 91 of the 317 registers at the top's ports came more than 47 ps after the mean of ``clk``'s registers, the worst, ``u_cube_input.beat_data[49]``, 74 ps after it.
  In an OpenSTA session on the finished top with sign-off's SS extraction, the cube input registers came at 560 ps and the residual logic beside them at 561 ps against a mean of 506 ps: both lie at the die's south-west corner, 180 um west of the register tree's centroid, behind H-tree and group buffers of 58 and 70 ps.
  The same session puts the mean of the top's registers at 506 ps, above the 500 ps that this release aims for.
- ``clocks``: clock slew at TT, 80.6 ps on ``u_gather.pipe_addr[10]``, whose leaf stood 200 um away behind two repair buffers (its arrival was 660 ps).
- ``electrical``: 172 ps of slew at the inputs of the residual SRAMs' own clock buffers, against 150 ps; their drivers, two levels above the leaves, stand far off.
- ``flat-timing``: setup -27.4 ps at SS on 19 endpoints, from the cancellation and the top's registers into the lanes. The flow read those paths at +1 ps on the lanes' views, which carry no derate on the lanes' own 273 ps of input buffers and 206 ps of clock tree.
- ``signoff-cdm_lane_eco``: 72 nets open, the ECO's far-load nets and 14 repair nets, which the incremental router had never taken in.

A trial that fed late leaves from one level higher (``top-26``) made the cube input later still (578 ps at the tree against 573), since the leaves then hung on the far end of a longer wire.
The changes that stand (``b478362``):

- The registers west of 100 um hang on a register root of their own, with a leg from the west node that takes five more stages than its length asks for (four in ``top-27``, five in ``top-28``).
- Repair buffers below the leaves come out, and far registers move to a nearer leaf afterwards as well.
- The SRAMs' own clock buffers stand halfway to their drivers.
- Setup at the top is repaired with 35 ps to spare (``SETUP_SLACK_MARGIN``, ``10dc3fe``), for the views' missing derates.
- The ECO opens the incremental router before its repair (``6a172a5``).

At the tree, from ``top-25``'s placement, on placement parasitics in an OpenSTA session (for top-25 these means came 17 ps above those read from sign-off's extraction of the routed top)::

    run     clk mean  clk range   cube input  residual  port registers  over 47 ps  hold buffers
    ------  --------  ----------  ----------  --------  --------------  ----------  ------------
    top-25     523.0  472 to 691         573       572      495 to 597          88         2,194
    top-26     521.7  472 to 615         578       571      495 to 615          88         2,545
    top-27     492.3  448 to 533         466       459      448 to 531           0         1,298
    top-28     495.2  461 to 533         479       473      462 to 531           0         1,319

What this record leaves open
----------------------------

- The top and the ECO levels are not yet built on ``lane-25`` and ``cancel-23``: the top's figures here are from its trees on release 1.1's views (``top-19`` to ``top-22``).
- The power recovery swaps nothing: its first session's figures go wrong once ``replace_cell`` has run, and its check refuses the choice. A choice made from fresh timing alone is the next step.
- The register swap after the tree (``REGISTER_SWAP_SLACK``) queries slacks between swaps made through the database, which can leave the timer stale; repair after global routing works on fresh timing, but the choice itself is not made on it.
- The hand-off views, the layout pictures and ``runs/signoff.csv`` are release 1.1's until the release run.
