Reset entry, memory setup uncertainty and view clock paths
=========================================================

Three faults needed a new layout of every level.
``cube_ready`` stayed high for two edges after the first low sample of ``rst_n``, because the loader's ready register is reset through the two-stage reset pipeline, and the AXI readies stayed high for one edge after the first low sample of ``axi_rst_n`` in the same way.
The flow's SDC gave the memories' clock pins 28 ps of hold uncertainty alone, which in OpenSTA replaces the clock's setup uncertainty as well, so every path into an SRAM or register file was repaired against 943 ps instead of 915 ps.
The ECO top's Liberty views gave ``clk`` a ``max_clock_tree_path`` below its ``min_clock_tree_path`` (334.26 to 272.44 ps at SS), because ``write_timing_model`` picks the sinks of least and greatest latency with the lanes' own trees included, but writes only the top's part of the delay to them.

The fixes:

- ``cube_ready`` is gated by ``core_alive`` (``rst_n`` as sampled) and the AXI readies by ``axi_alive`` (``b88b750``). The bench's ``resets`` run checks both (``5197e55``); it fails with 8 errors on the RTL before the fix.
- The flow-only block of each SDC gives the memories' clock pins 28 ps of setup uncertainty as well (``c906803``). ``make check-uncertainty`` reads each level's SDC as the flow does and fails on any pin, cell or port whose own uncertainty lacks a figure; it fails on the SDC of ``1d0c2fd``.
- The hand-off views give each clock pin its whole latency without derates, the partitions' trees included (``flow/handoff/clock_tree_paths.tcl``, ``9c3b698`` and ``0e0a61e``), and their build fails on a max below its min. ``make check-views`` fails on the ECO top views committed at ``06aae3a``.

The dev builds
--------------

Three dev builds made the layout, outside a release run, so sign-off's ``lock`` is N/A and ``record`` is not compared.
Thread counts are those of ``make signoff`` (6 for the lane, 8 for the cancellation and the top, 4 for the ECO).

- ``dev16`` at ``c906803`` to ``fe60841``: ``lane-28``, ``cancel-27``, ``lane-eco-09`` and ``top-34``.
- ``dev16b`` at ``4ec738d`` to ``0e0a61e``: ``top-35`` on the same partitions, its ECO top and every hand-off view.
- ``dev16c`` at ``1875df1``: ``lane-eco-10``, the ECO lane again with the setup swaps inside its routing session.
- ``dev16b`` again at ``7232e24``: ``lane-eco-11``, ``lane-eco-09``'s routed database with the setup swaps as a stage of their own, the ECO top on it (``top-eco-07``) and the ECO views.

What sign-off found
-------------------

``top-34`` failed two checks::

    fail hold/func/FF: -0.001738 ns (at least 0), u_residual.read_select[1]$_DFF_P_/QN to u_registers.lane_rdata_q[10]$_DFF_P_/SI
    fail port_skew/func/SS/clk: 0.052901 ns (at most 0.04715), u_cube_input.beat_data[124]$_DFF_P_/CLK at 0.4126, mean 0.4655; 22 of 318 port registers over

Both come from the two register roots.
At SS after routing, the west root's 568 registers came at a mean of 426.1 ps and the main root's 1,072 at 487.7 ps.
The cube input registers hang on the west root, so they sat up to 52.9 ps before the mean, and the failing hold path is a scan link from the west root (clock at 269 ps at FF) to the main one (374 ps), which repair after global routing had left at 20 ps.
A trial with 30 ps of hold margin instead of 20 was stopped after the tree: it treated the skew and not its cause, and repair then left a scan input of the AXI front end 4.1 ps short (RSZ-0064).
The west leg now takes nine stages instead of five (``4ec738d``), about 13 ps each at SS.
In ``top-35`` the tree's mean arrival at SS is 474.4 ps (463.3 ps in ``top-34``), and sign-off's slack and clocks checks pass.

``lane-eco-09`` failed setup by 5.0 ps at SS, from a gain table register behind its clock gate into the gain scaling::

    fail setup/func/SS: -0.004983 ns (at least 0), u_config/u_gain_table/gain[14]$_SDFFE_PN0P_/QN to u_power/u_gain_scale/product_sum[35]$_DFF_P_/D; 2 of 10025 endpoints miss

Repair had read that path at +31.6 ps on placement parasitics.
A stage after routing now times the routed, filled lane in sign-off's mode and gives every new cell on the worst path to an endpoint below 10 ps, clock cells aside, the SLVT flavour of its own footprint, which keeps every wire as routed.
Timed before the new cells joined their module instances (inside the routing session), the same database read +6.7 ps, because the SPEF then does not reach them; timed on the final database it reads -5.0 ps, as sign-off does.

``lane-eco-10`` made the swaps inside the routing session (``1875df1``), which then wrote the database after its own extraction.
The extraction had rewritten the routes, and sign-off's layout check failed::

    fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 33.054 46.359 um, on M2 at 56.994 73.323 um, on M2 at 13.116 82.809 um

The DEF of ``lane-eco-10`` has lost the M2 patch rectangles (``RECT ( -23 -9 0 9 )``) that ``lane-eco-09``'s carries on the same nets, next to frozen FFT cells.
The swaps are therefore a stage of their own (``eco/cdm_lane_setup.tcl``, ``7232e24``): one session times ``eco_3_fill.odb`` and writes the list, another makes the swaps and writes ``6_1_fill.odb``, and no session that extracts writes a database.
``lane-eco-11`` is that stage on ``lane-eco-09``'s routed database, whose routing stamp it shares::

    [INFO FLW-0853] Worst setup slack -5.0 ps on the routed wires: 99 new cells on paths below 10 ps take SLVT.
    [INFO FLW-0855] 99 new cells took SLVT.

Its hand-off views, and those of the ECO top on it, equal byte for byte the ones committed at ``70b697c``, which ``lane-eco-10`` had given: the swapped cells lie inside the lane, off every path to its ports.

Figures
-------

Sign-off figures, setup at SS and hold at FF, functional mode.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup
     - hold
     - power
     - cells
   * - ``cdm_lane``
     - ``lane-28``
     - SIGNOFF PASS
     - +4.6 ps
     - +16.6 ps
     - 44.066 mW
     - 41,813
   * - ``cdm_cancel``
     - ``cancel-27``
     - SIGNOFF PASS
     - +5.2 ps
     - +9.7 ps
     - 33.807 mW
     - 44,764
   * - ``cdm_top``
     - ``top-35``
     - every check passed; ``levels`` only in a second run
     - +22.4 ps
     - +11.7 ps
     - 242.537 mW
     - 18,462
   * - ``cdm_lane_eco``
     - ``lane-eco-09``
     - SIGNOFF FAIL (slack only)
     - -5.0 ps
     -
     -
     -
   * - ``cdm_lane_eco``
     - ``lane-eco-11``
     - SIGNOFF PASS
     - +6.7 ps
     - +11.9 ps
     - 44.584 mW
     -

``top-35``'s full run (at ``0d282e8``) failed only ``levels``, because the partitions' reports it read had been made at ``fe60841``; with the partitions signed off again at ``1875df1`` (both SIGNOFF PASS), ``signoff run --only levels`` passed.
No single run of ``top-35`` gave SIGNOFF PASS.
Its IR drop is 2.165%, port skew 28.3 ps and DRC count 0, against 2.28%, 36.6 ps and 0 in release 1.1.

Hold buffers by the census (``make census`` on ``dev16b``): lane 1,675, cancellation 2,435, top 2,585, against 6,078, 8,402 and 6,515 in release 1.1.

Flat timing of ``top-35`` with ``lane-28`` and ``cancel-27`` (``make flat-timing`` in ``dev16b``) is met in every mode and corner: setup +5.2 ps at SS, the cancellation's own path, and hold +1.9 ps at FF, from the cancellation's amplitude read data into the top's output entries.

The hand-off views of ``top-35``'s databases, clock tree paths at SS, rising edge:

.. list-table::
   :header-rows: 1

   * - view
     - ``clk``
     - ``axi_clk``
   * - ECO top at ``06aae3a`` (``top-33``), as committed before
     - 334.26 to 272.44 ps
     - 432.13 to 458.66 ps
   * - frozen top, ``top-35``
     - 381.94 to 527.55 ps
     - 439.17 to 467.02 ps
   * - ECO top on ``top-35`` and ``lane-eco-09``
     - 381.94 to 572.13 ps
     - 439.17 to 467.02 ps

Mutants
-------

The top's mutant draw in ``top-35``'s run passed its rate and left seven survivors.
Each was put into a copy of the RTL by hand and the bench's nine runs played with it, with a probe hashing every output of ``cdm_top`` at every ``clk`` edge.

- 16, 23, 92, 106 and 108 change no output under the bench's inputs, and by reading the RTL under no legal input: 16 holds a term that is already true where it is used, 23 a slot with no reset value that is written before it is read, 92 data that AXI keeps stable until the handshake, 106 state that the next pass clears, and 108 a register that ``ENABLE`` clears before the loader leaves reset (a 1-cycle ``rst_n`` pulse, below the 16-cycle minimum, shows it). This is reasoning and simulation, not a proof.
- 19 (the gather starts one cycle later) and 30 (the AXI port opens one ``axi_clk`` cycle sooner after ``rst_n``) change the outputs' timing within the specification, which gives only upper bounds there. No test was added for them.

Not run or open
---------------

- Every figure here is from a dev build. The release 1.2 run at ``e877103`` (``runs/ninth-clean-signoff.rst``) repeated ``lane-28``, ``cancel-27``, ``top-35`` and ``lane-eco-11`` figure for figure but the RTL simulation's wall time, and gave SIGNOFF PASS at all five levels in one run.
- ``top-eco-07`` (the ECO top on ``top-35`` and ``lane-eco-11``, at ``7232e24``) passed every check but ``levels`` in its full run, which began before ``lane-eco-11``'s own run had ended; ``signoff run --only levels`` then passed. Setup +22.4 ps, hold +11.7 ps, IR drop 2.12%, DRC 0. Its sign-off power figure (66.261 mW) counts no lane, since the full run failed ``levels``; the release run's ECO top, with ``levels`` passed in the same run, gives 244.596 mW. Its flat timing (``make eco-flat-timing`` in ``dev16b``) is met: setup +5.2 ps at SS, hold +1.9 ps at FF.
- The AXI front end is not reset by ``rst_n``. Under ``rst_n`` alone it takes a transfer up to the second ``axi_clk`` edge after the first low sample and answers it as the interface's Resets section states. Gating its readies with the ``clk`` domain's state would put a path from a ``clk`` register to the AXI outputs within half an ``axi_clk`` period, which their 940 ps output budget cannot hold.
- The bench's general reset monitors still allow 4 ``clk`` and 2 ``axi_clk`` cycles for the valids; only the new trials hold the readies to the first edge.
