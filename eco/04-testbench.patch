diff --git a/designs/cdm_top.json b/designs/cdm_top.json
index bcee14f..154dd37 100644
--- a/designs/cdm_top.json
+++ b/designs/cdm_top.json
@@ -46,7 +46,8 @@
       "+test=backpressure",
       "+test=stalls_framing",
       "+test=config",
-      "+test=resets"
+      "+test=resets",
+      "+test=gain"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/verification.rst b/doc/verification.rst
index fc3ddf4..2207316 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -4,6 +4,7 @@ Verification plan
 The testbench ``cdm_tb`` checks ``cdm_top`` at its ports only.
 It instantiates the block once, as ``dut`` with its default parameters, and never looks inside it.
 Every amplitude beat and every sideband is compared with the reference model's output for the same case, read from ``tests/cases/<case>/`` with ``$readmemh``.
+The bench of the late change runs from the project's root on the patched copy of the tree, so it reads its cases from ``build/eco/tree/tests/cases/``.
 Protocol checks on the cube, amplitude and AXI4-Lite ports run all the time, in every run.
 The loop latency and the gate period come from the lanes' own counters (``LOOP_MAX`` and ``GATE_MAX``), which the bench reads over AXI and holds against what it measures at the ports.
 The four lanes take one broadcast sample stream and run in lockstep, so wherever the bench reads the counters (``workload``, ``targets_k`` and ``config``) all four lanes must give the same ``LOOP_MAX`` and the same ``GATE_MAX``.
@@ -68,41 +69,45 @@ Review findings R1 to R14 and second-review cases S1 to S6 are those of the desi
      - covers
      - cycles
    * - ``workload``
-     - The worst case: three gates of eight targets in every run, three passes, beats back to back, ``amp_ready`` high. After the gates it reads ``LOOP_MAX`` and ``GATE_MAX`` of every lane, prints ``FIGURE gate_cycles`` and ``FIGURE loop_cycles`` (largest over the lanes) and fails above 15,200 or 200. Both counters are then written and must read 0. The run ends with the ``boundary`` gate, ``amp_ready`` high 20% of the time (see End of the workload run).
+     - The worst case: three gates of eight targets in every run, three passes, beats back to back, ``amp_ready`` high. After the gates it reads ``LOOP_MAX`` and ``GATE_MAX`` of every lane, prints ``FIGURE gate_cycles`` and ``FIGURE loop_cycles`` (largest over the lanes) and fails above 15,200 or 200. Both counters are then written and must read 0. The run ends with the ``boundary`` gate, ``amp_ready`` high 20% of the time, and the ``gain`` case, whose table is then read back (see End of the workload run).
      - R7, S6, R5
-     - 57,197
+     - 69,499
    * - ``targets_k``
      - Eight gates whose run 0 finds ``K`` = 1 to 8 targets, one pass each. Prints ``FIGURE pass_cycles_kK``, the interval between the first beats of run 0 and run 1, and fails it above ``ceil(K / GENERATORS)`` x 2,048 + 143 + 200, with 16 cycles for the output's latency.
      - R13
-     - 45,037
+     - 45,069
    * - ``zero``
      - A gate with no target in run 0, one with none left in run 1, and one with more targets than a run takes. Outputs match, and both short gates must end at once (see Figures).
      - R14
-     - 19,803
+     - 19,817
    * - ``ties``
      - Ties inside the list and between rank 7 and the ninth candidate, with ``cube_valid`` low 20% and ``amp_ready`` low 20% of the time at random. Outputs match.
      -
-     - 14,447
+     - 14,455
    * - ``saturation``
      - Full-scale inputs that saturate the despreading, the rotations, the spectrum and the subtraction, with the same random gaps. Outputs match.
      -
-     - 14,447
+     - 14,455
    * - ``backpressure``
      - The workload with random ``amp_ready`` (70% high), held low for 5,000 cycles from the middle of the third target of the first run. During the stall ``BUSY`` is set with and without ``ENABLE``, configuration writes are refused and change nothing, and ``STATUS`` and ``CONTROL`` writes are taken. A second stall of 3,000 cycles in the final run of gate 0 must not hold up run 0 of gate 1: gate 1 must follow the released beats within 2,048 cycles.
      - R6, S2, S6
-     - 48,559
+     - 48,575
    * - ``stalls_framing``
      - The smoke case with ``cube_valid`` low half the time and ``amp_ready`` low 40% of the time, then the framing case (early ``cube_last`` on beats 510 and 0, a missing one with a 100-beat tail, random ``cube_gate`` after beat 0) with gaps. The whole gates after each fault are exact, ``FRAME_ERROR`` is set, a write of 0 keeps it and a write of 1 clears it.
      - R3, S1
-     - 20,709
+     - 20,729
    * - ``config``
-     - Every word of the map after reset. Every word of each lane window written and read back (words 0 to 3 hold and are copied to the cancellation window, 4 and 5 clear, the rest read 0). The 16 codes written again from lane 3 ``CODE3`` down to lane 0 ``CODE0``, then all codes and copies read, so that a write that also lands on another code word shows in either order. Cancellation window writes change nothing, ``GENERATORS`` reads 4 to 8. Field widths, ignored address bits 1:0, unmapped writes, ten partial strobes refused, and the map read again. A write and a read offered together. A ``CONTROL`` write with a partial strobe does not start the stream. The data channel alone and then the address channel alone for 24 cycles: nothing is taken or applied until both are there. Writes refused while ``ENABLE`` is set, during a partial load with ``ENABLE`` clear, and while busy. ``ENABLE`` cleared in the middle of gate 1 of a stream: gate 1 completes and gate 2 stays out. Reconfigured with another case, which must then be exact.
+     - Every word of the map after reset. Every word of each lane window written and read back (words 0 to 3 hold and are copied to the cancellation window, 4 and 5 clear, ``GAIN0`` to ``GAIN15`` keep bits 7:0 and read 0 above them, the rest read 0). After the map is read again every gain is written back to ``0x80``, the value that the cases other than ``gain`` expect. The 16 codes written again from lane 3 ``CODE3`` down to lane 0 ``CODE0``, then all codes and copies read, so that a write that also lands on another code word shows in either order. Cancellation window writes change nothing, ``GENERATORS`` reads 4 to 8. Field widths, ignored address bits 1:0, unmapped writes, ten partial strobes refused, and the map read again. A write and a read offered together. A ``CONTROL`` write with a partial strobe does not start the stream. The data channel alone and then the address channel alone for 24 cycles: nothing is taken or applied until both are there. Writes refused while ``ENABLE`` is set, during a partial load with ``ENABLE`` clear, and while busy. ``ENABLE`` cleared in the middle of gate 1 of a stream: gate 1 completes and gate 2 stays out. Reconfigured with another case, which must then be exact.
      - R1, R5, S3, S5
-     - 66,367
+     - 67,415
    * - ``resets``
-     - Both resets at power-up, ``rst_n`` at beat 300 of a gate, ``rst_n`` while an amplitude beat waits, and ``axi_rst_n`` during a read while a gate runs on. A random start state (random AXI traffic, random framing, random ``amp_ready``) before both resets, ``rst_n`` alone and ``axi_rst_n`` alone. An access in the first cycle after each reset ends (after a reset trial, once the trial's own transfer has finished), and one offered in the middle of ``rst_n``. Then ``rst_n`` with its first low sample on each ``clk`` edge of a write and of a read transfer, then a write and a read driven 1 to 6 edges after the first low sample of ``rst_n``, with that sample on an ``axi_clk`` edge and between two, and ``axi_rst_n`` on each ``axi_clk`` edge of a write and of a read while a gate runs through them. The smoke case must be exact after every one of these resets. Last come the entry trials, in which the readies of the port in reset must be low from the edge after the first low sample until the first high sample (see Reset trials): ``rst_n`` twice in the middle of a gate streamed at full rate, followed by one smoke case, and ``axi_rst_n`` 16 times against a held write or read, each followed by a read of the probe, which must hold its value.
+     - Both resets at power-up, ``rst_n`` at beat 300 of a gate, ``rst_n`` while an amplitude beat waits, and ``axi_rst_n`` during a read while a gate runs on. A random start state (random AXI traffic, random framing, random ``amp_ready``) before both resets, ``rst_n`` alone and ``axi_rst_n`` alone. An access in the first cycle after each reset ends (after a reset trial, once the trial's own transfer has finished), and one offered in the middle of ``rst_n``. Then ``rst_n`` with its first low sample on each ``clk`` edge of a write and of a read transfer, then a write and a read driven 1 to 6 edges after the first low sample of ``rst_n``, with that sample on an ``axi_clk`` edge and between two, and ``axi_rst_n`` on each ``axi_clk`` edge of a write and of a read while a gate runs through them. The smoke case must be exact after every one of these resets. Before the smoke case that follows ``axi_rst_n`` from a random state, every gain is written back to ``0x80``, because random writes may have reached the gain table and that reset leaves it as it is. Last come the entry trials, in which the readies of the port in reset must be low from the edge after the first low sample until the first high sample (see Reset trials): ``rst_n`` twice in the middle of a gate streamed at full rate, followed by one smoke case, and ``axi_rst_n`` 16 times against a held write or read, each followed by a read of the probe, which must hold its value.
      - R3, R4, R10, S5
-     - 254,453
+     - 255,911
+   * - ``gain``
+     - Every ``GAIN`` word of every lane reads ``0x80`` after reset. Sixty-four different values are written in ascending order with random bits 31:8, and their complements in descending order with bits 31:8 set, and after each pass every word reads back its value with bits 31:8 at 0, so that a write that also lands on another entry shows in either order. Writes to words 0 to 15 leave the table alone, ``axi_rst_n`` keeps it and ``rst_n`` restores ``0x80``. The ``gain`` case is then written, read back and played. One write to a ``GAIN`` word of each lane is refused with ``SLVERR`` and leaves the word unchanged, with ``ENABLE`` set while the gate loads, with ``BUSY`` alone, during the passes and with ``ENABLE`` set on an idle block. Outputs match. Ten gates of ``targets_k`` and ``saturation`` follow under gains that the bench chooses (see Threshold edges).
+     - R1, R5
+     - 66,481
 
 End of the workload run
 ~~~~~~~~~~~~~~~~~~~~~~~
@@ -117,6 +122,24 @@ After its figures it plays the ``boundary`` case, one gate with ``P`` = 2 (see t
 
 The gate adds about 10,400 cycles and moves no figure of the run except ``cycles``.
 
+The lane's sign-off of the gain change plays ``workload`` alone as well, so the run then plays the ``gain`` case with ``amp_ready`` high and reads back every ``GAIN`` word that it wrote.
+Without it the lane's own configuration reaches neither a table write nor a table read.
+The case adds about 12,300 cycles and also moves no figure but ``cycles``.
+
+Threshold edges
+~~~~~~~~~~~~~~~
+
+The ``gain`` case shows the rounding at one edge of its run 0 and the gains only through the lists that they produce.
+The ``gain`` run therefore ends with gates whose output the bench works out itself from the specification's arithmetic.
+
+- A run 0 at unity gains lists every bin whose ``T >> 6`` lies above ``THRESHOLD0``, or, when it finds eight targets, every bin above its eighth. Its beats are the spectrum of the listed bins in every lane and channel, from which the bench forms ``p``, ``s`` and ``T`` of each under any gains.
+- A bin that is not listed has a ``T`` at unity of at most 64 ``THRESHOLD0`` + 63, or at most that of the eighth bin, so under any gains at most (255 ``T`` + 4,096) / 128. A threshold at or above that bound, shifted by 6, keeps every such bin out.
+- Before it uses the bins, the bench checks that its own ``T`` at unity puts each of them above ``THRESHOLD0`` and ranks them as the model did.
+- Each pair of gates sets ``PASSES`` to 0. The first draws random gains, one ``0x00`` and one ``0xFF`` among them, until ``T`` of the chosen bin is a multiple of 64, and sets the threshold to ``T / 64 - 1``, so a ``T`` lower by 1 drops the bin. The second changes the gain of one lane and channel, that of the term with the least power, so that ``T`` becomes one below a multiple of 64, and sets the threshold to ``T >> 6``, so a ``T`` higher by 1 adds the bin. A fault that leaves that one term alone moves ``T`` alike in both gates, so one of them shows any such fault whatever its sign.
+- The bench expects the listed bins above the threshold, ranked by ``T``, ties to the lower bin.
+- Gate 044 of ``targets_k`` gives four bins (0, 8, 87 and 80) with powers up to 2^22.8 and a floor of 1,195,314. Every bin gets a pair. Bin 0 is the first output of every channel, where a gain taken from the channel before would show.
+- Gate 3ff of ``saturation`` gives powers up to 2^30, the only ones above 2^23 among the cases, which reach the upper rows of the product. With eight targets its floor lies near 47.7 million, which only bin 9 clears under any gains, so it gets the fifth pair.
+
 Reset trials
 ~~~~~~~~~~~~
 
@@ -165,43 +188,43 @@ Figures
      - limit
    * - ``gate_cycles``
      - largest ``GATE_MAX`` over the lanes in ``workload``
-     - 14,991
+     - 14,999
      - 15,200
    * - ``loop_cycles``
      - largest ``LOOP_MAX`` over the lanes in ``workload``
-     - 29
+     - 31
      - 200
    * - ``gate_port_cycles``
      - widest interval between the first beats of consecutive gates. Each must be within 16 cycles of ``GATE_MAX`` or below it, and the widest within 16 of it.
-     - 14,991
+     - 14,999
      -
    * - ``loop_port_cycles``
      - widest interval between the first beats of consecutive runs, less the pass stream and a drain of 127, over runs that are both followed by a pass. ``LOOP_MAX`` must lie between this less 16 (drain 143) and this plus 16.
-     - 37
+     - 39
      -
    * - ``slot_cycles``
      - first beat of gate 2 less first beat of gate 0 at the cube port, printed only
-     - 15,508
+     - 15,516
      -
    * - ``slot_margin_cycles``
      - smallest lead of a reopened gate boundary over the earliest end of the gate before it (see Slot release), over a run
-     - 152 (``workload``), 67, 34, 74, 74, 83, 69, 74 in the order of the runs table, none in ``resets``
+     - 160 (``workload``), 71, 36, 78, 78, 87, 73, 78 in the order of the runs table, none in ``resets`` and ``gain``
      - above 0
    * - ``pass_cycles_k1`` to ``k8``
      - ``targets_k``, run 0 to run 1 at the output
-     - 2,206, 2,191, 2,224, 2,225, 4,273, 4,274, 4,275, 4,260
+     - 2,208, 2,193, 2,226, 2,227, 4,275, 4,276, 4,277, 4,262
      - 2,407 for ``K`` up to 4, 4,455 above
    * - ``zero_run0_gate_cycles``
      - ``zero``, gate 300 without targets: from its last beat to the first beat of gate 301, less the same latency measured on a lone smoke gate
-     - 2,187
-     - 2,229
+     - 2,189
+     - 2,231
    * - ``zero_gate_cycles``
      - ``zero``, gate 301, ended by run 1 without targets: first beat of gate 301 to first beat of gate 302
-     - 4,506
-     - 4,620
+     - 4,510
+     - 4,622
    * - ``stalled_gate_gap_cycles``
      - ``backpressure``, last beat of the stalled gate 0 to the first beat of gate 1
-     - 141
+     - 142
      - 2,048
 
 Only runs both followed by a pass enter the loop comparison, because the generators have priority on the amplitude store and delay a run's first output read while the next pass streams. A final run sees no such delay.
@@ -210,8 +233,9 @@ The 16-cycle tolerance covers that delay and the output's own latency. The port
 Cycle budget
 ------------
 
-All runs together take about 541,000 ``clk`` cycles.
+All runs together take about 622,000 ``clk`` cycles, 66,000 of them in ``gain``.
 Verilator simulates the block at about 20,000 to 30,000 cycles a second on our shared machine. The nine runs took 20 seconds in a row at a load average of 9, and 16 seconds in the sign-off's own build, against the 40 seconds allowed. With the slot check they took 19 seconds in the sign-off's build at a load average of 15. With the ``boundary`` gate at the end of ``workload`` they took 21 seconds in the sign-off's build at a load average of 19.
+The ten runs of the gain change, with the ``gain`` case at the end of ``workload``, took 10 seconds in the sign-off's build at a load average of about 16.
 The ``resets`` run is nearly half of it, because it plays 43 smoke gates of about 5,600 cycles, one after each of its first 37 ``rst_n`` events, one after the 24 trials with a transfer driven during ``rst_n`` and one after the two entry trials of ``rst_n``. The ``axi_rst_n`` trials in each cycle of a transfer share one smoke gate, since the ``clk`` domain must carry on through them, and the entry trials of ``axi_rst_n`` at the end of the run are followed by none.
 
 Checks seen to fail
@@ -220,6 +244,7 @@ Checks seen to fail
 Each check was seen to fail once, on a copy of the design in a scratch area with a wrapper between the bench and ``cdm_top`` that spoils one behaviour at a time. The wrapper is not kept.
 The three slot faults were edits of a copy of the RTL in a scratch area instead, since a wrapper cannot free a slot.
 Three rows were seen to fail on mutants of the sign-off's mutants check, repeated with the current bench. The last six rows, for the ``boundary`` gate of ``workload``, were edits of a scratch copy of the RTL that repeat surviving mutants of the partitions, each switched on by a plusarg of that copy.
+The last eleven rows, for the gain table, were made the same way on the RTL with the gain table, each switched on by a plusarg, and run with ``gain`` alone. The last two are single bits of the product's compression tree, which the ``gain`` case itself does not show, so that only the threshold edges catch them.
 
 .. list-table::
    :header-rows: 1
@@ -309,6 +334,39 @@ Three rows were seen to fail on mutants of the sign-off's mutants check, repeate
    * - a sample never ending when a pass has four targets or fewer
      - ``workload``
      - watchdog at 120,000 cycles, the pass of run 0 never ends
+   * - every gain reset to ``0x81``
+     - ``gain``
+     - ``GAIN0`` of lane 0 reads ``0x81`` after reset
+   * - the clock gate of the gain table not forced open in reset
+     - ``gain``
+     - ``GAIN0`` of lane 0 reads 0 after reset
+   * - a table write decoded from address bits 2:0 alone
+     - ``gain``
+     - ``GAIN0`` of lane 0 reads ``0x08`` after the ascending writes
+   * - bit 8 of a ``GAIN`` read set
+     - ``gain``
+     - read-back after reset
+   * - ``GAIN`` writes not refused while busy, in the top's register file
+     - ``gain``
+     - ``OKAY`` instead of ``SLVERR`` with ``ENABLE`` set while the gate loads
+   * - the scaled power rounded half down, or truncated
+     - ``gain``
+     - ``gain`` beat 0 has ``amp_count`` 2 instead of 3
+   * - the gain of channel ``r`` taken from channel ``r`` xor 1
+     - ``gain``
+     - as above
+   * - eight fraction bits instead of seven
+     - ``gain``
+     - the ``gain`` case waits 40,000 cycles for its second amplitude beat
+   * - the gain selected by the channel of the value before, so the first value of each channel (bin 0) takes the gain of the channel before
+     - ``gain``
+     - threshold edges of gate 044: bin 0 sent in the gate that puts it on the threshold
+   * - bit 24 of the first exclusive or of the product's first sum row stuck at 0
+     - ``gain``
+     - threshold edges of gate 3ff: bin 9 dropped, no amplitude beat
+   * - bit 27 of the product's second carry row stuck at 0
+     - ``gain``
+     - threshold edges of gate 044: bin 87 dropped in the gate that puts it just above the threshold
 
 Settled readings of the specification
 --------------------------------------
@@ -318,7 +376,8 @@ Settled readings of the specification
 - A write that clears ``ENABLE`` is in effect once its response has been taken.
 - Bits outside the listed fields of ``CONTROL``, ``STATUS`` and ``PASSES`` read 0.
 - "Rise together for one cycle" is read as ``awready`` equal to ``wready`` in every cycle, and high only while both valids are high.
-- The drain after a run's last sample is taken as 127 to 143 cycles for the port comparisons, and a gate whose final run finds nothing is allowed the specification's final 165 cycles.
+- The drain after a run's last sample is taken as 127 to 143 cycles for the port comparisons, and a gate whose final run finds nothing is allowed the specification's final 167 cycles.
+- A write to a ``GAIN`` word with ``ENABLE`` or ``BUSY`` set is answered ``SLVERR`` like a write to a code word, and bits 31:8 of a ``GAIN`` write are ignored whatever they hold.
 - A transfer whose request is first sampled after the first low sample of ``rst_n`` is a new transfer, which must wait with every ready low until the release. A request already present at the first low sample may still be taken within the 4 cycles above and is then answered ``SLVERR``.
 - The lanes are one partition placed four times and take the same samples in the same cycle, so their ``LOOP_MAX`` and ``GATE_MAX`` must be equal, although the specification gives only the largest as a figure.
 - A residual slot is free once the gate in it has ended, as the schedule defines the end of a gate, and a gate dropped by the framing rules frees its slot at once. A run's detection is taken to follow its last sample by at least the 127 drain steps.
@@ -373,6 +432,7 @@ All nine runs pass on commit ``215e1d1``, the first build of the committed top l
 The runs with random stalls and traffic (``ties``, ``saturation``, ``backpressure``, ``stalls_framing``, ``config``, ``resets``) also passed with seeds 2 to 5.
 With the checks of commit ``30bf849`` (lanes' counters equal, codes rewritten in descending order, transfers driven during ``rst_n``) the sign-off's bench check passes all nine runs in 16 seconds, and ``workload``, ``targets_k``, ``config`` and ``resets`` also pass with seeds 2 to 5.
 With the slot check the sign-off's bench check passes at every level, all nine runs at the top and ``workload`` in each partition's configuration. ``ties``, ``saturation``, ``backpressure``, ``stalls_framing`` and ``config`` also pass with seeds 2 to 5, with the same ``slot_margin_cycles``.
+On the RTL with the gain table the sign-off's bench check passes all ten runs in the top's configuration of the change and ``workload`` in the lane's. ``gain``, ``workload``, ``config`` and ``resets`` also pass with seeds 2 to 5.
 
 Mutants
 ~~~~~~~
@@ -427,6 +487,41 @@ The ``boundary`` gate catches the six partition survivors that reach the ports:
 Every mutant of the top's draw that survives, and the lane's configuration read, is listed with its reason under Not checked.
 The earlier bench, on commit ``30bf849``, caught 24 and 17 at the top before the checks of that commit, and 26 and 18 after.
 
+On the RTL with the gain table we ran ``--only mutants`` with the configurations of the gain change, the top's with all ten runs and the lane's with ``workload`` alone:
+
+.. list-table::
+   :header-rows: 1
+
+   * - level
+     - draw
+     - caught
+     - in the new logic
+     - survivors
+   * - ``cdm_top``
+     - all
+     - 27 of 30
+     - 2 of 2
+     - 3
+   * - ``cdm_top``
+     - control
+     - 17 of 20
+     - none drawn
+     - 3
+   * - ``cdm_lane``
+     - all
+     - 30 of 30
+     - 3 of 3
+     - 0
+   * - ``cdm_lane``
+     - control
+     - 19 of 20
+     - 2 of 2
+     - 1
+
+In ``cdm_lane_gain_table`` the draws held an inverted entry select, a stuck entry bit, the table write stuck at 0 and the entry load condition stuck at 1. In ``cdm_lane_gain_scale`` they held an inverted bin bit, a stuck channel bit and a stuck bit of the first compression level. Every one was caught, so no survivor of the new logic needed a further test. No mutant fell in the read of words 16 to 31.
+Every survivor is one of those listed under Not checked: at the top the generator target test, the gather start, the bank clock gate in reset, the request data load, the end of the last channel and the reset of ``free_same``, and in the lane the read strobe.
+The top's check took 835 seconds and the lane's 141 seconds at a load average of about 8 to 17.
+
 Coverage
 ~~~~~~~~
 
@@ -474,6 +569,27 @@ On commit ``5f442f3`` (RTL of ``27479e0``) every level passes, with no exclusion
 The split of the nine runs by level takes each partition's totals from its own configuration, which counts the same RTL, and the misses from the top's list. ``rtl/common`` has no line or branch to count, because its wrappers only instantiate macros and the clock-gate cell and the twiddle package holds constant functions.
 The whole target took 2 minutes 34 seconds with ``make -j3`` at a load average of 11, and 3 minutes 22 seconds at 15.
 
+On the RTL with the gain table the top's configuration plays all ten runs. The lane's configuration of the gain change plays ``workload`` alone, and reached only 125 of 140 branches (89.3%) before the ``gain`` case was added to its end, because it never wrote the table nor read words 16 to 31.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 16 25 25
+
+   * - level, gain change
+     - runs
+     - lines
+     - branches
+   * - every level (top's configuration)
+     - ten
+     - 1,360 of 1,362 (99.9%)
+     - 418 of 423 (98.8%)
+   * - ``cdm_lane`` (its own configuration)
+     - ``workload``
+     - 531 of 542 (98.0%)
+     - 128 of 140 (91.4%)
+
+Every line and branch of the gain table, the scaling and the read of words 16 to 31 is reached in the top's configuration, and the misses are those of the table below. In the lane's own configuration the table and its read are reached as well.
+
 The lane's own configuration passes branches by less than one point. Beyond the top's misses it lacks the reads of the code words and of the reserved words, which ``config`` reaches, and the saturation of the despreading, of the rotations in stages 1 to 4 and of the spectrum, which ``saturation`` reaches.
 
 The top's runs leave seven points, all in arithmetic corners and one handshake timing:
diff --git a/tb/cdm_tb.sv b/tb/cdm_tb.sv
index 1b5259c..586b82e 100644
--- a/tb/cdm_tb.sv
+++ b/tb/cdm_tb.sv
@@ -101,6 +101,7 @@ module cdm_tb;
   `include "cdm_tb_runs.svh"
   `include "cdm_tb_config.svh"
   `include "cdm_tb_resets.svh"
+  `include "cdm_tb_gain.svh"
 
   // CLOCK GENERATION
   // Both clocks come from one loop, so every second clk rising edge is an axi_clk rising edge.
@@ -145,6 +146,7 @@ module cdm_tb;
       "stalls_framing": run_stalls_framing();
       "config":         run_config();
       "resets":         run_resets();
+      "gain":           run_gain();
       default:          fail($sformatf("unknown run %s", test_name));
     endcase
 
diff --git a/tb/cdm_tb_case.svh b/tb/cdm_tb_case.svh
index 3573aee..1f1741e 100644
--- a/tb/cdm_tb_case.svh
+++ b/tb/cdm_tb_case.svh
@@ -55,7 +55,8 @@ task automatic load_case(input string name);
   string folder;
   bit ok;
   int group;
-  folder = {"tests/cases/", name, "/"};
+  // The bench of the late change runs from the project's root, so it reads the patched copy's cases.
+  folder = {"build/eco/tree/tests/cases/", name, "/"};
   case_name = name;
   ok = 1'b1;
   foreach (sizes_mem[i]) sizes_mem[i] = '1;
diff --git a/tb/cdm_tb_config.svh b/tb/cdm_tb_config.svh
index acda973..f488b36 100644
--- a/tb/cdm_tb_config.svh
+++ b/tb/cdm_tb_config.svh
@@ -4,8 +4,12 @@ logic [31:0] shadow_control = '0;
 logic [31:0] shadow_passes = '0;
 logic [31:0] shadow_threshold [4] = '{default: '1};
 logic [31:0] shadow_code [4][4];
+logic [7:0]  shadow_gain [4][16];
 int          shadow_generators = 4;
 
+localparam int GAIN_WORD = 16;               // lane window word of GAIN0
+localparam logic [7:0] UNITY_GAIN = 8'h80;
+
 function automatic void shadow_reset();
   shadow_control = '0;
   shadow_passes = '0;
@@ -13,6 +17,8 @@ function automatic void shadow_reset();
     shadow_threshold[i] = '1;
     for (int j = 0; j < 4; j++)
       shadow_code[i][j] = '0;
+    for (int j = 0; j < 16; j++)
+      shadow_gain[i][j] = UNITY_GAIN;
   end
 endfunction
 
@@ -31,6 +37,8 @@ function automatic logic [31:0] shadow_value(input logic [11:0] address);
   if (word >= 256 && word < 384) begin
     lane = (word - 256) / 32;
     word = word % 32;
+    if (word >= GAIN_WORD)
+      return {24'h0, shadow_gain[lane][word - GAIN_WORD]};
     return word < 4 ? shadow_code[lane][word] : 32'h0;
   end
   if (word >= 384 && word < 416) begin
@@ -54,8 +62,23 @@ function automatic void shadow_write(input logic [11:0] address, input logic [31
     shadow_threshold[word - 4] = data;
   else if (word >= 256 && word < 384 && word % 32 < 4)
     shadow_code[(word - 256) / 32][word % 32] = data;
+  else if (word >= 256 && word < 384 && word % 32 >= GAIN_WORD)
+    shadow_gain[(word - 256) / 32][word % 32 - GAIN_WORD] = data[7:0];
+endfunction
+
+function automatic logic [11:0] gain_word(input int lane, input int channel);
+  return lane_word(lane, GAIN_WORD + channel);
 endfunction
 
+// Every case but gain was made at unity gains.
+task automatic write_unity_gains();
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++) begin
+      axi_write(gain_word(lane, channel), {24'h0, UNITY_GAIN});
+      shadow_write(gain_word(lane, channel), {24'h0, UNITY_GAIN});
+    end
+endtask
+
 // every word of the registers and windows, and every stride-th word of the unmapped space
 task automatic check_map(input int stride, input string label);
   logic [31:0] data;
@@ -223,7 +246,7 @@ task automatic run_config();
   shadow_generators = generators;
   check_map(1, "after reset");
 
-  // lane windows: words 0 to 3 hold, 4 and 5 clear, the rest read 0
+  // lane windows: words 0 to 3 hold, 4 and 5 clear, 16 to 31 keep bits 7:0, the rest read 0
   for (int lane = 0; lane < 4; lane++)
     for (int word = 0; word < 32; word++) begin
       pattern = {8'(8'ha0 + lane), 8'(word), 16'($urandom)};
@@ -276,6 +299,7 @@ task automatic run_config();
     axi_write_strobe(lane_word(2, 1), ~shadow_code[2][1], strobes[i], SLVERR);
   end
   check_map(8, "after window, field, unmapped and strobe writes");
+  write_unity_gains();
 
   // a write and a read of one register offered together
   pattern = 32'h1357_9bdf;
diff --git a/tb/cdm_tb_flow.svh b/tb/cdm_tb_flow.svh
index a990912..21f3d7f 100644
--- a/tb/cdm_tb_flow.svh
+++ b/tb/cdm_tb_flow.svh
@@ -203,7 +203,7 @@ localparam longint DRAIN_MAX = 143;
 localparam longint PORT_TOLERANCE = 16;
 localparam longint GATE_LIMIT = 15200;
 localparam longint LOOP_LIMIT = 200;
-localparam longint FINAL_LIMIT = 165;
+localparam longint FINAL_LIMIT = 167;
 
 function automatic int ceil_div(input int a, input int b);
   return (a + b - 1) / b;
diff --git a/tb/cdm_tb_gain.svh b/tb/cdm_tb_gain.svh
new file mode 100644
index 0000000..87450d3
--- /dev/null
+++ b/tb/cdm_tb_gain.svh
@@ -0,0 +1,385 @@
+// GAIN TABLE
+task automatic check_gains(input string label);
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++)
+      axi_check(gain_word(lane, channel), {24'h0, shadow_gain[lane][channel]},
+                $sformatf("%s, lane %0d GAIN%0d", label, lane, channel));
+endtask
+
+// 64 different values, 0 among them, so a write that lands on a second entry shows
+function automatic logic [7:0] gain_pattern(input int lane, input int channel);
+  return 8'(16 * lane + channel);
+endfunction
+
+// Each lane gets one refused write, to a different channel, and must keep the old value.
+task automatic refuse_gain_writes(input int offset, input string label);
+  int channel;
+  for (int lane = 0; lane < 4; lane++) begin
+    channel = (5 * lane + 3 * offset) % 16;
+    axi_write_refused(gain_word(lane, channel), {24'hff_ffff, ~shadow_gain[lane][channel]});
+    axi_check(gain_word(lane, channel), {24'h0, shadow_gain[lane][channel]},
+              $sformatf("lane %0d GAIN%0d after a write refused %s", lane, channel, label));
+  end
+endtask
+
+// The gain case must write every GAIN word, none at unity and no two channels of a lane alike, with 0
+// and 0xFF among them.
+function automatic void check_gain_case();
+  logic [7:0] value [4][16];
+  bit written [4][16];
+  bit zero;
+  bit full;
+  int word;
+  zero = 1'b0;
+  full = 1'b0;
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++)
+      written[lane][channel] = 1'b0;
+  for (int i = 0; i < config_lines; i++) begin
+    word = int'(config_address(i)[11:2]);
+    if (word >= 256 && word < 384 && word % 32 >= GAIN_WORD) begin
+      value[(word - 256) / 32][word % 32 - GAIN_WORD] = config_data(i)[7:0];
+      written[(word - 256) / 32][word % 32 - GAIN_WORD] = 1'b1;
+    end
+  end
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++) begin
+      if (!written[lane][channel]) begin
+        fail($sformatf("case %s leaves lane %0d GAIN%0d at its reset value", case_name, lane, channel));
+        continue;
+      end
+      if (value[lane][channel] == UNITY_GAIN)
+        fail($sformatf("case %s sets lane %0d GAIN%0d to unity", case_name, lane, channel));
+      zero |= value[lane][channel] == 8'h00;
+      full |= value[lane][channel] == 8'hff;
+      for (int other = 0; other < channel; other++)
+        if (written[lane][other] && value[lane][other] == value[lane][channel])
+          fail($sformatf("case %s gives lane %0d channels %0d and %0d the same gain", case_name, lane, other, channel));
+    end
+  if (!zero || !full)
+    fail($sformatf("case %s has no gain of 0x00 or none of 0xFF", case_name));
+endfunction
+
+// THRESHOLD EDGES
+// At unity gains a run 0 lists every bin above THRESHOLD0, or above its eighth bin when it has eight, and
+// its beats hold the spectrum of those bins in every lane and channel. The bench therefore knows T of a
+// listed bin under any gains, while a bin left out stays at or under 255/128 of its unity T plus the
+// rounding. A threshold at or above edge_floor keeps such bins out, so the output under the bench's own
+// gains is known exactly.
+localparam int EDGE_TARGETS = 8;
+localparam int EDGE_ATTEMPTS = 20000;
+
+logic [159:0] edge_beat [EDGE_TARGETS][16];
+longint       edge_power [EDGE_TARGETS][4][16];
+int           edge_bin [EDGE_TARGETS];
+int           edge_count = 0;
+int           edge_cube_first = 0;          // first cube beat of the base gate
+longint       edge_floor = 0;
+logic [7:0]   edge_gain [4][16];
+
+function automatic longint scaled_total(input int target);
+  longint total;
+  total = 0;
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++)
+      total += (edge_power[target][lane][channel] * longint'(edge_gain[lane][channel]) + 64) >>> 7;
+  return total;
+endfunction
+
+function automatic longint item_power(input logic [127:0] data, input int lane);
+  longint i;
+  longint q;
+  i = longint'($signed(data[32 * lane +: 16]));
+  q = longint'($signed(data[32 * lane + 16 +: 16]));
+  return i * i + q * q;
+endfunction
+
+// Takes the bins that run 0 of one gate of the loaded case lists, and checks them against the bench's
+// own arithmetic.
+task automatic edge_base(input int gate);
+  longint threshold;
+  longint unlisted;
+  longint previous;
+  int word;
+  int group;
+  int first;
+
+  threshold = 64'hffff_ffff;
+  for (int i = 0; i < config_lines; i++) begin
+    word = int'(config_address(i)[11:2]);
+    if (config_address(i)[11:2] == THRESHOLD0[11:2])
+      threshold = longint'(config_data(i));
+    if (word >= 256 && word < 384 && word % 32 >= GAIN_WORD)
+      fail($sformatf("case %s writes a GAIN word, so it cannot serve as the unity base", case_name));
+  end
+  group = find_group(gate, 0);
+  edge_cube_first = -1;
+  for (int g = 0; g < case_gates; g++)
+    if (int'(runs_mem[gate_first_line[g]][25:16]) == gate)
+      edge_cube_first = 512 * g;
+  if (group < 0 || edge_cube_first < 0 || case_frame_error || cube_lines != 512 * case_gates) begin
+    fail($sformatf("case %s has no whole gate %03x with run 0 output to take the listed bins from", case_name, gate));
+    finish_run();
+  end
+
+  first = group_first[group];
+  edge_count = group_targets[group];
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++)
+      edge_gain[lane][channel] = UNITY_GAIN;
+  previous = -1;
+  for (int k = 0; k < edge_count; k++) begin
+    for (int channel = 0; channel < 16; channel++) begin
+      edge_beat[k][channel] = amp_mem[first + 16 * k + channel];
+      for (int lane = 0; lane < 4; lane++)
+        edge_power[k][lane][channel] = item_power(amp_mem[first + 16 * k + channel][127:0], lane);
+    end
+    edge_bin[k] = int'(edge_beat[k][0][147:141]);
+    if (int'(edge_beat[k][0][150:148]) != k || edge_beat[k][15][128] !== 1'b1)
+      fail($sformatf("case %s: target %0d of run 0 is not 16 beats of rank %0d", case_name, k, k));
+
+    // unity totals must rank the bins as the model did
+    if ((scaled_total(k) >> 6) <= threshold)
+      fail($sformatf("case %s: bin %0d has T %0d at unity, not above THRESHOLD0 %0d", case_name, edge_bin[k], scaled_total(k), threshold));
+    if (previous >= 0 && (scaled_total(k) > previous || (scaled_total(k) == previous && edge_bin[k] < edge_bin[k - 1])))
+      fail($sformatf("case %s: rank %0d with T %0d out of order after T %0d", case_name, k, scaled_total(k), previous));
+    previous = scaled_total(k);
+  end
+
+  // largest unity T of a bin left out: under the threshold below eight targets, else under the eighth
+  unlisted = edge_count < EDGE_TARGETS ? 64 * threshold + 63 : previous;
+  edge_floor = ((255 * unlisted + 64 * 64) / 128) >> 6;
+  note($sformatf("threshold edges: %0d bins of case %s gate %03x, thresholds from %0d up", edge_count, case_name, gate, edge_floor));
+endtask
+
+// Random gains, 0x00 and 0xFF among them, that make T of one listed bin a multiple of 64 with the
+// threshold one step of T >> 6 below it, so a T lower by any amount drops the bin.
+task automatic edge_search(input int target, output longint threshold);
+  longint total;
+  for (int attempt = 0; attempt < EDGE_ATTEMPTS; attempt++) begin
+    for (int lane = 0; lane < 4; lane++)
+      for (int channel = 0; channel < 16; channel++)
+        edge_gain[lane][channel] = 8'($urandom);
+    edge_gain[attempt % 4][$urandom_range(15)] = 8'h00;
+    edge_gain[(attempt + 2) % 4][$urandom_range(15)] = 8'hff;
+    total = scaled_total(target);
+    threshold = total / 64 - 1;
+    if (total % 64 == 0 && threshold >= edge_floor && threshold <= 64'hffff_ffff)
+      return;
+  end
+  fail($sformatf("no gains in %0d attempts put bin %0d on an edge", EDGE_ATTEMPTS, edge_bin[target]));
+  threshold = -1;
+endtask
+
+// One gain changed so that T of the bin becomes one below a multiple of 64, with the threshold equal to
+// T >> 6, so a T higher by any amount adds the bin. The term of least power is changed, which a fault of
+// the upper product bits leaves alone, so such a fault moves T alike in both gates and one of them shows it.
+task automatic edge_turn(input int target, output longint threshold);
+  longint step;
+  longint least;
+  int best_lane;
+  int best_channel;
+  logic [7:0] best_gain;
+  logic [7:0] kept;
+
+  least = -1;
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++) begin
+      kept = edge_gain[lane][channel];
+      for (int gain = 0; gain < 256; gain++) begin
+        edge_gain[lane][channel] = 8'(gain);
+        step = scaled_total(target);
+        if (step % 64 == 63 && step / 64 >= edge_floor && step / 64 <= 64'hffff_ffff
+            && (least < 0 || edge_power[target][lane][channel] < least)) begin
+          least = edge_power[target][lane][channel];
+          best_lane = lane;
+          best_channel = channel;
+          best_gain = 8'(gain);
+          threshold = step / 64;
+        end
+      end
+      edge_gain[lane][channel] = kept;
+    end
+  if (least < 0) begin
+    fail($sformatf("no single gain puts bin %0d one below a multiple of 64", edge_bin[target]));
+    threshold = -1;
+    return;
+  end
+  edge_gain[best_lane][best_channel] = best_gain;
+  note($sformatf("lane %0d GAIN%0d to %02x, p %0d", best_lane, best_channel, best_gain, least));
+endtask
+
+// The expected output of run 0 under edge_gain and the threshold, as one output group.
+function automatic void edge_expect(input longint threshold);
+  int order [EDGE_TARGETS];
+  longint total [EDGE_TARGETS];
+  int count;
+  int line;
+
+  count = 0;
+  for (int k = 0; k < edge_count; k++) begin
+    total[k] = scaled_total(k);
+    if ((total[k] >> 6) > threshold) begin
+      int place;
+      place = count;
+      while (place > 0 && (total[order[place - 1]] < total[k]
+                           || (total[order[place - 1]] == total[k] && edge_bin[order[place - 1]] > edge_bin[k]))) begin
+        order[place] = order[place - 1];
+        place--;
+      end
+      order[place] = k;
+      count++;
+    end
+  end
+
+  line = 0;
+  for (int rank = 0; rank < count; rank++)
+    for (int channel = 0; channel < 16; channel++) begin
+      amp_mem[line] = {5'h0, 4'(count), 3'(rank), edge_beat[order[rank]][channel][147:0]};
+      amp_group[line] = 0;
+      line++;
+    end
+  amp_lines = line;
+  group_count = count > 0 ? 1 : 0;
+  group_first[0] = 0;
+  group_targets[0] = count;
+  group_run[0] = 0;
+  group_gate[0] = int'(edge_beat[0][0][138:129]);
+  group_cycle[0] = -1;
+
+  runs_mem[0] = {6'h0, 10'(group_gate[0]), 6'h0, 2'd0, 4'h0, 4'(count)};
+  run_lines = 1;
+  case_gates = 1;
+  gate_first_line[0] = 0;
+  gate_run_count[0] = 1;
+  run_group[0] = count > 0 ? 0 : -1;
+
+  for (int k = 0; k < edge_count; k++)
+    if ((total[k] >> 6) > threshold)
+      note($sformatf("  bin %0d: T %0d, T >> 6 %0d", edge_bin[k], total[k], total[k] >> 6));
+    else
+      note($sformatf("  bin %0d: T %0d, T >> 6 %0d, left out", edge_bin[k], total[k], total[k] >> 6));
+endfunction
+
+task automatic edge_gate(input longint threshold);
+  edge_expect(threshold);
+  axi_write(THRESHOLD0, 32'(threshold));
+  for (int lane = 0; lane < 4; lane++)
+    for (int channel = 0; channel < 16; channel++) begin
+      axi_write(gain_word(lane, channel), {24'($urandom), edge_gain[lane][channel]});
+      shadow_write(gain_word(lane, channel), {24'h0, edge_gain[lane][channel]});
+    end
+  axi_write(STATUS, 32'h2);
+  expect_amp(0, amp_lines);
+  clear_frame_tracking();
+  offer_cube(edge_cube_first, edge_cube_first + 512, 0);
+  set_enable(1'b1);
+  finish_case(20000);
+  set_enable(1'b0);
+endtask
+
+// Two gates on one bin: just above the threshold, then on it.
+task automatic edge_pair(input int target);
+  longint threshold;
+  edge_search(target, threshold);
+  if (threshold < 0)
+    return;
+  note($sformatf("bin %0d one step above THRESHOLD0 %0d", edge_bin[target], threshold));
+  edge_gate(threshold);
+  edge_turn(target, threshold);
+  if (threshold < 0)
+    return;
+  note($sformatf("bin %0d on THRESHOLD0 %0d", edge_bin[target], threshold));
+  edge_gate(threshold);
+endtask
+
+// GAIN RUN
+task automatic run_gain();
+  logic [31:0] status;
+  int generators;
+  int lane;
+  int channel;
+
+  watchdog_cycles = 150000;
+  shadow_reset();
+  power_up();
+  read_generators(generators);
+  check_gains("after reset");
+
+  // ascending, with bits 31:8 set at random
+  for (int index = 0; index < 64; index++) begin
+    lane = index / 16;
+    channel = index % 16;
+    axi_write(gain_word(lane, channel), {24'($urandom) | 24'h1, gain_pattern(lane, channel)});
+    shadow_write(gain_word(lane, channel), {24'h0, gain_pattern(lane, channel)});
+  end
+  check_gains("written in ascending order");
+
+  // complements, descending, with bits 31:8 all set
+  for (int index = 63; index >= 0; index--) begin
+    lane = index / 16;
+    channel = index % 16;
+    axi_write(gain_word(lane, channel), {24'hff_ffff, ~gain_pattern(lane, channel)});
+    shadow_write(gain_word(lane, channel), {24'h0, ~gain_pattern(lane, channel)});
+  end
+  check_gains("complements written in descending order");
+
+  // words 0 to 15 leave the table alone
+  for (lane = 0; lane < 4; lane++)
+    for (int word = 0; word < GAIN_WORD; word++) begin
+      axi_write(lane_word(lane, word), 32'hffff_ffff);
+      shadow_write(lane_word(lane, word), 32'hffff_ffff);
+    end
+  check_gains("after writes to words 0 to 15");
+
+  // axi_rst_n keeps the table, rst_n restores unity
+  axi_reset(AXI_RESET_CYCLES);
+  check_gains("after axi_rst_n");
+  core_reset(CORE_RESET_CYCLES);
+  shadow_reset();
+  check_gains("after rst_n");
+
+  // the gain case, with writes refused while it runs
+  load_case("gain");
+  check_gain_case();
+  configure_case();
+  shadow_from_case();
+  check_gains("as the gain case wrote them");
+  axi_write(STATUS, 32'h2);
+  expect_amp(0, amp_lines);
+  clear_frame_tracking();
+  offer_cube(0, cube_lines, 0);
+  set_enable(1'b1);
+  wait_cube_pointer(256);
+  refuse_gain_writes(0, "with ENABLE set while the gate loads");
+  set_enable(1'b0);
+  read_status(status);
+  if (!status[0])
+    fail("BUSY clear while the gain case loads");
+  refuse_gain_writes(1, "with BUSY set and ENABLE clear");
+  wait_amp_taken(1);
+  refuse_gain_writes(2, "during the passes");
+  finish_case(60000);
+  check_gains("after the gain case");
+  set_enable(1'b1);
+  refuse_gain_writes(3, "with ENABLE set and the block idle");
+  set_enable(1'b0);
+
+  // Gate 044 of targets_k without passes, one listed bin on a threshold edge at a time. Its four bins
+  // include bin 0, the first output of every channel.
+  load_case("targets_k");
+  edge_base('h044);
+  configure_case();
+  axi_write(PASSES, 32'h0);
+  for (int k = 0; k < edge_count; k++)
+    edge_pair(k);
+
+  // Only the full-scale tone of saturation gives powers above 2^23, which reach the upper rows of the
+  // product. Its strongest bin is the only one that clears the floor under any gains.
+  load_case("saturation");
+  edge_base('h3ff);
+  configure_case();
+  axi_write(PASSES, 32'h0);
+  edge_pair(0);
+  check_gains("after the threshold edges");
+endtask
diff --git a/tb/cdm_tb_resets.svh b/tb/cdm_tb_resets.svh
index 88bd65d..0b001b9 100644
--- a/tb/cdm_tb_resets.svh
+++ b/tb/cdm_tb_resets.svh
@@ -139,6 +139,9 @@ task automatic random_then_reset(input int kind);
                      frame_position, frame_discard, cube_valid, cube_ready, cube_taken));
     wait_not_busy(80000);
     axi_write(STATUS, 32'h2);
+
+    // Random writes may have changed the gain table, which axi_rst_n leaves as it is.
+    write_unity_gains();
     amp_check = 1'b1;
     expect_amp(0, 0);
     wait_clk(100);
diff --git a/tb/cdm_tb_runs.svh b/tb/cdm_tb_runs.svh
index d064d5d..f65d914 100644
--- a/tb/cdm_tb_runs.svh
+++ b/tb/cdm_tb_runs.svh
@@ -43,6 +43,13 @@ task automatic run_workload();
   // lacks: a pass of three targets, a bin on the threshold and sparse output reads during passes,
   // which meet single generator reads of the amplitude store.
   play_case("boundary", 0, 20);
+
+  // The lane's sign-off of the gain change also plays this run alone, so the gain case follows and
+  // its table is read back.
+  play_case("gain", 0, 100);
+  shadow_reset();
+  shadow_from_case();
+  check_gains("after the gain case at the end of workload");
 endtask
 
 // Every interval between the first amplitude beats of consecutive gates is a gate period at the lane
