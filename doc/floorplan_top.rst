Top floorplan
-------------

The top follows the data flow from the cube memory at its south edge.
Four lanes stand in a row along the north edge, all in R0, with their pins on their south edges.
Below them a band holds, from west to east, the four residual SRAMs above the ``cube_`` pins, the cancellation partition, and the top's own detection, gather, output, register file and AXI4-Lite front end above the ``amp_`` and ``s_axi_`` pins.
A horizontal channel between the band and the lanes carries the sample broadcast, the power sums, the spectrum reads and the configuration bus, with their repeaters.
``flow/cdm_top/plan.tcl`` computes every position from the masters' sizes and the core, and the pin and macro scripts both take them from there.

Outline
~~~~~~~

The partitions set the outline, each from its own floorplan (Floorplan of the partitions, sections Lane and Cancellation).
The lane is 96.768 x 191.16 um, against the plan's 78 x 156 um, so the die grows from about 357 x 271 um to 395.928 x 298.62 um.
Nothing passes between two lanes, because the top crosses them on M7, so the gaps between lanes shrink from the plan's 10 um to 2.16 um and the outline stays at 1.33 to 1.
The row of lanes fixes the die's width, and the cancellation partition (146.016 x 90.18 um) with the channel above it fixes the band's height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - dimension
     - sum
   * - die width, 395.928 um
     - core margin 1.08 + offset to the 0.432 um grid 0.216 + four lanes 4 x 96.768 + three gaps 3 x 2.16 + core margin 1.08
   * - die height, 298.62 um
     - core margin 1.08 + routing below the cancellation 3.24 + cancellation 90.18 + channel 11.88 + lane 191.16 + core margin 1.08
   * - core
     - 1.08 um inside the die on every side, 393.768 x 296.46 um

Partition corners lie on a 0.432 um grid in x, the common grid of the sites, the M4 rows and the M5 tracks, so that every partition pin lands on a track of the top.
In y every term of the height is a whole number of 0.27 um rows, so the partitions' edges fall on the top's rows.

The outline has no slack.
The row of lanes ends exactly at the core's east edge (394.848 um), and the cancellation leaves 3.24 um below it, where ``plan.tcl`` needs 3 um for the partition's south pins.
The script stops with an error if either no longer fits, so a wider lane or a taller partition needs a new die.

.. list-table::
   :header-rows: 1

   * - outline
     - size (um)
     - area (um2)
     - specification's goal
   * - die
     - 395.928 x 298.62, aspect 1.326
     - 118,232
     - at most 118,240 um2, aspect 1.25 to 1.35
   * - lane
     - 96.768 x 191.16
     - 18,498
     - at most 18,500 um2
   * - cancellation
     - 146.016 x 90.18
     - 13,168
     - at most 13,170 um2

Every outline meets its goal with less than 8 um2 to spare, so none of them can grow by a single grid step (0.432 um in x or 0.27 um in y) without missing it.

Placements
~~~~~~~~~~

``plan.tcl`` gives these positions from the committed outlines, and the placed database of ``top-10`` at ``0c8eece`` holds the same.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 12 20

   * - instance
     - x (um)
     - y (um)
     - orient
     - size (um)
   * - ``u_lane0``
     - 1.296
     - 106.38
     - R0
     - 96.768 x 191.16
   * - ``u_lane1``
     - 100.224
     - 106.38
     - R0
     - 96.768 x 191.16
   * - ``u_lane2``
     - 199.152
     - 106.38
     - R0
     - 96.768 x 191.16
   * - ``u_lane3``
     - 298.08
     - 106.38
     - R0
     - 96.768 x 191.16
   * - ``u_cancel``
     - 96.336
     - 4.32
     - R0
     - 146.016 x 90.18
   * - residual SRAM, slot 0, channels 0 to 7
     - 1.296
     - 4.32
     - MY
     - 16.72 x 84
   * - residual SRAM, slot 0, channels 8 to 15
     - 28.816
     - 4.32
     - R0
     - 16.72 x 84
   * - residual SRAM, slot 1, channels 0 to 7
     - 46.616
     - 4.32
     - MY
     - 16.72 x 84
   * - residual SRAM, slot 1, channels 8 to 15
     - 74.136
     - 4.32
     - R0
     - 16.72 x 84

Each gate slot is a pair of SRAMs with their pins facing a shared channel of 10.8 um, the left one in MY and the right one in R0.
The slot's input registers and the SRAMs' hold buffers sit in that channel, right above the ``cube_`` pins.
The residual's read register sits in the 5.48 um between the last SRAM and the cancellation's west pins.
East of the cancellation the top's own logic has the remaining 152.496 um of the band, up to the core's east edge.

Gaps and channels
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - between
     - width
   * - two lanes
     - 2.16 um
   * - cancellation and lanes (the channel)
     - 11.88 um
   * - last SRAM and cancellation
     - 5.48 um
   * - SRAMs of one slot
     - 10.8 um
   * - the two slots
     - 1.08 um
   * - die's south edge and cancellation
     - 4.32 um

Both gaps between partitions are within the 12 um that the specification allows.
The channel is the only way east for the lanes' buses over the cancellation, which blocks M1 to M6.
At the cancellation's east edge (242.352 um) it carries the private groups of ``u_lane0`` and ``u_lane1``, part of ``u_lane2``'s, the shared configuration and spectrum-request buses, and the sample stream going east.
In the routed database of ``top-10`` at ``0c8eece``, 301 nets cross the channel at that edge, against about 600 tracks on M2, M4 and M6.
The top's own cells, taps included, take 2,982 um2 in the routed database of ``top-10``, about 2.6% of the core, so the channel needs no placement blockage.
A partial blockage would also be wrong there: the detailed placer treats it as a full one, and cells that global placement puts in the channel then find no legal site.

Pins
~~~~

All 436 signal pins are on the south edge, on M5, in the cube memory's port order: ``cube_data`` from bit 0, ``cube_valid``, ``cube_ready``, ``cube_last`` and ``cube_gate``, then ``amp_data`` from bit 0, ``amp_valid``, ``amp_ready``, ``amp_last`` and the sidebands, the AXI4-Lite channels AW, W, B, AR and R, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, and ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``.
``flow/cdm_top/pin_order.txt`` lists every pin in that order. ``flow/cdm_top/pin_order.py`` writes it from the top's RTL and stops on a port that fits no group.

.. list-table::
   :header-rows: 1

   * - run
     - pins
     - pin centres
     - pitch
   * - ``cube_`` stream, below the SRAMs
     - 141
     - 2.27 to 89.63 um
     - 0.624 um (13 tracks)
   * - everything else, east of the cancellation
     - 295
     - 249.08 to 390.20 um
     - 0.48 um (10 tracks)

No pin lies below the cancellation, whose own south pins (clock, reset, scan and configuration) leave downwards into the 3.24 um below it.

Power grid
~~~~~~~~~~

The partitions carry their own rails and M5 and M6 straps, with their supply pins on M6.
The top's grid reaches them and its own cells as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - layer
     - width
     - pitch
     - use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails of the top's rows
   * - M5
     - 0.12 um
     - 2.7 um
     - the top's cells
   * - M5, over the SRAMs
     - 0.216 um
     - 1.35 um
     - the SRAMs' M4 supply bars, as in the partitions
   * - M6
     - 0.288 um
     - 5.4 um
     - the top's cells, outside the partitions
   * - M7
     - 0.544 um
     - 5.4 um
     - across the whole die, joined to every partition's M6 supply pins
   * - M8
     - 1.6 um
     - 10.8 um
     - across the die
   * - M9
     - 1.6 um
     - 10.8 um
     - the block's supply pins, for the bumps

Each pitch holds one VDD and one VSS strap.
The vias between M6 and M7 are cut at a pitch of 0.078 um and those between M8 and M9 at 0.114 um, because pdngen's default arrays break the rule deck's V6 spacing and its wire rules on M8 and M9.
The top's share of the static drop is 2.5%, against 0.5% in each partition.
Up to ``top-08`` M7 stood at 10.8 um and M8 and M9 at 21.6 um, and ``top-07`` dropped 3.81%.
No signal runs above M7 and signals used 0.5% of M7 at global route in ``top-08``, so all three now stand at half that pitch; the rule deck allows M8 and M9 no wider than 2 um.
A drop analysis in OpenROAD of ``top-08``'s placed database, with each partition's power from its own sign-off run, read 2.6% on the old grid, 1.8% with the finer M8 and M9 alone and 1.2% with the finer M7 as well.
Sign-off, fed from the bumps, then read 2.26% on VDD and 2.06% on VSS (``top-09``, ``top-10``), against 3.68% and 3.77% on the old grid (``top-08``).

The block is fed from the chip's bump array, never along every strap.
Each rail's bumps stand 43.2 um apart in x and in y, within the specification's 50 um, on every fourth of its M9 straps (every second on the grid up to ``top-08``, at the same places).
VSS starts two straps after VDD, and the VSS array is shifted by half a pitch in y, so neighbouring bumps of the two rails are about 28 um apart.
Each bump is modelled as a 16 um pad, that is five feed points along the strap under it, 3 um apart.
``make bumps`` writes them from the top's grid into ``signoff/cdm_top.bumps.toml`` (63 VDD and 54 VSS bumps), which the sign-off configuration includes.

Clock tree
~~~~~~~~~~

Both clocks enter at the south-east corner, 375 um east of the centre of the lanes' row.
Before the tree builder runs, ``flow/cdm_top/clock_trunk.tcl`` builds a trunk for each clock from the floorplan, finding the ports, the partitions and their clock pins, and the registers of each clock by query.
All five partitions have their clock pins in the 11.88 um channel below the lanes, so ``clk``'s trunk rises from the port to that channel and splits there into a balanced tree:

- a buffer at the port and a spine to the centre node, midway between the outer lanes' pins,
- two legs to a west and an east node, midway between each pair of lanes,
- a leg from each node to each of its lanes' pins, and one from the centre node to the cancellation's pin, as deep as a lane's and shorter in wire,
- two legs from the west node to the roots of the register trees: one at the centroid of the registers west of 100 um (``CLOCK_TRUNK_WEST_X``), the cube input and the logic beside the residual SRAMs, and one at the centroid of the rest.

The trunk is made of SLVT BUFx12f, at most 90 um apart along each leg.
A trunk of LVT BUFx24 every 60 um, as the tree builder would use, reached the lanes' pins 100 ps later.
The tree builder then builds only below the register roots and below the clock gates on them (``-clk_nets``), with BUFx12f as in the partitions, and leaves the trunks alone.
No clock passes a chain of buffers at its root.

The register tree must meet the partitions' registers, which see the insertion delay of their views (about 235 ps in the lane at the slow corner) after their pins.
The register legs leave the trunk at the west node beside lanes 0 and 1, so each register root sees the lanes' trunk and a leg of its own, with one stage added to the main leg (``CLOCK_TRUNK_REGISTER_STAGES``) and nine to the west one (``CLOCK_TRUNK_WEST_STAGES``). With five, the west registers of ``top-34`` came 61.6 ps before the main ones at SS after routing (426.1 against 487.7 ps), and 22 cube input registers missed the port skew; a stage adds about 13 ps at SS.
With one register tree for the whole top (``top-25``), the registers at the die's south-west corner, 180 um west of the tree's centroid, came at 560 ps against a mean of 506 ps after routing, and 91 of the 317 registers at the top's ports missed sign-off's port skew of 47 ps; hold repair then put up to 14 buffers on each of the cube's input bits.
The west tree is smaller and shallower, so its leg takes more stages; at the tree the cube input registers came at 479 ps against a mean of 495 ps (the same measure, placement parasitics), and the registers at the ports spread from 462 to 531 ps.
After the tree, ``clock_balance.tcl`` takes out the repair buffers that the tree builder put anywhere below the register roots, leaves included, and moves registers that lie more than 40 um from their leaf to a nearer one: in ``top-25`` one register hung 200 um from its leaf behind two such buffers and read 80 ps of clock slew at TT, over sign-off's 60 ps.
The residual SRAMs' own clock buffers, fed two levels above their leaves, stand halfway between their drivers and their leaves; beside the leaves their inputs read 172 ps of slew, over sign-off's 150 ps.
``axi_clk``'s trunk runs beside ``clk``'s, two rows north, over the same cells and wire to the west node, and then to the centroid of the AXI4-Lite front end.
Its registers' own tree is far smaller than ``clk``'s, so five stages are added to that last leg (``CLOCK_TRUNK_AXI_STAGES``).
Both clocks therefore reach their registers through the same kinds of cells and wire, and track each other at every corner.

The partitions' timing views carry no derate on their own arcs, so the flow reads a path into a lane up to about 5% of the lane's part better than flat timing does: in ``top-25`` a path from the top's registers into lane 0 read +1 ps in the flow and -27.1 ps flat.
The top therefore repairs setup with 35 ps to spare (``SETUP_SLACK_MARGIN``).
That does not reach a path whose missing part lies inside a lane: the lanes' inputs pass up to eight hold buffers there, and in ``top-29`` the paths from the top's registers and from the cancellation into the lanes still read -31.8 ps in flat timing, while every path out of the lanes kept at least +86.7 ps in the flow.
Each lane's leg therefore takes four more stages (``CLOCK_TRUNK_LANE_STAGES``), which clocks the lanes' pins about 55 ps later at the tree (two stages gave 27 ps, ``top-30``); flat timing then still missed by 11.3 ps on three paths into the lanes (``top-31``), which the flow had read at +35.5 ps or more.
From the tree on, the flow therefore adds 50 ps of setup uncertainty at the lanes' clock pins after every read of the SDC, in the tree's session and in the power recovery's (``flow/cdm_top/view_margin.tcl``, ``VIEW_SETUP_MARGIN``), so that repair and the power recovery see paths into the lanes as flat timing does; sign-off reads the SDC alone.
With 30 ps (``top-32``) the worst of them, from the cancellation into lane 3, read +22.2 ps in the flow and -6.5 ps flat, 58.7 ps apart.
For hold the views' missing derate works the other way: ``top-29`` read -5.2 ps at FF in flat timing from the cancellation into the top's registers, and sign-off -3.5 ps between two of the top's own registers, where the flow had read 10 ps, so the top repairs hold to 20 ps (``HOLD_SLACK_MARGIN``).

The residual SRAMs hang on the register tree two levels above their leaves, as the partitions' memories do, and registers with setup to spare become RVT before repair (floorplan document, sections Clock tree and Hold repair).
The top's own chains 0 to 2 are cut by location after global placement and ordered again by clock leaf after the tree, as the partitions' chains are (floorplan document, section Scan), and chains 3 to 12 pass to the partitions.

.. list-table:: Mean clock arrival at the slow corner after the tree (flow figures), with release 1.1's partition views in the first three rows and those of ``lane-27`` and ``cancel-25`` below
   :header-rows: 1

   * - tree
     - top registers
     - ``axi_clk`` registers
     - lanes' pins
     - cancellation's pin
     - hold buffers after the tree
   * - release 1.1 (tree builder, ``axi_clk`` chain)
     - 642 ps
     - within 25 ps of ``clk``
     - 
     - 
     - 
   * - trunks of BUFx24 every 60 um
     - 532 ps
     - 443 ps
     - 355 to 359 ps
     - 300 ps
     - 1,359
   * - trunks of SLVT BUFx12f every 90 um, register leg from the west node
     - 485 ps
     - 453 ps
     - 251 to 254 ps
     - 220 ps
     - 2,073
   * - the same (``top-25``)
     - 487 ps
     - 465 ps
     - 251 to 254 ps
     - 220 ps
     - 2,194
   * - and a west register root (``top-28``)
     - 462 ps
     - 465 ps
     - 251 to 258 ps
     - 220 ps
     - 1,319
   * - and four stages more on the lanes' legs, hold to 20 ps (``top-31``)
     - 457 ps
     - 465 ps
     - 301 to 311 ps
     - 220 ps
     - 2,046

Routing layers
~~~~~~~~~~~~~~

Top signals use M2 to M7, and cross the partitions on M7 only. M8 and M9 carry the supply alone.

First placement
~~~~~~~~~~~~~~~

The top has been taken through floorplan and global and detailed placement with early views of the partitions: the lane from its first synthesis in its own floorplan, the cancellation from its first synthesis in a provisional outline of 135.216 x 90.18 um.
The die was then 394.2 x 299.16 um, from the lane's first outline of 96.336 x 191.7 um, and the placements differed from those above.
Those views carry no wire delay and no clock tree inside the partitions, and the SRAMs have only a typical view, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells (taps included)
     - 12,805, of which 2,748 registers
   * - standard-cell area
     - 1,925 um2, under 2% of the core
   * - worst setup slack, slow corner, ideal clocks
     - -12.9 ps, one endpoint (TNS -12.9 ps)
   * - shortest ``clk`` period
     - 956 ps
   * - worst hold slack, fast corner, ideal clocks
     - -2.1 ps, at the SRAMs' write data, left to hold repair after the tree
   * - worst slack across a partition boundary
     - +355 ps (``scan_en`` into ``u_lane0``); sample stream into ``u_lane3`` +553 ps
   * - global route, M2 to M7
     - no overflow, 237 mm of wire, busiest layer M2 at 14%

The one failing path runs from ``cube_valid`` (380 ps budget) through ten levels of the loader's framing logic to ``frame_error_set``, whose register the placer put 140 um to the east, beside the register file that reads it, with the wire running below the cancellation.
Timing repair after the tree has not run yet.
