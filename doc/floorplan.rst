Floorplan of the partitions
===========================

The lane (``cdm_lane``, placed four times) and the cancellation partition
(``cdm_cancel``) are hardened blocks. Each is built by ORFS from its own
configuration under ``flow/`` and the hooks shared by both, and each is
floorplanned by readable scripts that find the macros and ports by query. The
outlines below are derived from the first synthesis of each partition, not from
the plan's estimates, which the synthesized cell counts exceeded by a wide
margin.

Utilisation is the area of standard cells, taps and macros over the core area,
measured on the floorplan database: after the scan swap and tap insertion,
before placement. Placement repair then moves it by a point or so.

Both partitions share these rules:

- The die is the core plus 1.08 um on every side. Die widths are multiples of
  0.432 um (sites, M4 rows and M5 tracks share that grid) and heights are
  multiples of 0.54 um (two rows), so that the top can place every copy on
  track.
- Signals are routed on M2 to M6 (``MAX_ROUTING_LAYER`` is M6). The top crosses
  the partitions on M7.
- Pins stand on every fourth track: M5 on the north and south edges, M4 on the
  east and west edges. Groups are separated by sixteen tracks and each edge's
  run is centred on that edge. The order within a group follows the port list,
  buses from bit 0.
- Every macro has all its signal pins on one long side, on M4. A macro stands in
  R0 (pins facing west) or MY (pins facing east), always with its pins towards
  the logic that uses it. ``place_macro`` moves it by less than one M4 pitch so
  that every pin lies on an M4 track. Rows stop 1 um short of each macro.
- Global placement keeps a 4 um band in front of each pin face at half density,
  because each macro input needs room for a few hold buffers after the clock
  tree. The bands are removed after global placement, since the detailed placer
  would treat them as hard.

Lane
----

Outline
~~~~~~~

The first synthesis at commit bd1702b gave 40,444 cells, against the plan's
estimate of 25,000. Most of the excess is in the five FFT rotators (about 5,000
to 6,000 cells each). On the floorplan database the areas are:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after the scan swap (4,479 SDFH)
     - 5,798
   * - taps and end caps
     - 62
   * - macros: two fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64, fakeregfile_32x46
     - 3,426
   * - total
     - 9,286
   * - core needed at 52%
     - 17,858

We keep the plan's aspect ratio of 1 to 2, because the four lanes stand side
by side along the north of the top and their width sets the die width. The core
is 94.608 x 189.0 um (1,752 sites by 700 rows), 17,881 um2, and the die is
96.768 x 191.16 um. The floorplan database measures 51.9%.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - place
     - orientation
   * - fakeram_256x128 ``u_spectrum/g_bank[0]``
     - spectrum, channels 0 to 7
     - north-west corner, against the core edges
     - MY
   * - fakeram_256x128 ``u_spectrum/g_bank[1]``
     - spectrum, channels 8 to 15
     - north-east corner
     - R0
   * - fakeregfile_64x64 ``u_fft/u_stage1``
     - FFT stage 1 feedback
     - south-west corner
     - MY
   * - fakeregfile_32x46 ``u_fft/u_stage2``
     - FFT stage 2 feedback
     - west edge, 3.24 um above stage 1
     - MY
   * - fakeregfile_128x64 ``u_power/u_integrator``
     - integrated power
     - south-east corner
     - R0

The two spectrum SRAMs stand upright on the side away from the pins, facing
each other, with the spectrum write and read logic between them. The samples
enter at the south and the FFT starts at once, so the two delay-line macros of
its first stages stand at the south-west, next to the ``smp_`` pins. The FFT
then runs through the middle of the block. Its output goes north to the
spectrum SRAMs and east to the power computation, whose integration macro
stands in the south-east corner next to the ``pwr_`` pins. Each macro stands
flush with two core edges, so no row shorter than the macro halo is left beside
it.

Keep-out strip
~~~~~~~~~~~~~~

A hard placement blockage of 33.05 x 30.24 um (999 um2, 612 sites by 112 rows)
stands above the integration macro, 2.3 um over its top edge, and reaches from
four sites short of the east core edge westwards. It is kept free for the
per-channel gain scaling that will later go between the power computation and
the integration, beside the integration macro's pins.

The detailed placer rejects any cell inside a hard blockage, tap cells
included, so the taps that the tap step puts in the strip are removed. To keep
the tap rule (every point of a row within 30 um of a tap) each of the strip's
rows gets a tap against both of its sides instead, so no point of the strip is
more than 16.5 um from one. Without them 2.3% of the rows lay beyond 30 um,
against the 2% allowed. Cells added in the strip later can use these taps.

Pins
~~~~

Every signal pin is on the south edge, where the top's channel runs. From west
to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - 71
     - 27.0 to 40.5
   * - ``smp_valid``, ``smp_gate``, ``smp_channel``, ``smp_chirp``, ``smp_data``
     - 45
     - 41.2 to 49.7
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 7
     - 50.5 to 51.6
   * - ``spec_rd``, ``spec_channel``, ``spec_bin``, ``spec_data``
     - 44
     - 52.4 to 60.6
   * - ``pwr_valid``, ``pwr_bin``, ``pwr_sum``
     - 44
     - 61.4 to 69.7

The clock enters near the middle of the edge. Samples enter west of it, towards
the start of the FFT, and the power sums leave at the east end, towards the
integration macro.

Cancellation
------------

Outline
~~~~~~~

The first synthesis at commit bd1702b, with ``GENERATORS`` at 4, gave 42,602
cells against an estimate of 21,000. The four generators take about 6,700
cells each and the amplitude banks about 6,300.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after the scan swap (5,969 SDFH)
     - 6,308
   * - taps and end caps
     - 55
   * - macros: two fakeregfile_128x64
     - 562
   * - total
     - 6,925
   * - core needed at 55%
     - 12,591

The partition stands in the band below the lanes, next to the residual SRAMs,
and the band's height of about 90 um is what the top's outline depends on. We
therefore keep the planned height and let the width grow: the core is 143.856 x
88.02 um (2,664 sites by 326 rows), 12,662 um2, and the die is 146.016 x 90.18
um. The core was sized from the synthesis at commit 6b1b495 (6,966 um2 on its
floorplan, hence 12,666 um2). The netlist of bd1702b is 0.6% smaller and its
floorplan database measures 54.7%, so the outline was kept.

Macros
~~~~~~

Amplitudes flow from the top's gather, east of the partition, through the store
and the generators to the residual logic at the west edge. Both halves of the
store (``u_store/u_store_low`` and ``u_store/u_store_high``, fakeregfile_128x64)
stand one above the other, 2.16 um apart and centred on the core's height, in R0
with their pins facing west towards the generators. A 12 um channel between
them and the east edge holds the ``amp_`` and ``tgt_`` registers. Wires from the
east pins to the store's pins cross the macros on M5 and M6, which the macros
do not obstruct.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - groups, in order
     - pins
     - span (um)
   * - west, south to north
     - ``res_rd``, ``res_wr``, ``res_addr``; ``res_rdata``; ``res_wdata``
     - 267
     - 19.0 to 71.2
   * - north, west to east
     - ``smp_valid``, ``smp_gate``, ``smp_channel``, ``smp_chirp``, ``smp_data``; ``clk``
     - 46
     - 68.8 to 77.2 (without ``clk``)
   * - east, south to north
     - ``tgt_start``, ``tgt_count``, ``tgt_bins``; ``amp_wr_valid``, ``amp_wr_addr``, ``amp_wr_data``; ``amp_rd_req``, ``amp_rd_addr``, ``amp_rd_valid``, ``amp_rd_data``
     - 334
     - 12.5 to 77.6
   * - south, west to east
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``; ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - 77
     - 65.3 to 80.7 (with ``clk``)

The spans are those of ``cancel-06``, which had ``clk`` on the south edge.
There the top's tree drove it from a leaf buffer in the channel below the lanes, 131 um of wire away, and the pin saw 185 ps of slew at the slow corner (``top-06``, limit 150 ps).
On the north edge it faces the same channel as the lanes' clock pins.

The residual slots of the top stand west of the partition, the lanes north of
it, and the top's detection, gather and output logic east of it. The
configuration port comes from the register file below the band's east part.

Utilisation
-----------

.. list-table::
   :header-rows: 1

   * - level
     - core (um2)
     - target
     - floorplan
     - placement
   * - ``cdm_lane``
     - 17,881
     - 52%
     - 51.9%
     - 51.5%
   * - ``cdm_cancel``
     - 12,662
     - 55%
     - 54.7%
     - 54.5%

Placement removes most of the buffers that synthesis left and adds repair
buffers, so the two figures stay within half a point. The lane's standard
cells alone fill 32% of its core, because the macros take 19%. Global
placement runs at a target density of 0.62 in the lane and 0.64 in the
cancellation. Neither overflowed in a trial global route on the placed cells:
the busiest layer was M3 at 34% in the lane and M2 at 42% in the cancellation.

Power grid
----------

Both partitions use one grid, VDD and VSS only:

- M1 and M2 rails, 0.018 um wide, on every row boundary (0.54 um pitch per net).
- M5 straps, 0.12 um wide, each net every 2.7 um, and M6 straps, 0.288 um wide,
  each net every 5.4 um.
- Over each macro, M5 straps 0.216 um wide, each net every 1.35 um, in place of
  the core's.
- Vias M1 to M2, M2 to M5 and M5 to M6, and M4 to M5 onto the macros' M4 supply
  bars.
- The M6 straps are the block's supply pins. The top's M7 straps cross them,
  so a lane offers about 35 joins a net along its height and the cancellation
  about 16.

The partitions may drop 0.5% of the supply between their M6 pins and any cell.
The first sign-off of the routed lane, on a grid with M5 straps every 5.4 um everywhere, read 1.24% on VDD and 1.22% on VSS, worst at the 32x46 register file on the west edge (``lane-07``).
The memories take 29 of the lane's 45 mW there, and their M4 supply bars were fed only through the M5 straps above them.

We compared grids with OpenROAD's own analysis (``analyze_power_grid``, power from its default activity, so about three times sign-off's) on the routed ``lane-07`` and ``cancel-06`` databases with their grids rebuilt.
These are relative figures, not sign-off results.

.. list-table::
   :header-rows: 1

   * - grid
     - lane, worst macro
     - lane, worst cell
     - cancellation, worst macro
     - cancellation, worst cell
   * - M5 every 5.4 um (``lane-07``, ``cancel-06``)
     - 1.50%
     - 2.51%
     - 1.14%
     - 5.30%
   * - M5 every 2.7 um
     - 0.74%
     - 1.32%
     -
     -
   * - M5 every 2.7 um, over macros 0.216 um every 1.35 um
     - 0.36%
     - 1.32%
     - 0.16%
     - 2.44%

The worst macro is the same in both analyses for the lane, so we expect sign-off's 1.24% to fall to about 0.3%.
The denser straps take about a fifth of the M5 tracks in the core and a third over the macros.
The grid has not yet been through a routed run.

Scan
----

Synthesis maps every register to DFFHQN, since every other flop of the library
is kept out of synthesis. After the floorplan each DFFHQN is replaced by the
SDFH of the same drive, with SE on ``scan_en``. In the lane the SDFH is the
RVT one (``SCAN_FLOP_FLAVOUR``), for the reason given under Clock tree. After
global placement the registers are cut into two chains by location: chain 0
takes the western half of the registers and chain 1 the eastern half. Each
partition has one clock, so each chain stays in one clock domain. SDFH has only
QN, so each chain inverts at every register.

Once the tree is built, ``cdm_order_chain_by_leaf`` (``flow/common/scan_chain.tcl``)
orders each chain again by clock leaf, before timing repair. A chain keeps its
registers, its ports and its length. Its registers are grouped by the net on
their clock pins, the groups follow each other up and down in columns 20 um
wide from the west, and inside a group each register is followed by the nearest
one left. Consecutive registers then share a leaf, so their link sees no skew,
except where one group ends and the next begins. The lane's chains cross 122
and 119 leaf groups, the cancellation's 297 and 326.

Clock tree
----------

The tree builder puts SRAMs and register files on a macro tree of their own, which clocks them well ahead of the registers they exchange data with.
Before the tree is built, ``flow/common/cts_pre.tcl`` therefore takes every memory clock pin off its clock net and notes the registers on that net.
After the tree, ``flow/common/cts_post.tcl`` joins each pin to the leaf net, among those of these registers, whose buffer stands nearest to the pin, so a memory is clocked with its neighbours.
Each memory gets a buffer of its own, a twin of that leaf's buffer beside it, fed from two levels above the leaf buffer (``MACRO_CLOCK_ADVANCE``).
The memories' inputs hold for 50 ps while their outputs come 218 ps after the clock, so a memory clocked about two buffer delays ahead of its registers needs few hold buffers and loses no read time.
The hook then reads the SDC again with the tree built, because the port budgets count from the mean clock arrival, and repairs setup and hold.

Every tree is built from BUFx12f (``CTS_BUF_LIST``).
Release 1.1 used BUFx24 throughout, and at sign-off's activity the lane's 270 BUFx24 drew 1.0 mW more than BUFx12f would.

The flow's SDC leaves ``scan_en`` free so that hold repair covers the shift paths.
At the functional period its setup has no meaning, since the shift mode times it at 10 ns, so the flow SDC makes it a false path for setup only.
The first lane tree without that exception showed 3,935 failing ``SE`` endpoints at -221 ps.

Hold repair
~~~~~~~~~~~

In release 1.1 hold buffers were 13% of the lane's cells and 17% of the cancellation's (6,078 and 8,402, ``lane-19`` and ``cancel-16``), and most of them served scan links.
A link between two LVT registers on one leaf holds about 20 ps at FF, from a clock-to-QN of 34 ps against an SI hold time of 6 ps and 8 ps of uncertainty.
The lane repairs hold to 20 ps, so 1,368 of its 2,341 such links took a buffer, and chains ordered by location joined registers on different leaves at 2,136 links, where the skew between leaves comes on top.
The cancellation repairs to 15 ps and had 3,428 links between clock gates, 3,324 of them buffered.

Three changes remove most of these buffers, with the repair margins as they were:

- The chains are ordered by clock leaf after the tree (Scan).
- The lane's registers are RVT, whose link on one leaf holds about 31 ps at FF, for about 11 ps of setup at SS.
  In the cancellation and at the top, a register whose paths in and out keep 40 ps (cancellation) or 30 ps (top) of setup slack after the tree becomes RVT before repair (``REGISTER_SWAP_SLACK``), which turned 5,806 of the cancellation's 5,901 registers.
- The memories are clocked two levels early (Clock tree).

.. list-table:: Hold buffers that the repair after the tree inserted
   :header-rows: 1

   * - tree
     - lane
     - cancellation
   * - release 1.1 (``lane-19``, ``cancel-16``)
     - 5,897
     - 6,259
   * - chains by leaf, BUFx12f trees, RVT lane
     - 2,236
     - 3,450
   * - and memories two levels early
     - 1,568
     - 3,320
   * - and RVT registers with slack in the cancellation
     -
     - 1,888

Repair after global routing then added 21 in the lane and 172 in the cancellation.

Power recovery
~~~~~~~~~~~~~~

Once a level is routed, ``flow/common/power_recovery.tcl`` moves logic cells with setup slack to spare to the next slower flavour of the same footprint (SLVT to LVT, LVT to RVT), before the fill cells.
No wire changes.
Registers, clock gates, clock tree cells and tie cells stay as they are, and so does every cell that drives more than eight pins, so that slews stay as repaired.

Each round is an OpenROAD session of its own, ``power_recovery_timing.tcl``, on the routed database. It makes the round's swaps in the database before anything is timed, and times the level at SS from a SPEF of its own extraction, with the SDC read again once the wires are known (the SDC sets the ports' budgets from the tree's arrivals).
The SDC is read in sign-off's functional mode (``::sdc_mode`` set to ``func``, as the level's ``.func.sdc`` reads it).
The flow-only block of each SDC gives the memories' clock pins 28 ps of hold uncertainty and repeats the clock's 28 ps of setup uncertainty there, because a pin's own uncertainty replaces its clock's for setup and hold alike. ``make check-uncertainty`` holds every level's SDC, as the flow reads it, to both figures.

- The first session lists every cell with more than 60 ps. Its header gives the floor, 20 ps or the level's own worst slack if that is less, and the slack allowed, at most 2 ps under the floor and never under 5 ps, sign-off's floor.
- Each of at most four more sessions times the list. If the worst setup slack is at least the allowed, the list stands. If not, the swapped cells on the worst path to each endpoint below the floor leave the list, with the swapped cells that load the path's nets; if no such cell exists, those in the endpoints' fan-in leave it.
- If the fourth round still misses, or no swapped cell is left to take out, no cell is swapped.
- The flow's session then swaps the listed cells.

The timer never sees a swap. The version before this one swapped with the timer's ``replace_cell`` and then took cells back; its figures went wrong (``cancel-23``'s session read -12.5 ps with every swap taken back, against +6.7 ps before), and a later check in a fresh session refused the choice in both partitions, so neither swapped a cell.
Earlier versions dropped the router's patches (an extraction in the flow's own session), left the timer on the old cells (a swap through the database alone) and missed the coupling capacitance (timing straight from the extraction), and ``lane-23`` and ``lane-24`` missed setup by 80 ps at sign-off.

On the routed databases of ``lane-25`` and ``cancel-23`` (``lane-27`` and ``cancel-25``, at ``ffbca52``), the lane listed 12,536 cells, took out 614 and then 15, and kept 11,907 at a worst slack of 8.0 ps (8.9 ps unswapped) in three rounds; the cancellation listed 5,185, took out 223 and kept 4,962 at 6.8 ps (6.7 ps unswapped) in two.
The stage took about four minutes at either level.

Checks
------

``make check-LEVEL`` runs ``scripts/check_floorplan.tcl`` on the placed
database with the flow's settings. It holds the partition to the targets
above: utilisation within 4 points of 52% or 55%, SLVT at most 32% of the
cells, every macro fixed in R0 or MY inside the core, the keep-out strip present
beside the integration macro and free of cells, every signal pin on its stated
edge, no routing layer, pin or supply wire above M6, and every register an SDFH
on an intact chain from ``scan_in[k]`` to ``scan_out[k]`` with its SE on
``scan_en``.
