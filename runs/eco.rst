Per-channel gain ECO
====================

The late change gives each lane a table of 16 gains, one for each receive channel, that scales the channel's power before integration.
A gain is unsigned with 7 fraction bits, so ``0x80`` is unity and the reset table reproduces the frozen design bit for bit.
The table is written and read in lane window words 16 to 31 through the lane's ``cfg_`` port, and a write while ``ENABLE`` or ``BUSY`` is set is refused with ``SLVERR``, as for the codes.
The scaled power is ``(p * g + 64) >> 7``, at most 4,278,190,080, so the 36-bit integration cannot overflow and no saturation is built.
The product takes two register stages, and the integration's write-back, bin number and valid follow two cycles later.

The RTL, model, testbench and document changes are the patches in ``eco/``, which ``make eco-tree`` applies to a copy of the tree.
The frozen design's files are unchanged, and ``make`` still builds the frozen databases from them.

How the layout is changed
-------------------------

``make eco-cdm_lane`` starts from the frozen routed lane (``eco_0_frozen.odb``):

- The new modules (``cdm_lane_gain_table`` in ``u_config``, ``cdm_lane_gain_scale`` in ``u_power``) and a splice module are synthesized alone with the lane's settings and spliced into the frozen netlist at net level (``eco/splice.tcl``).
- The keep-out strip beside the integration macro is the only place where they may go. Every frozen cell is locked, and a fence keeps the detailed placer in the strip (``eco/place.tcl``).
- The 324 new flip-flops join scan chain 1, cut 0.8 um from the strip, and hang on a new clock branch beside a frozen leaf buffer. The table's 128 entries sit behind one clock-gate wrapper.
- Repair sizes and buffers only the new logic, with the frozen cells and nets marked dont_touch (``eco/route.tcl``). The frozen nets whose pins changed lose their wires; every other frozen net keeps them.
- Repair times the level on placement parasitics. On release 1.2's frozen lane, timed on the incremental router's routes, its setup pass reached a frozen net that had none and stopped (RSZ-0074).
- A net from a new cell to a frozen cell more than 30 um off stays out of repair and then gets a BUFx4 beside its driver for those loads. Repair cannot buffer in front of a dont_touch pin, and on release 1.2's frozen lane it stopped (RSZ-3006) on a new ``scaled_power`` register whose QN reached a frozen repair buffer 90 um away.
- The incremental router is opened before repair, so that it takes in repair's nets and the far loads' buffers. Opened after them (the ECO lane of ``dev15`` at ``ffbca52``), it left the 76 far-load nets and 14 repair nets without a route, and sign-off found 72 nets open.
- A frozen register whose output also reaches a new cell takes a faster flavour of its own footprint (RVT to LVT, then SLVT) while the slew at its output exceeds 280 ps at the slow corner, against the cells' 320 ps; its name, place and connections stay, which the frozen check allows. On release 1.2's frozen lane the power registers that the gain scaling reads lie 90 um north of the strip, and their RVT outputs read up to 412 ps at sign-off (``dev15`` at ``6a172a5``); 15 of them now take SLVT.
- Detailed routing runs in a session of its own (``eco/cdm_lane_route.tcl``). On ``lane-15`` it stopped once with DRT-1231 on the SE pin of ``u_despread/out_sample[22]``, a frozen flip-flop 40 um from the strip on a net that the ECO had not touched. That cell's five nets then lose their wires too, and routing starts again in a new session. A restart inside the same session (``lane-eco-02``) kept the first attempt's partial routes and stayed at 960 markers for 60 iterations.
- The new cells join module instances of the names that they carry (``u_config/u_gain_table``, ``u_power/u_gain_scale``), since OpenROAD reads the lane's SPEF through the frozen database's module instances and found none of the 2,000 new names without them.
- The flow's own final stage writes the report, SPEF and GDS.

The top ECO is the frozen top's routed database and netlist with the ECO lane's views and GDS (``make eco-cdm_top``). Its database is the frozen one byte for byte.

What the router did
-------------------

In ``lane-eco-04`` (``make signoff`` at ``ac0e14f`` on ``lane-16``, which equals ``lane-15``), from the routing sessions' logs::

    [INFO FLW-0840] Repair added 73 cells.
    [INFO FLW-0841] 108 frozen nets changed pins and lose their wires.
    [ERROR FLW-0845] DRT-1231 on u_despread/out_sample\[22\]$_SDFF_PN0_/SE: the nets of u_despread/out_sample\[22\]$_SDFF_PN0_ lose their wires, and routing starts again.
    [INFO DRT-0199]   Number of violations = 3020.      (iteration 0 of the second session)
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0842] Detailed routing left 0 markers.
    [INFO FLW-0852] 3 module instances for the new logic.
    [INFO FLW-0850] 2926 new cells, 395.7 of 999.4 um2 of the strip (40%).

A comparison of the NETS sections of the frozen and the ECO lane's DEF found 46,269 of the 46,464 frozen nets with the same wires, character for character. It was first made with a scratch script; ``scripts/routing_diff.py`` (``make eco-routing-diff``, now also a step of ``make signoff``) gives the same counts on the same two files of the run at ``ac0e14f``.
Of the 195 that changed, 113 lost their wires on purpose (108 with changed pins, 5 on the restarted cell), and 82 are neighbours that the router's search and repair moved.
Sign-off's frozen check counts 3,119 nets rerouted, the 2,926 new ones included.
The trial ``lane-eco-03`` (scripts without the module instances) gave the same DEF byte for byte.
The ECO stage withdrawn earlier had rerouted every net (649,283 markers).

Results
-------

Both databases come from one ``make signoff`` at ``ac0e14f`` (fifth clean sign-off record).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen lane ``lane-16``
     - ECO lane ``lane-eco-04``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func, SS
     - +35.5 ps
     - +14.3 ps, ``u_power/power_channel[3]`` to ``u_gain_scale/product_sum[11]`` (gain select and product)
   * - hold, FF
     - +12.5 ps
     - +9.3 ps, the new scan link from ``u_gain_scale/scaled_index[2]`` into the frozen chain
   * - port skew, SS
     - 21.4 ps
     - 25.8 ps
   * - static drop
     - 0.31%
     - 0.30%
   * - cells, utilisation
     - 46,129, 54.7%
     - 49,055, 57.0%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - gate period, loop (bench)
     - 14,991, 29 cycles
     - 14,999, 31 cycles

The new logic is 2,926 cells (2,853 spliced, 73 from repair), 324 of them flip-flops, on 395.7 of the strip's 999.4 um2 (40%).
Sign-off's frozen check passed all seven items on the lane: outline, pins, pin order, ports, placement and clock tree unchanged, 0 frozen cells removed, resized or moved, and every ``except`` pattern used.
On the top it passed all seven with the netlist added: 0 cells added, removed, resized or moved and 0 nets rerouted.
The ECO top (``top-eco-03``) gives the frozen top's figures (``top-15``): setup +18.2 ps at SS, hold +3.4 ps at FF, port skew 36.6 ps, drop 2.28%, and SIGNOFF OPEN on the M4.W.3 ``tool:`` row alone (6,110 markers, all on partition pads by ``scripts/nested_pads.py``).
Its shift-mode setup moved from +5,295 to +5,302 ps with the ECO lane's views.
In release 1.1 the frozen lane carries the new memory supply pads (``runs/memory-pads.rst``), and the ECO lane was derived from it again by the same scripts, so it carries them too. Its route restarted once after DRT-1231 on the same pin, and every figure of ``lane-eco-06`` equals ``lane-eco-05``'s (``runs/seventh-clean-signoff.rst``).
The release 1.1 run (``runs/eighth-clean-signoff.rst``) gave the same figures again, in ``lane-eco-07`` and in the ECO top's ``top-eco-06``, both with SIGNOFF PASS, and the ECO top now passes with no marker beyond the stock rules.

Flat timing of the ECO top with the ECO lanes met every mode and corner (func setup +11.3 ps, hold +3.0 ps at FF), scan shift passed through the ECO lane's chain 1 of 2,564 flip-flops and the top's 13 chains, the four-state reset simulation passed on the patched tree, and the metrics met all 14 limits.

The patched testbench passes all ten runs on the ECO top.
Mutants drawn on the patched RTL: 27 of 30 and 17 of 20 in control at the top, 30 of 30 and 19 of 20 at the lane; the seven that fell in the new logic were all caught (the top's sign-off in this run drew 27 of 30 again).
The lane ECO's own bench plays ``workload``, which now ends with the gain case, and reaches 91.4% of branches.

Weak points and what was not done
---------------------------------

- The splice taps ``reset_n`` from an inverter's net inside ``u_fft/u_stage1``, and the table's scan link holds with 9.3 ps at FF, the lane's worst.
- DRT-1231 on a cell far from the change is an OpenROAD fault that we work round by restarting; a restart is bounded at six sessions, and a second failure on the same pin would stop the stage.
- The bench finds its cases only from the project's root with the patched tree at ``build/eco/tree``.
- The draw put only seven mutants in the new logic, with the default seed.
- The NETS comparison above is a report of ``make signoff`` (``scripts/routing_diff.py``), not a check with a bar: it fails only on a missing or unreadable DEF, not on a count.
