Integration notes
=================

The chip places ``cdm_top`` as one hard block of 395.928 x 298.62 um in ASAP7.
It has one supply pair, every signal pin on its south edge and its supply pins on M9, where the chip's bumps feed it.
Inside it, the four lanes (``cdm_lane``) and the cancellation partition (``cdm_cancel``) are hardened blocks of their own.
We deliver their views as well, so that the block can be timed flat, but the chip places only ``cdm_top``.
What the block does at its ports, its registers and the rules on its resets are specified in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything but the AXI4-Lite front end, the partitions included
   * - ``axi_clk``
     - 1886 ps, ``clk`` divided by two
     - 10 ns
     - the AXI4-Lite front end alone

Both clocks come from one source outside the block, ``axi_clk`` through a divide-by-two, and must reach their pins with rising edges aligned.
The skew between the two pins may be at most 20 ps, early or late.
The constraints add these 20 ps to the uncertainty of every path between the two clocks (48 ps for setup, 28 ps for hold), so more skew than that is not covered.
In ``shift`` both clocks run at 10 ns, again with rising edges aligned.

Inside the block, the ``axi_clk`` tree is balanced to the mean insertion of the ``clk`` tree, and the port budgets below count from the mean arrival at the top's own registers.
The insertion from each pin on the ECO database, the one handed off, is as follows, rising edge, in ps.
The mean is that of the top's own registers in the ECO database's flat timing of the release 1.2 run at ``e877103`` (``top-eco-08``; functional mode, the count that the port budgets start from), and the range is that of the top's Liberty views in ``views/cdm_top_eco`` (``min_clock_tree_path`` to ``max_clock_tree_path``), the registers inside the partitions included.
``make insertion-table`` writes the table again from a build's flat timing.

.. include:: clock_insertion.rst

Resets
------

Both resets are synchronous and active low, sampled on the rising edge of their own clock, and no flip-flop has an asynchronous reset.
The chip must hold each reset low for at least its minimum length.
Edges are counted on the reset's own clock, edge 0 being the first that samples the reset low, and a signal low from edge ``n`` is low in the cycle that edge ``n`` starts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``rst_n``
     - ``axi_rst_n``
   * - minimum length
     - 16 ``clk`` cycles
     - 8 ``axi_clk`` cycles
   * - readies low from
     - edge 0 (``cube_ready``)
     - edge 0 (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``)
   * - valids low from
     - edge 2 (``amp_valid``)
     - edge 1 (``s_axi_bvalid``, ``s_axi_rvalid``)
   * - from the first high sample until the ports accept transfers
     - at most 8 ``clk`` cycles
     - at most 4 ``axi_clk`` cycles

No port takes a transfer after edge 0 of its own domain's reset.
Both are timed as inputs on their own clock, with the budgets below.
What each reset clears, when the AXI4-Lite port closes under ``rst_n`` alone, and what a transfer in flight sees, is in the interface document (section Resets).

Modes
-----

``func`` holds ``scan_en`` and ``scan_mode`` low.
``shift`` holds both high, and ``scan_mode`` then holds ``cube_ready``, ``amp_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low.
Every flip-flop is on one of 13 scan chains, which never cross a level or a clock: ``scan_in[1:0]`` and ``scan_out[1:0]`` are the top's own chains on ``clk``, bit 2 the top's chain on ``axi_clk``, bits ``4+2l:3+2l`` lane ``l``, and bits 12:11 the cancellation partition.
Scan flip-flops have only an inverting output, so each chain inverts at every stage (interface document, section Scan chains).

Supply
------

The block has VDD and VSS only, with these nominal values at the three corners of its views:

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - VDD
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The grid runs from M1 and M2 rails through M5 to M7 straps up to M8 and M9 straps of 1.6 um at a pitch of 10.8 um, each pitch holding one VDD and one VSS strap.
The M9 straps are the block's supply pins, and M8 and M9 carry no signal.
M7 straps cross every partition and join its M6 supply pins (top floorplan document, section Power grid).

The block must be fed from bumps on its M9 straps, never along every strap.
Sign-off's drop analysis feeds the grid from exactly this array (``signoff/cdm_top.bumps.toml``, written by ``make bumps`` from the grid), so the chip's bumps must stand at these places, or more densely:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 63
     - 8.6 + 43.2 i, i = 0 to 8
     - 10.0 + 43.2 j, j = 0 to 6
   * - VSS
     - 54
     - 27.0 + 43.2 i, i = 0 to 8
     - 31.6 + 43.2 j, j = 0 to 5

Each bump is a 16 um pad over one M9 strap, modelled as five feed points 3 um apart along it.
Neighbouring bumps of the two rails stand about 28 um apart.
The specification's 3% of static drop per rail is shared between the levels, 2.5% for the top and 0.5% for each partition.
The analysis takes each 256x128 SRAM at 3 mW and each two-port register file at 1.5 mW.

Pins
----

All 436 signal pins are on the south edge, on M5, each 0.024 x 0.192 um on an M5 track.
They run west to east in the cube memory's port order.
The 141 ``cube_`` pins are spread evenly below the residual SRAMs, and the other 295 east of the cancellation partition, below the top's own logic:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - pin centres (x)
     - pitch
   * - 1 to 141, ``cube_`` stream
     - 141
     - 2.27 to 89.63 um
     - 0.624 um
   * - 142 to 436, all others
     - 295
     - 249.08 to 390.20 um
     - 0.48 um

The LEF abstract gives every position.

``flow/cdm_top/pin_order.txt`` holds the order, generated from the top's RTL by ``flow/cdm_top/pin_order.py`` (``make pin-order``).
The pin script reads that file, and ``flow/cdm_top/pin_table.py`` writes the table below from it (``make pin-table``).

.. include:: pin_order.rst

Port budgets
------------

Each budget is the external delay at a pin, counted from the mean clock arrival at the block's own registers at each corner.
The budgets are the specification's, and the port budgets document derives the partitions' from them (section Top pins).
Every input is driven by ``BUFx4_ASAP7_75t_R``, every output loaded with 5 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``cube_*``
     - ``clk``
     - 380 ps
     - 4.0 ns
   * - ``amp_*``
     - ``clk``
     - 425 ps
     - 4.0 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 940 ps
     - 4.0 ns
   * - ``rst_n``
     - ``clk``
     - 425 ps
     - 4.0 ns
   * - ``axi_rst_n``
     - ``axi_clk``
     - 940 ps
     - 4.0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``, bit 2 ``axi_clk``
     - 100 ps
     - 4.0 ns

For the chip this means:

- an input must be stable no later than its budget after the clock edge reaches the block's registers, and must not change before that edge
- an output is valid at its pin no later than one period less its budget after that edge, and does not change before that edge
- the test ports carry no data in ``func``, where their 100 ps only keep every path timed

Views
-----

``make views`` writes the hand-off set of every level of both databases: the frozen one into ``build/handoff/frozen/<level>/`` and the ECO one into ``build/handoff/eco/<level>/``.
``make views-frozen`` and ``make views-eco`` write one database, and ``make views-frozen-cdm_top``, say, one level.
Each level's routed results are read from the folder in ``HANDOFF_<database>_<level>``, which holds ``6_final.odb``, ``6_final.gds`` and ``6_final.v``.
For the frozen database these are the flow's results under ``build/flow/``.
For the ECO they default to ``build/eco/cdm_lane/results/asap7/cdm_lane/eco`` and ``build/eco/cdm_top/results/asap7/cdm_top/eco``, and the cancellation partition is the frozen one.
Any of them can be given on the command line, for example ``make views-eco HANDOFF_eco_cdm_top=<folder>``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``<level>.gds``
     - the flow's ``6_final.gds``; the top's holds the partitions' layouts
   * - ``<level>.v``
     - the flow's netlist ``6_final.v``, without fill, tap and decap cells; the top's instantiates the partitions, whose netlists are their own files
   * - ``<level>.lef``
     - abstract: outline, signal and supply pins, and every layer that the level uses obstructed over nearly the whole outline
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the level's own nets, extracted from its routed database
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the sign-off constraints of each mode, as OpenSTA resolves them on the routed level

``flow/handoff/views.tcl`` writes one corner's SPEF, Liberty and, at the slow corner, LEF in a session of its own, because with several corners loaded ``write_timing_model`` gives the fast view the slow clock-to-output.
The Liberty views carry no port drivers, since ``write_timing_model`` would fold a driver into every arc from its port, and no source latency.
Each clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` is the earliest and the latest latency from the pin to a sink, the partitions' own trees included and without derates, as ``report_clock_latency -include_internal_latency`` gives them (``flow/handoff/clock_tree_paths.tcl``); ``write_timing_model`` alone gives only the top's part of the delay to those sinks.
The views' build fails on a maximum below its minimum (``scripts/check_clock_tree_paths.py``).
The partitions' views are made from ``constraints/<level>.sdc`` with ``sdc_views`` set and the scan enable free, as ``flow/cdm_top/views.tcl`` makes the views in ``build/views/`` that the top is built on.
On the frozen database both give the same Liberty and LEF files, byte for byte.
The top's view models its functional mode, with ``scan_en`` and ``scan_mode`` held low.
The top's LEF obstructs M9 over the core as well, supply straps included, so the chip connects its bumps to the shapes of the ``VDD`` and ``VSS`` pins (37 and 38 straps).
A top view reads the partitions' views of the same database and corner.

The three SPEF files of a level are one extraction.
OpenRCX extracts the routed database with the platform's rules (``rcx_patterns.rules``), which hold a single process corner, and the via resistances held in the database, which are those of the platform's ``setRC.tcl``.
The flow makes its ``6_final.spef`` and sign-off its own parasitics the same way, so there is no minimum or maximum RC.
On the frozen database each hand-off SPEF equals the flow's ``6_final.spef`` apart from its date line, and sign-off's parasitics of every corner apart from the hierarchy divider, which sign-off writes as ``|``.
The corners differ only in the cells' Liberty, and each SPEF is named after the corner whose Liberty view it was made with.
The top's SPEF holds the top's own nets up to the partitions' pins. Flat timing reads it with each partition's SPEF once for every placement.

``flow/handoff/sdc.tcl`` reads each mode's sign-off constraints (``constraints/<level>.<mode>.sdc``) on the routed level, with the three corners and their SPEF loaded, and writes them back with ``write_sdc``.
The result stands alone: the port budgets count from one named register clock pin (``-reference_pin``), the one nearest the mean clock arrival at all three corners, and every driver, load, derate and case value is written out.
Times are in ps and loads in fF.
Sign-off picks that register at each corner on its own, so a slack read with the written file can differ from one read with the committed constraints by about a picosecond (on the frozen top, setup 20.52 against 20.25 ps at the slow corner and 191.45 against 192.51 ps at the fast one, hold equal).

On the frozen database, ``make -j4 views`` wrote all three levels in 229 s with one thread a session, on a machine busy with another sign-off run.
With ``make -j4 views-frozen-<level>``, a partition takes about 110 s and the top 75 s.
In a corner session extraction takes about 15 s and the Liberty and LEF 20 s more, and a mode session takes about 60 s.
A second run gives the same Liberty, LEF and SDC files byte for byte, and the SPEF files differ only in their date line.

``make views-eco`` writes the same set for the ECO database: the ECO lane, the frozen cancellation again, and the ECO top, which reads the ECO lane's views.
The LEF and Liberty views of the ECO levels are committed in ``views/``, and the ECO levels' sign-off compares them with the views built from the database that it judges (``[[rebuilt]]``); in the release 1.2 run at ``e877103`` (``lane-eco-12``, ``top-eco-08``) the built views equal them byte for byte.
The ECO lane's LEF equals the frozen lane's, since the outline, pins and obstructions stay.
GDS, netlists and SPEF are never committed.

Estimates
---------

The SRAMs (``fakeram_256x128``) and the register files (``fakeregfile_*``) have a typical Liberty view only, which every corner reads with a 10% derate where the cells get 5%.
The following figures rest on it, or on fixed figures for the memories, and are estimates:

- every setup and hold slack of a path that starts or ends at an SRAM or register file, at every level and corner, in the block's own runs and in flat timing
- the clock insertion in the Liberty views, as far as it carries the memories' clock pins
- static IR drop and power, which take the memories at the fixed figures above rather than from any model

No arc of the Liberty views passes through a memory, because every port of every level is registered on its own side.
On the frozen database OpenSTA finds, at every level, no path from a data input to a memory pin and none from a memory pin to an output.

The memories also have no layout.
Each GDS holds them as empty cells (``fakeram_256x128`` and ``fakeregfile_*``, placed but with no shapes), so the block's DRC and LVS do not cover them, and the chip must put real memories with the same outline and pins in their place.

No shape of the block depends on a memory's layout to be legal.
Over a memory, the block's lowest metal is the M4 pad of each M4-M5 supply via on the memory's M4 supply bars, and each pad is 240 x 90 nm, meets the rule deck on its own and lies inside its 96 nm bar, 12 nm beyond the 216 nm M5 strap at each end.
The GDS is therefore clean with the memories empty, at every level: the chip can run DRC on ``cdm_top`` as delivered, and the partitions' memories need not be merged for it.
From each real memory the chip needs:

- the outline, pins and pin layers of its LEF, with the VDD and VSS bars on M4 where the LEF puts them, 96 nm high
- no metal of its own above M4 inside its outline, since the block's M5 straps and M6 grid cross every memory and its signal wires may
- M4 of its own that stays legal when merged with the pads, which lie wholly inside its bars and add no M4 outside them
