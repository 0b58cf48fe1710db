Verification plan
=================

The testbench ``cdm_tb`` checks ``cdm_top`` at its ports only.
It instantiates the block once, as ``dut`` with its default parameters, and never looks inside it.
Every amplitude beat and every sideband is compared with the reference model's output for the same case, read from ``tests/cases/<case>/`` with ``$readmemh``.
Protocol checks on the cube, amplitude and AXI4-Lite ports run all the time, in every run.
The loop latency and the gate period come from the lanes' own counters (``LOOP_MAX`` and ``GATE_MAX``), which the bench reads over AXI and holds against what it measures at the ports.
The four lanes take one broadcast sample stream and run in lockstep, so wherever the bench reads the counters (``workload``, ``targets_k`` and ``config``) all four lanes must give the same ``LOOP_MAX`` and the same ``GATE_MAX``.

The bench is ``tb/cdm_tb.sv`` with the files it includes from ``tb/``.
It is built with Verilator and run once for each run name. The kit's clock-gate cell ``ICGx2_ASAP7_75t_R`` needs a behavioural model beside these files, which the sign-off supplies in its own build::

    verilator --binary --timing -Wno-fatal --top-module cdm_tb -Itb \
        rtl/common/*.sv rtl/lane/*.sv rtl/cancel/*.sv rtl/top/*.sv tb/macros/*.v tb/cdm_tb.sv
    obj_dir/Vcdm_tb +test=workload +period_ns=0.943

``+test=NAME`` selects the run, ``+seed=N`` reseeds the random stalls and traffic, and ``+period_ns`` sets the ``clk`` period.
The last line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that overruns its cycle budget, and every wait inside a run has its own limit.

How the bench drives the ports
------------------------------

- ``clk`` and ``axi_clk`` come from one loop, so every second rising edge of ``clk`` is a rising edge of ``axi_clk``.
- Inputs change on the falling edge of ``clk`` and outputs are sampled on the rising edge. Verilator applies a nonblocking assignment from the bench ahead of the design's flip-flops in the same time step, so inputs driven on the rising edge would race.
- The cube driver offers the case's beats in order and holds each one until it is taken. It can leave random idle cycles, and it puts random data on the bus while ``cube_valid`` is low.
- ``amp_ready`` is high, random with a given share, or held low.
- The AXI master offers AW and W together and makes one transfer at a time. Its ready for the response is high from the start, or rises one cycle after the response appears, so that the response waits for a cycle.
- Reset tasks hold ``rst_n`` for exactly 16 ``clk`` edges and ``axi_rst_n`` for exactly 8 ``axi_clk`` edges, the specification's minimum lengths. Every run starts with both together at that length.
- ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - check
   * - amplitude stream
     - Every beat taken equals the next line of ``amp.hex``: data, ``amp_last``, bin, rank, count, run and gate. A beat beyond the expected ones fails. Once ``amp_valid`` is high it stays high, and the beat stays stable, until it is taken.
   * - cube stream
     - ``cube_ready`` is low at a gate boundary from the cycle after the response of a write that clears ``ENABLE``, and after every ``rst_n``. The bench tracks the framing rules of the interface (early and missing ``cube_last``) to know where the boundaries are.
   * - residual slots
     - ``cube_ready`` is low at a gate boundary while the two whole gates loaded last both hold a slot, that is until the earlier of them can have ended (see Slot release). A gate dropped by the framing rules holds no slot. The check runs wherever a case of two or more gates is played with its output checked, so not in the random traffic of ``resets``.
   * - resets
     - Edges are counted as in the interface (section Resets), edge 0 being the first low sample. ``cube_ready`` and ``amp_valid`` are low from edge 4 of ``rst_n``, and the AXI readies from the second ``axi_clk`` edge after its edge 0. Every AXI ready and valid is low from edge 2 of ``axi_rst_n``.
   * - AXI write
     - ``s_axi_awready`` equals ``s_axi_wready`` in every cycle and is high only while both valids are high. No transfer is taken before the previous response has been taken. A read is never taken ahead of a write offered in the same cycle.
   * - AXI responses
     - A response appears only for a transfer that was taken, holds until taken, and is ``OKAY`` or ``SLVERR``. A ``SLVERR`` read returns 0. After ``axi_rst_n`` no response of an earlier transfer appears.
   * - end of each case
     - All beats were taken and all expected beats seen, ``BUSY`` clears, and ``FRAME_ERROR`` is as the case expects.

Runs
----

Cycles are ``clk`` cycles of the run on the current RTL, with the sign-off's seed (``+verilator+seed+1``), which sets the random gaps.
Review findings R1 to R14 and second-review cases S1 to S6 are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 8

   * - run
     - what it does and checks
     - covers
     - cycles
   * - ``workload``
     - The worst case: three gates of eight targets in every run, three passes, beats back to back, ``amp_ready`` high. After the gates it reads ``LOOP_MAX`` and ``GATE_MAX`` of every lane, prints ``FIGURE gate_cycles`` and ``FIGURE loop_cycles`` (largest over the lanes) and fails above 15,200 or 200. Both counters are then written and must read 0. The run ends with the ``boundary`` gate, ``amp_ready`` high 20% of the time (see End of the workload run).
     - R7, S6, R5
     - 57,197
   * - ``targets_k``
     - Eight gates whose run 0 finds ``K`` = 1 to 8 targets, one pass each. Prints ``FIGURE pass_cycles_kK``, the interval between the first beats of run 0 and run 1, and fails it above ``ceil(K / GENERATORS)`` x 2,048 + 143 + 200, with 16 cycles for the output's latency.
     - R13
     - 45,037
   * - ``zero``
     - A gate with no target in run 0, one with none left in run 1, and one with more targets than a run takes. Outputs match, and both short gates must end at once (see Figures).
     - R14
     - 19,803
   * - ``ties``
     - Ties inside the list and between rank 7 and the ninth candidate, with ``cube_valid`` low 20% and ``amp_ready`` low 20% of the time at random. Outputs match.
     -
     - 14,447
   * - ``saturation``
     - Full-scale inputs that saturate the despreading, the rotations, the spectrum and the subtraction, with the same random gaps. Outputs match.
     -
     - 14,447
   * - ``backpressure``
     - The workload with random ``amp_ready`` (70% high), held low for 5,000 cycles from the middle of the third target of the first run. During the stall ``BUSY`` is set with and without ``ENABLE``, configuration writes are refused and change nothing, and ``STATUS`` and ``CONTROL`` writes are taken. A second stall of 3,000 cycles in the final run of gate 0 must not hold up run 0 of gate 1: gate 1 must follow the released beats within 2,048 cycles.
     - R6, S2, S6
     - 48,559
   * - ``stalls_framing``
     - The smoke case with ``cube_valid`` low half the time and ``amp_ready`` low 40% of the time, then the framing case (early ``cube_last`` on beats 510 and 0, a missing one with a 100-beat tail, random ``cube_gate`` after beat 0) with gaps. The whole gates after each fault are exact, ``FRAME_ERROR`` is set, a write of 0 keeps it and a write of 1 clears it.
     - R3, S1
     - 20,709
   * - ``config``
     - Every word of the map after reset. Every word of each lane window written and read back (words 0 to 3 hold and are copied to the cancellation window, 4 and 5 clear, the rest read 0). The 16 codes written again from lane 3 ``CODE3`` down to lane 0 ``CODE0``, then all codes and copies read, so that a write that also lands on another code word shows in either order. Cancellation window writes change nothing, ``GENERATORS`` reads 4 to 8. Field widths, ignored address bits 1:0, unmapped writes, ten partial strobes refused, and the map read again. A write and a read offered together. A ``CONTROL`` write with a partial strobe does not start the stream. The data channel alone and then the address channel alone for 24 cycles: nothing is taken or applied until both are there. Writes refused while ``ENABLE`` is set, during a partial load with ``ENABLE`` clear, and while busy. ``ENABLE`` cleared in the middle of gate 1 of a stream: gate 1 completes and gate 2 stays out. Reconfigured with another case, which must then be exact.
     - R1, R5, S3, S5
     - 66,367
   * - ``resets``
     - Both resets at power-up, ``rst_n`` at beat 300 of a gate, ``rst_n`` while an amplitude beat waits, and ``axi_rst_n`` during a read while a gate runs on. A random start state (random AXI traffic, random framing, random ``amp_ready``) before both resets, ``rst_n`` alone and ``axi_rst_n`` alone. An access in the first cycle after each reset ends (after a reset trial, once the trial's own transfer has finished), and one offered in the middle of ``rst_n``. Then ``rst_n`` with its first low sample on each ``clk`` edge of a write and of a read transfer, then a write and a read driven 1 to 6 edges after the first low sample of ``rst_n``, with that sample on an ``axi_clk`` edge and between two, and ``axi_rst_n`` on each ``axi_clk`` edge of a write and of a read while a gate runs through them. The smoke case must be exact after every one of these resets. Last come the entry trials, in which the readies of the port in reset must be low from the edge after the first low sample until the first high sample (see Reset trials): ``rst_n`` twice in the middle of a gate streamed at full rate, followed by one smoke case, and ``axi_rst_n`` 16 times against a held write or read, each followed by a read of the probe, which must hold its value.
     - R3, R4, R10, S5
     - 254,453

End of the workload run
~~~~~~~~~~~~~~~~~~~~~~~

The partitions' own sign-off plays ``workload`` alone, so what a partition's mutants can show must happen in this run.
After its figures it plays the ``boundary`` case, one gate with ``P`` = 2 (see the reference model notes, Cases), which adds what the worst case never drives:

- Run 0 finds three targets, so its pass sends one sample a cycle, with one generator cycle a sample.
- The fourth strongest bin of run 0 has ``T >> 6`` exactly on ``THRESHOLD0``. A ``T`` a few LSB high, or a large offset on every power value, shows as a fourth target or as eight.
- The residual of run 1 holds a stage-2 rotation whose real part lies one below a rounding step, where a rounding one step off reaches an amplitude of run 1.
- ``amp_ready`` is high 20% of the time, so the output reads of runs 0 and 1 come one at a time while the next pass streams, and some of them meet a generator read of the amplitude store.

The gate adds about 10,400 cycles and moves no figure of the run except ``cycles``.

Reset trials
~~~~~~~~~~~~

The transfers of the trials go to lane 3 ``CODE3``, whose copy is cancellation word 15. The response is held for one cycle, which makes a write 7 ``axi_clk`` cycles long on the current RTL and a read 9, so the ``rst_n`` trials number 14 and 18.
For a transfer with ``rst_n`` the bench requires:

- a response, always;
- ``SLVERR`` when the transfer was taken while ``rst_n`` was low, or taken before it with its response first sampled at ``clk`` edge 5 or later;
- ``OKAY`` when it was taken after the reset, and for a read, the reset value then, or the old value when it was taken and answered before;
- afterwards the reset value in the register and its copy, unless the write was taken after the reset and answered ``OKAY``.

The 24 trials with the transfer driven after the first low sample of ``rst_n`` add that such a new transfer is never taken before the first high sample. It must then complete with ``OKAY``, a read returns the reset value, and a write is in place. These trials share one smoke case after the last of them.

For a transfer with ``axi_rst_n`` the master gives up the transfer at the first low sample, as AXI requires. A write completed before the reset must be in place. A write taken before it may be in place or not. A write never taken must not be. The first access after the reset, driven in the first cycle, must be taken within 4 ``axi_clk`` cycles and return the right value.

The entry trials come last and hold the readies from edge 0:

- Two trials of ``rst_n`` at its minimum length in the middle of a gate streamed at full rate, with edge 0 on an ``axi_clk`` edge and between two. ``cube_ready`` must be high at edge 0 and low from then until the first high sample, so that the beat on offer is never taken. One smoke case follows both.
- Sixteen trials of ``axi_rst_n`` at its minimum length against a held write or read of the probe, with edge 0 from one ``axi_clk`` edge before the request is first sampled to its handshake edge, and the reset driven on an ``axi_clk`` edge and one ``clk`` cycle later. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` must be low from edge 0 until the first high sample. The master keeps its valids up through the reset, against the AXI reset rule, so that any ready high after edge 0 is a handshake.

Slot release
~~~~~~~~~~~~

A gate holds its residual slot from its first beat until it ends, on a run without targets or once its final gather has issued the channel-0 reads.
That cycle is not seen at the ports, so the bench bounds it from below with the rules of the specification's schedule, one gate of the case after another:

- run 0 starts after the gate's last beat has been taken and after the gate before it has ended;
- a run streams 2,048 samples, one a cycle in run 0 and one every ``ceil(K / GENERATORS)`` cycles in a pass, where ``K`` is that of the run before, and its detection comes at least 127 drain steps after the last sample;
- a gather starts after the detection and after the output has taken the last beat of the run before it, because it waits for a free amplitude store;
- a pass starts after its gather, and the final gather ends the gate once it has issued its ``K`` channel-0 reads.

``cube_ready`` high at the boundary after whole gate ``n`` is an error while gate ``n - 1`` cannot have ended yet. While the bound rests on a beat that has not been taken yet, the gate cannot have ended.
Runs that do not read ``GENERATORS`` take 8, which gives the shortest passes.
Every other latency of the schedule counts as zero, because the specification gives only upper bounds for them. The bound therefore trails the real end by some tens of cycles a run, and each gate of a case inherits the lag of the gate before (``slot_margin_cycles`` under Figures).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 26 52 12 10

   * - figure
     - meaning
     - current RTL
     - limit
   * - ``gate_cycles``
     - largest ``GATE_MAX`` over the lanes in ``workload``
     - 14,991
     - 15,200
   * - ``loop_cycles``
     - largest ``LOOP_MAX`` over the lanes in ``workload``
     - 29
     - 200
   * - ``gate_port_cycles``
     - widest interval between the first beats of consecutive gates. Each must be within 16 cycles of ``GATE_MAX`` or below it, and the widest within 16 of it.
     - 14,991
     -
   * - ``loop_port_cycles``
     - widest interval between the first beats of consecutive runs, less the pass stream and a drain of 127, over runs that are both followed by a pass. ``LOOP_MAX`` must lie between this less 16 (drain 143) and this plus 16.
     - 37
     -
   * - ``slot_cycles``
     - first beat of gate 2 less first beat of gate 0 at the cube port, printed only
     - 15,508
     -
   * - ``slot_margin_cycles``
     - smallest lead of a reopened gate boundary over the earliest end of the gate before it (see Slot release), over a run
     - 152 (``workload``), 67, 34, 74, 74, 83, 69, 74 in the order of the runs table, none in ``resets``
     - above 0
   * - ``pass_cycles_k1`` to ``k8``
     - ``targets_k``, run 0 to run 1 at the output
     - 2,206, 2,191, 2,224, 2,225, 4,273, 4,274, 4,275, 4,260
     - 2,407 for ``K`` up to 4, 4,455 above
   * - ``zero_run0_gate_cycles``
     - ``zero``, gate 300 without targets: from its last beat to the first beat of gate 301, less the same latency measured on a lone smoke gate
     - 2,187
     - 2,229
   * - ``zero_gate_cycles``
     - ``zero``, gate 301, ended by run 1 without targets: first beat of gate 301 to first beat of gate 302
     - 4,506
     - 4,620
   * - ``stalled_gate_gap_cycles``
     - ``backpressure``, last beat of the stalled gate 0 to the first beat of gate 1
     - 141
     - 2,048

Only runs both followed by a pass enter the loop comparison, because the generators have priority on the amplitude store and delay a run's first output read while the next pass streams. A final run sees no such delay.
The 16-cycle tolerance covers that delay and the output's own latency. The port figures depend on the cases, so a worse case than ours would not show in them.

Cycle budget
------------

All runs together take about 541,000 ``clk`` cycles.
Verilator simulates the block at about 20,000 to 30,000 cycles a second on our shared machine. The nine runs took 20 seconds in a row at a load average of 9, and 16 seconds in the sign-off's own build, against the 40 seconds allowed. With the slot check they took 19 seconds in the sign-off's build at a load average of 15. With the ``boundary`` gate at the end of ``workload`` they took 21 seconds in the sign-off's build at a load average of 19.
The ``resets`` run is nearly half of it, because it plays 43 smoke gates of about 5,600 cycles, one after each of its first 37 ``rst_n`` events, one after the 24 trials with a transfer driven during ``rst_n`` and one after the two entry trials of ``rst_n``. The ``axi_rst_n`` trials in each cycle of a transfer share one smoke gate, since the ``clk`` domain must carry on through them, and the entry trials of ``axi_rst_n`` at the end of the run are followed by none.

Checks seen to fail
-------------------

Each check was seen to fail once, on a copy of the design in a scratch area with a wrapper between the bench and ``cdm_top`` that spoils one behaviour at a time. The wrapper is not kept.
The three slot faults were edits of a copy of the RTL in a scratch area instead, since a wrapper cannot free a slot.
Three rows were seen to fail on mutants of the sign-off's mutants check, repeated with the current bench. The last six rows, for the ``boundary`` gate of ``workload``, were edits of a scratch copy of the RTL that repeat surviving mutants of the partitions, each switched on by a plusarg of that copy.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - fault
     - run
     - first error
   * - amplitude data bit, bin bit or gate bit flipped on one beat
     - ``ties``, ``workload``
     - beat differs
   * - ``amp_valid`` dropped, or data changed, while a beat waits
     - ``stalls_framing``
     - fell before taken, changed while waiting
   * - one amplitude beat lost
     - ``ties``
     - beat differs
   * - one cube data bit flipped into the block
     - ``saturation``
     - beat differs
   * - ``cube_ready`` high at a boundary with ``ENABLE`` clear
     - ``config``
     - boundary check
   * - ``cube_ready`` or ``amp_valid`` high in ``rst_n``
     - ``resets``
     - quiet check
   * - ``arready`` high in ``rst_n``
     - ``resets``
     - quiet check
   * - ``awready`` without ``wready``; a spurious ``bvalid``
     - ``ties``
     - AXI monitor
   * - wrong ``bresp``; one read data bit flipped; no response
     - ``ties``, ``config``
     - response, value or time-out
   * - ``SLVERR`` turned into ``OKAY``
     - ``config``, ``resets``
     - refused writes, in-flight transfers at ``rst_n``
   * - AXI readies held low 24 cycles after each reset
     - ``resets``
     - release deadline
   * - ``GATE_MAX`` or ``LOOP_MAX`` read high
     - ``workload``
     - limit and port comparison
   * - ``BUSY`` or ``FRAME_ERROR`` read clear
     - ``backpressure``, ``stalls_framing``
     - busy check, frame error check
   * - the probe reads a new value after an ``rst_n`` trial
     - ``resets``
     - phantom write check
   * - the loader keeps ``cube_ready`` high after beat 511 while the other slot is full, so the stream stays open for one cycle at the boundary
     - ``workload``, ``ties``
     - slot check, 1,800 cycles before the first wrong beat in ``workload``. In ``ties`` no further gate is offered and the slot check is the only error.
   * - the slot released when the final pass of its gate starts instead of at the end of the gate
     - ``workload``, ``ties``
     - slot check, 4,400 cycles before the first wrong beat in ``workload``
   * - the slot released when its gate starts
     - ``zero``, ``workload``
     - slot check, 1,800 cycles before the first wrong beat in both. In ``zero`` the bound rests on the streams alone (gate 300 cannot end before edge 8,617, the stream opened at 6,955).
   * - the AXI port closed by the last stage of the ``clk`` reset pipeline instead of its first
     - ``resets``
     - quiet check and new transfer taken before the release
   * - ``cube_ready`` from the loader's ready register alone and the AXI readies from theirs (``c906803``), so ``cube_ready`` closes two edges late and the AXI readies one
     - ``resets``
     - entry trials, on that RTL built with the current bench in a scratch area, 8 errors: ``cube_ready`` 1 at edges 1 and 2 of both ``rst_n`` trials, each with a beat taken, and the readies 1 at ``axi_clk`` edge 1 in the four ``axi_rst_n`` trials one edge into a transfer
   * - a write to lane 1 ``CODE0`` also written into the copy of lane 1 ``CODE2``
     - ``config``
     - copy of a code written in descending order
   * - ``LOOP_MAX`` of lane 2 stuck
     - ``workload``, ``targets_k``, ``config``
     - lanes' counters differ
   * - the real part of every stage-2 rotation rounded from its sum plus 1
     - ``workload``
     - ``boundary`` beat 106 (run 1, bin 30) differs by 1 in the I part of lane 1
   * - bit 6 of a partial sum of the power tree inverted, 64 more or less on every ``p``
     - ``workload``
     - ``boundary`` beat 0 has ``amp_count`` 4 instead of 3
   * - bit 30 of a partial sum of the power tree inverted, 2^30 more on every ``p``
     - ``workload``
     - ``boundary`` beat 0 has ``amp_count`` 8 instead of 3
   * - the amplitude store's read queue taken as empty whenever head and tail differ only in bit 0 of the tail
     - ``workload``
     - ``boundary`` beat 16 carries the amplitudes of another entry
   * - the generator cycle toggling on every sample when a pass has four targets or fewer
     - ``workload``
     - ``boundary`` beat 48, bin 62 where 126 was expected in run 1
   * - a sample never ending when a pass has four targets or fewer
     - ``workload``
     - watchdog at 120,000 cycles, the pass of run 0 never ends

Settled readings of the specification
--------------------------------------

- The reset latencies are counted in edges, as in the interface (section Resets). Under ``rst_n`` alone the AXI readies close at the second ``axi_clk`` edge after the first low sample, which is at most 4 ``clk`` cycles after it, and a response to a transfer taken before the reset that is first sampled at ``clk`` edge 5 or later must be ``SLVERR``.
- A port must take transfers from the cycle that starts 8 ``clk`` cycles (4 ``axi_clk`` cycles) after the first high sample. The AXI handshake then falls on the ``axi_clk`` edge that ends that cycle. The same 8 cycles apply to the AXI port after ``rst_n`` alone.
- A write that clears ``ENABLE`` is in effect once its response has been taken.
- Bits outside the listed fields of ``CONTROL``, ``STATUS`` and ``PASSES`` read 0.
- "Rise together for one cycle" is read as ``awready`` equal to ``wready`` in every cycle, and high only while both valids are high.
- The drain after a run's last sample is taken as 127 to 143 cycles for the port comparisons, and a gate whose final run finds nothing is allowed the specification's final 165 cycles.
- A transfer whose request is first sampled after the first low sample of ``rst_n`` is a new transfer, which must wait with every ready low until the release. A request already present at the first low sample may still be taken within the 4 cycles above and is then answered ``SLVERR``.
- The lanes are one partition placed four times and take the same samples in the same cycle, so their ``LOOP_MAX`` and ``GATE_MAX`` must be equal, although the specification gives only the largest as a figure.
- A residual slot is free once the gate in it has ended, as the schedule defines the end of a gate, and a gate dropped by the framing rules frees its slot at once. A run's detection is taken to follow its last sample by at least the 127 drain steps.

Not checked
-----------

- Scan shift, which the netlists get instead (see Scan shift), ``scan_mode``, and the skew between the clock ports (S4), which is a timing matter.
- Saturation of ``LOOP_MAX`` and ``GATE_MAX`` at 65,535.
- Other values of ``GENERATORS``, because the bench may not override parameters.
- How the amplitude store orders generator and output reads (S2), which shows only through exact output data.
- That the readies stay low until the deepest reset stage is done. Only the release deadline and the exactness of the first access are seen at the ports.
- The fall of ``amp_valid`` after ``rst_n`` and of the AXI valids after ``axi_rst_n`` is held only to the quiet check of every run, from edge 4 and from ``axi_clk`` edge 2, where the interface gives edge 2 and edge 1. A valid that falls up to two ``clk`` cycles or one ``axi_clk`` cycle late passes.
- The response to a bus write into the cancellation window. The bench takes ``OKAY`` or ``SLVERR`` there and checks only that nothing changes.
- The exact cycle at which a residual slot is released. The slot check holds ``cube_ready`` only to a lower bound on the end of a gate, so a slot released less than ``slot_margin_cycles`` early passes, which can include one released at the final detection instead of after the final gather's channel-0 reads. A slot released late shows only in ``gate_cycles``, and ``slot_cycles`` is printed but not held to a bound.
- In RTL simulation the start state is Verilator's initial values. Random and all-ones starts are left to the gate-level runs of the sign-off, which use this bench.
- The port figures rest on our cases, so they bound the counters only for those cases.
- Exact cycle counts. The bench holds latencies to the specification's bounds only, so a change of a few cycles (such as the gather-start survivor below) passes.
- An AXI master that changes ``s_axi_wdata`` while ``s_axi_wvalid`` is high and ``s_axi_wready`` low, which AXI forbids and the specification does not cover.
- That ``BUSY`` counts a beat still held in the cube input register. It cannot be seen at the ports. The beat alone keeps ``BUSY`` set only in the one ``clk`` cycle after the first beat of a gate is taken into an idle block, since the loading gate covers every later beat. The specification gives no latency from the acceptance of a beat to ``BUSY``, nor from a ``STATUS`` read's address handshake to the cycle in which ``BUSY`` is sampled, so a ``BUSY`` that rises one cycle late reads exactly like a design that samples one cycle earlier. The refusal of configuration writes while busy has the same open latency. A hand-made fault that drops the beat therefore survives.
- Eight surviving mutants of the sign-off, which no legal input shows at the ports or which move a latency only within the specification's bounds:

  .. list-table::
     :header-rows: 1
     :widths: 34 66

     * - survivor
       - why the bench does not catch it
     * - ``cdm_lane_config``, the read strobe register stuck high
       - ``cfg_rdata`` then follows the addressed word in every cycle instead of holding it. The top's register file takes a lane's read data only at the read's fixed latency, from the same address, and nothing else reads ``cfg_rdata``, so the ports never differ.
     * - ``cdm_cancel_accumulate``, the target test of generator 0 stuck true
       - Generator 0 always has a target. Its first cycle needs ``K`` of at least 1, which holds in every pass, and its second cycle comes only when ``K`` exceeds ``GENERATORS``, which is its own condition. The comparison is constant for every ``GENERATORS`` from 4 to 8.
     * - ``cdm_top_sequencer``, ``state == RUN`` inverted in the gather start
       - With the store free when detection ends, the gather and the next pass start one cycle later, through the hold state. ``loop_cycles`` reads 30 instead of 29 and ``gate_cycles`` 14,995 instead of 14,991. The specification bounds these latencies but does not fix them, so the bench does not pin them to the current RTL. This one is a miss.
     * - ``cdm_cancel_bank``, reset forcing of the clock gate of bank 1 slot 5
       - The slot is a datapath register without a reset value. During ``rst_n`` it loads whatever the bank's write data holds. A slot of a listed target is written by the gather or the prefetch before a generator reads it, and the sums leave out a generator whose target is not listed.
     * - ``cdm_top_reset``, ``core_done`` stuck high
       - The AXI port still closes at once through the first reset stage, and ``ENABLE`` keeps the cube stream closed after the release. Only the release moves: a waiting transfer is taken 5 or 6 cycles after the first high sample instead of 8 or 9, once every partition has left reset, which the specification allows, because it gives only an upper bound. This one is a miss.
     * - ``cdm_top_axi``, the load condition of the request data inverted
       - The data register is loaded on the edge that sees both valids, one ``axi_clk`` cycle before the handshake edge, and again while the transfer waits. The first load takes data sampled while ``s_axi_wvalid`` was already high, and the register file takes the request one ``clk`` cycle after its toggle, before the data register changes again. Both loads see the same data as long as the master holds it stable while ``s_axi_wvalid`` is high, which AXI requires.
     * - ``cdm_cancel_sequencer``, the end of the last channel never ending the pass
       - The pass stays armed until the next run starts. Issue stops anyway at the end of channel 15, because no bank fills again, so only the generators' clock gates stay open and the final gather's channel 0 is copied into a bank that the next pass overwrites.
     * - ``cdm_top_loader``, the reset of ``free_same`` lost
       - ``free_same`` is computed in every cycle from ``ENABLE``, which the same reset clears, so within the first three cycles of any reset it is 0 with or without its own reset, and the minimum reset is 16 cycles long.

- The three RTL assertions in the lanes before the first reset. Each starts four ``clk`` edges after the first cycle with reset low, because registers start at random in the gate-level runs and the checks look up to three cycles back. The gate-level runs of every level pass with them since ``lane-07``, ``cancel-06`` and ``top-06``.

Results
-------

All nine runs pass on commit ``215e1d1``, the first build of the committed top level with this bench, so no bench item is open in ``signoff/pending``.
The runs with random stalls and traffic (``ties``, ``saturation``, ``backpressure``, ``stalls_framing``, ``config``, ``resets``) also passed with seeds 2 to 5.
With the checks of commit ``30bf849`` (lanes' counters equal, codes rewritten in descending order, transfers driven during ``rst_n``) the sign-off's bench check passes all nine runs in 16 seconds, and ``workload``, ``targets_k``, ``config`` and ``resets`` also pass with seeds 2 to 5.
With the slot check the sign-off's bench check passes at every level, all nine runs at the top and ``workload`` in each partition's configuration. ``ties``, ``saturation``, ``backpressure``, ``stalls_framing`` and ``config`` also pass with seeds 2 to 5, with the same ``slot_margin_cycles``.

Mutants
~~~~~~~

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic at each level, and the bars are 85% and 70%.
The partitions' configurations play ``workload`` alone, and the top's all nine runs.
Before the ``boundary`` gate was added to ``workload``, the full sign-off of commit ``e7d0acd`` left 14 survivors. With the gate, ``--only lock,design,bench,mutants`` at every level gives these counts:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught at ``e7d0acd``
     - caught now
     - survivors now
   * - ``cdm_lane``
     - all
     - 27 of 30
     - 30 of 30
     - 0
   * - ``cdm_lane``
     - control
     - 19 of 20
     - 19 of 20
     - 1
   * - ``cdm_cancel``
     - all
     - 28 of 30
     - 30 of 30
     - 0
   * - ``cdm_cancel``
     - control
     - 19 of 20
     - 20 of 20
     - 0
   * - ``cdm_top``
     - all
     - 26 of 30
     - 26 of 30
     - 4
   * - ``cdm_top``
     - control
     - 17 of 20
     - 17 of 20
     - 3

The checks took 337, 392 and 1,520 seconds at a load average of about 19.
``workload`` with the gate also passes with seeds 2 to 5, and the queue fault of Checks seen to fail is caught with seeds 1 to 5 and with an ``amp_ready`` share of 10% to 40%, though not at 50%, where the reads that meet a generator read come in pairs.

The ``boundary`` gate catches the six partition survivors that reach the ports: a stage-2 rounding one step off, two inverted bits of the power tree, the read queue of the amplitude store, and two faults of the generator cycle with four targets or fewer (rows of Checks seen to fail).
Every mutant of the top's draw that survives, and the lane's configuration read, is listed with its reason under Not checked.
The earlier bench, on commit ``30bf849``, caught 24 and 17 at the top before the checks of that commit, and 26 and 18 after.

Coverage
~~~~~~~~

``make coverage`` (``mk/coverage.mk``) runs the sign-off's coverage check once for each level, with ``make -j3`` all three side by side.
The top's configuration plays all nine runs over the RTL of every level, and each partition's configuration plays the runs that its design file lists, which today is ``workload`` alone.
The check counts the instances of a module as one and leaves out constant functions.
A level below 90% of lines or of branches, a bench that does not build, a run that fails and a report that cannot be read each fail the target.
Annotated sources from the check's own counts go to ``build/coverage/<level>/annotated/`` and the list of what was missed to ``build/coverage/<level>/coverage/uncovered.txt``.

On commit ``5f442f3`` (RTL of ``27479e0``) every level passes, with no exclusion:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - level
     - runs
     - lines
     - branches
   * - every level (top's configuration)
     - nine
     - 1,300 of 1,302 (99.8%)
     - 404 of 409 (98.8%)
   * - ``cdm_top`` own modules
     - nine
     - 436 of 436 (100%)
     - 150 of 150 (100%)
   * - ``cdm_lane``
     - nine
     - 489 of 491 (99.6%)
     - 126 of 130 (96.9%)
   * - ``cdm_cancel``
     - nine
     - 375 of 375 (100%)
     - 128 of 129 (99.2%)
   * - ``cdm_lane`` (its own configuration)
     - ``workload``
     - 480 of 491 (97.8%)
     - 118 of 130 (90.8%)
   * - ``cdm_cancel`` (its own configuration)
     - ``workload``
     - 375 of 375 (100%)
     - 127 of 129 (98.4%)

The split of the nine runs by level takes each partition's totals from its own configuration, which counts the same RTL, and the misses from the top's list. ``rtl/common`` has no line or branch to count, because its wrappers only instantiate macros and the clock-gate cell and the twiddle package holds constant functions.
The whole target took 2 minutes 34 seconds with ``make -j3`` at a load average of 11, and 3 minutes 22 seconds at 15.

The lane's own configuration passes branches by less than one point. Beyond the top's misses it lacks the reads of the code words and of the reserved words, which ``config`` reaches, and the saturation of the despreading, of the rotations in stages 1 to 4 and of the spectrum, which ``saturation`` reaches.

The top's runs leave seven points, all in arithmetic corners and one handshake timing:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - point
     - why the bench does not reach it
   * - ``cdm_lane_diagonal_rotator.sv`` lines 41 to 44, saturation of the W[16] and W[48] rotations in stage 5
     - The specification defines it, but no case drives stage 5 that far. The reference model also counts no stage-5 saturation in any case, against 4,252 rotation saturations in stages 1 to 4 of the ``saturation`` case.
   * - ``cdm_lane_diagonal_rotator.sv`` line 200, ``-i`` saturated at W[32] in stage 5
     - Unreachable. The value is a difference of two 20-bit values and never reaches -2^20.
   * - ``cdm_lane_fft_tail.sv`` line 80, ``-i`` saturated at W[32] in stage 6
     - Unreachable where it is used. At the turn the value is a difference of two 21-bit values and fits 22 bits.
   * - ``cdm_lane_fft.sv`` line 195, a step that finds the output count at rest
     - Unreachable from the top. Every run starts at chirp 0 of channel 0, which restarts the count.
   * - ``cdm_cancel_sequencer.sv`` line 212, the first gather write in the cycle of ``tgt_start``
     - The interface allows it, but our top always sends ``tgt_start`` some cycles before the first ``amp_wr_valid``. Only a bench of the partition alone could reach it.

Verilator counts the branch of an ``if`` that ends in ``return`` inside a function as never taken, which a small example confirmed. The saturation of the subtraction in ``cdm_cancel_residual.sv`` (lines 167 and 169) therefore reads 0, although the model counts 1,494 saturated subtractions in the ``saturation`` case. The check leaves these two points out, which matches its note of two uncounted points in ``cdm_cancel``.

The target was seen to fail on three copies of the tree in a scratch area, each run with ``COVERAGE_LEVELS=cdm_cancel``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change in the copy
     - line of the check, then make stops with error 2
   * - ``branches_percent = 99`` under ``[limits]`` of ``signoff/cdm_cancel.toml``
     - ``fail branches: 98.45 % (at least 99), 127 of 129 covered``
   * - a run ``+test=nosuchrun`` added to ``designs/cdm_cancel.json``
     - ``error run: run test=nosuchrun of cdm_tb does not pass: BENCH FAIL``
   * - ``endmodule`` misspelt in ``cdm_cancel_store.sv``
     - ``error run: the bench does not build: %Error: ... syntax error``

Design metrics
--------------

``make metrics`` runs ``scripts/metrics.py`` on the database of every level at ``METRICS_STAGE`` (``6_final`` by default) and on the log of the bench's ``workload`` run (``METRICS_BENCH``, by default the one that the top's sign-off run leaves in ``build/signoff/cdm_top/bench/``).
It writes a table and the same figures as JSON to ``build/metrics/<stage>/``.
Cells are counted without fill, taps and decaps. Utilisation is given both as cells, taps and macros over the core and as cells and taps over the core left beside the macros.
The script holds these figures to the specification's limits:

- the SLVT share (masters ending in ``_ASAP7_75t_SL``) of every level and of the whole block with every copy of the partitions, at most 32%;
- every gap between neighbouring partitions of the top, at most 12 um. The gaps between a partition and a residual SRAM, and between two SRAMs, are listed without a limit, because the specification bounds only the channels between partitions;
- ``gate_cycles`` and ``loop_cycles`` against the top's sign-off limits (15,200 and 200), a 1,024-gate frame at the ``clk`` period within 20 ms, and a bench log whose verdict is ``BENCH PASS``.

It exits with 1 when a limit is missed, and with 2 when a database, the bench log, a figure line, the bench's verdict, a limit or a hard instance is missing or cannot be read.
On the placed databases (``3_place``) every one of its 14 limits is met: no level is above 0.3% SLVT, the lanes stand 2.16 um apart and the channel between the lanes and the cancellation partition is 11.88 um.
It was seen to fail on these inputs, the databases being copies in a scratch area:

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - input
     - exit
     - line
   * - stage ``6_final``, which no level has yet
     - 2
     - no database
   * - bench log without its ``FIGURE gate_cycles`` line
     - 2
     - no line 'FIGURE gate_cycles N'
   * - bench log cut before ``BENCH PASS``
     - 2
     - the run did not finish
   * - ``FIGURE loop_cycles 2x9``
     - 2
     - unreadable figure line
   * - ``FIGURE gate_cycles 15300``
     - 1
     - gate_cycles missed
   * - ``BENCH FAIL`` in place of ``BENCH PASS``
     - 1
     - bench verdict missed
   * - ``u_cancel`` moved 1 um south, and 16,000 cells of the cancellation partition swapped to their SLVT twins
     - 1
     - three channels of 12.88 um and an SLVT share of 37.8% missed

Scan shift
----------

``scripts/scan_shift.sh LEVEL [NETLIST...]`` (``make scan-shift``, or ``scan-shift-LEVEL`` for one level) shifts a random pattern through every chain of a level's netlist and fails on any mismatch.
A module without a netlist on the command line comes from its level's ``6_final.v``. For ``cdm_top`` the partitions' netlists are simulated inside the top, the same lane netlist in all four places, so chains 3 to 12 are checked through the partitions. A missing netlist fails the run.

The script works in four steps:

- It traces every chain from ``scan_out[k]`` back through buffers, inverters, scan registers and the partitions, and counts the registers (``L``) and the inversions. The run fails when a chain ends anywhere but ``scan_in[k]``, when a register is on no chain or on two, when a chain holds registers of two clocks, on a flip-flop or latch without scan, and on a scan or clock-gate enable that does not come from ``scan_en`` without inversion. A cell that is not in the kit's Liberty files, the macro models or the LEF as a cell without signal pins fails too.
- Yosys builds the cell models from the Liberty functions. The ICG cells are given there by a statetable, which Yosys leaves out, so they take the latch model in ``scripts/scan_shift/clock_gate.v``. Each SDFH and ICG cell in use is first compared with the kit's behavioural model of the same cell in the R flavour, in Icarus, for 4,000 ns of random inputs that change away from the clock edges.
- Only the cells that can reach a scan output while ``scan_en`` is high are simulated. The D pins of the scan registers and the ENA pins of the clock gates are cut and driven with x, because ``scan_en`` overrides both. For the routed lane this keeps 5,974 of 42,361 cells. Verilator then builds the top, with the partitions as hierarchical blocks, in under three minutes, where the whole placed lane netlist alone took six.
- Verilator runs with ``clk`` and ``axi_clk`` at 10 ns with aligned edges, ``scan_en``, ``scan_mode``, ``rst_n`` and ``axi_rst_n`` held high and every other input low. Resets are held inactive, so that a clock gate passes the clock only through its test enable. Registers and cut pins start at random values. Each chain gets its own random stream for 2 x ``L`` + 16 shifts of the longest chain, and from shift ``L`` on every output bit must equal the input bit of ``L`` shifts earlier, inverted when the traced inversion count is odd. The last line is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

Every one of the 61 clock gates (10 in each lane, 41 in the cancellation partition, 10 in the top) takes its test enable from ``scan_en`` through buffers only, as ``cdm_clock_gate`` is instantiated everywhere with ``test_enable`` on ``scan_en``. No register is held by its clock gate in shift.

Results with the netlists available when the script was written. Both partitions were routed. The top's netlist was written from its placed database, which was built on older partition views:

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 8 12

   * - level
     - netlists
     - chains, length (inverting ones marked i)
     - result
     - time
   * - ``cdm_lane``
     - ``6_final.v``
     - 0: 2,239 i, 1: 2,240
     - pass
     - 65 s
   * - ``cdm_cancel``
     - ``6_final.v``
     - 0: 2,984, 1: 2,985 i
     - pass
     - 101 s
   * - ``cdm_top``
     - top ``3_place.odb``, partitions ``6_final.v``
     - 0 and 1: 1,283 i, 2 (``axi_clk``): 185 i, 3 to 10: the lane's, 11 and 12: the cancellation partition's
     - pass
     - 187 s

Chain 2 holds the ``axi_clk`` registers and every other chain the ``clk`` registers. Hold repair has put buffers on the routed partitions' chains (666 and 450 in the lane, 1,801 and 2,432 in the cancellation partition), with even numbers of inverters among them, so every chain inverts as its register count says. The times were taken on the shared machine under a load of about 15.

Seen to fail
~~~~~~~~~~~~

``--break sim`` ties the scan input of the middle register of chain 0 low in the simulated copy only, after the trace, so the simulation must find it. On the lane::

    trace: --break sim ties SI of u_fft/u_stage1/g_general.u_rotator/real_partial[129]$_DFF_P_, register 1120 of chain 0, low
    chain 0: length 2239, 1125 of 2258 bits differ, first after 2239 shifts
    chain 1: length 2240, 2257 bits compared after 2240 shifts, all match
    SCAN SHIFT FAIL

At the top (with the placed cancellation partition) the same option cut ``u_registers.lane_cfg_rd[0]`` on chain 0, and 2,416 of 4,704 bits differed on that chain alone.
``--break trace`` makes the same cut before the trace::

    trace: FAIL chain 0: cdm_lane: chain to scan_out[0] reaches the constant 0 after 1120 registers

The other trace checks were seen to fail on edited copies of the lane's ``6_final.v`` in a scratch area, which are not kept:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - edit
     - first error
   * - ``SE`` of the clock gate of ``CODE0`` tied low
     - ``SE of u_config/g_code[0].u_clock_gate/u_icg (ICGx2_ASAP7_75t_R) comes from 1'b0, not scan_en``
   * - ``SI`` of registers 501 and 1,501 of chain 0 swapped
     - ``1000 of 4479 scan registers are on no chain``
   * - one register turned into ``DFFHQNx1`` without ``SE`` and ``SI``
     - ``chain to scan_out[0] reaches ... (DFFHQNx1_ASAP7_75t_L) pin QN after 940 registers`` and ``is a flop without scan``
   * - one register renamed to a cell that does not exist
     - ``no Liberty cell, model or netlist for SDFHx9_ASAP7_75t_L``

Not checked by the script:

- ``cdm_top`` on its routed netlist, which did not exist yet.
- Capture: with ``scan_en`` high the D pins are cut, so nothing is said about the functional paths or about ``scan_mode`` holding the stream outputs low.
- Shift timing and hold, which are the sign-off's ``shift`` mode.
- Verilator has two states, so the cut pins take random values rather than x. A clock gate whose ``SE`` failed could still pass the clock in simulation when its random ``ENA`` is high, and only the trace's enable check would see it.
- The kit's behavioural models exist in the R flavour only, so the L cells in use are compared with their R twins.

Memory supply pads
------------------

The final stage of every level replaces each M4-M5 supply via on a memory's M4 bar with a twin whose M4 pad is 240 x 90 nm (``flow/common/memory_pads.tcl``; the reason and the rules are in the macro grid of ``flow/common/pdn.tcl``).
Three scripts of our own go with it.

``scripts/pad_rules.py DEF STOCK_VIA NEW_VIA WORK_DIR`` (``make pad-rules``) reads both vias' rule parameters from the lane's final DEF, draws each alone with an M5 strap 2 um long and no memory under it, and runs the flow's KLayout deck on that GDS.
It exits 0 only if the stock via shows M4.W.3 and the new via shows no marker of any rule, and 2 on a missing deck, via or report.
Run with the two vias swapped, it exits 1.

``scripts/pad_stage_diff.py BEFORE_DEF AFTER_DEF --via OLD=NEW`` (``make pads-diff``, one comparison a level) holds the level's final DEF to its routed database, which ``scripts/route_def.tcl`` writes as DEF as the final report does.
Every line outside the ``VIAS`` and ``SPECIALNETS`` sections must be equal and in order, which covers the die, rows, cells and macros with their places, pins and every signal net with its connections and wires.
The supply nets must hold the same shapes once each ``OLD`` via is read as ``NEW``, and at least one via must have been replaced.
Given the frozen lane and the ECO lane, it exits 1 on the cell count.

``scripts/marker_memories.py VIOLATIONS_TXT RULE TOP_DEF PARTITION_DEF... --lef LEF...`` counts one rule's markers at the top by the memory under them, from the macro outlines in the partitions' DEF files.
It classified the M4.W.3 markers of the last top run before the change and exits 2 on a rule without markers.

Flat timing
-----------

``scripts/flat_timing.sh REPORT_DIR`` (``make flat-timing``) times ``cdm_top`` flat in OpenSTA, with the lane's ``6_final.v`` linked at ``u_lane0`` to ``u_lane3`` and the cancellation netlist at ``u_cancel``.
Each level's ``6_final.spef`` is read, the lane's once for each copy with ``-path``, and the top's sign-off SDC of the mode follows with the clock tree taken as built.
There is one session for each mode and corner, and every folder ``MODE/CORNER`` holds the five worst setup and hold paths, ``check_setup`` and the annotation report. ``summary.txt`` gives one row a session.
The script exits with 1 on a timing miss or an unclean ``check_setup``, and with 2 on a missing file, any warning from the Liberty, netlist, link, SPEF or SDC steps, a partition input that the top leaves open, a SPEF whose header names another design, a loaded net without parasitics, a crash or a time-out.
Two cases are accepted and listed in ``notes.txt``: the SPEF warning on ``pwr_valid`` of lanes 1 to 3, which the top does not read, and drivers that have no load.

We depart from a plain reading of the SDC in three places:

- The register files inside the partitions have only a typical view, so they get the partitions' 10% derate on top of the SDC, which derates only ``fakeram_256x128``. Every corner reads those views, so macro paths are estimates.
- An ICG whose ``SE`` is held at 1 passes no rising edge in OpenSTA, which left 37,268 endpoints unconstrained in ``shift``. The script moves the case analysis of ``scan_en`` onto the scan flip-flops' ``SE`` pins, so the 91 clock gates pass both edges. The SDC has by then chosen its port reference without the gated registers.
- Port budgets count from the mean clock arrival at the top's own registers, as at the top's sign-off, where the partitions are macros and stay out of that mean. The script defines ``top_port_reference``, which both top SDCs call instead of ``at_mean_arrival`` where it exists; it takes the register nearest the top's own mean, found as ``at_mean_arrival`` finds it. ``notes.txt`` gives both means. Before ``e67c1f1`` the budgets counted from every register, partitions included (``top-08``: 487.0 ps against 545.5 ps over the top's own at the slow corner), and flat timing then missed hold at the top's input ports by up to 25.5 ps; with the top's own reference those ports meet hold on ``top-08`` (``runs/third-clean-signoff.rst``).

No routed top exists yet, so only its failure on the default inputs could be seen. The rest ran on netlists written from the placed databases, with the top's built on older partition views, which linked with no port mismatch. The placed top has no clock tree, so every slack of these runs is meaningless:

.. list-table::
   :header-rows: 1
   :widths: 50 8 42

   * - input
     - exit
     - first line
   * - default inputs, no ``6_final`` of the top
     - 2
     - missing ``.../cdm_top/base/6_final.v``
   * - placed netlists without SPEF
     - 2
     - missing ``.../6_final.spef`` of every level
   * - the lane's SPEF given for ``u_cancel``
     - 2
     - ``cdm_lane.spef is for design 'cdm_lane', not cdm_cancel``
   * - the same with its header changed to ``cdm_cancel``
     - 2
     - ``Warning 1650 ... net _00_ not found`` and 182,655 more
   * - the top's SPEF without the net of ``output377/Y``
     - 2
     - ``output377/Y drives 1 loads and has no parasitics``
   * - top netlist naming a port that the lane lacks, or leaving ``u_lane0/cfg_rd`` open
     - 2
     - ``Warning 201 ... port cfg_bogus not found``, ``input u_lane0/cfg_rd is not driven by the top``
   * - ``--no-spef``, all six sessions
     - 3
     - 85 to 94 s a session, the summary marked as not a sign-off result
   * - placement-estimated SPEF of every level, all six sessions
     - 1
     - 206 to 257 s a session, 0 unconstrained endpoints, 12 minutes with two at a time
   * - routed lane and cancellation partition with their extracted SPEF, placed top, ``func`` slow
     - 1
     - 348 s, every loaded net annotated
