Interface
=========

The block has one core clock, ``clk``, and one AXI4-Lite clock, ``axi_clk``, at half its rate.
Every signal pin sits on the south edge of ``cdm_top``.
The partitions ``cdm_lane`` (four placements) and ``cdm_cancel`` run on ``clk`` alone.
Arithmetic, the schedule and the cycle budget are in the specification (sections Arithmetic and Schedule).

All buses are little-endian: bit 0 is the least significant.
A 32-bit sample holds I in bits 15:0 and Q in bits 31:16, both two's complement.
A 128-bit word holds four 32-bit items, item ``j`` in bits ``32j+31:32j``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 943 ps
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, 1886 ps, rising edges aligned with every second ``clk`` rising edge
   * - ``rst_n``
     - in
     - clk
     - synchronous reset of the ``clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - axi_clk
     - synchronous reset of the ``axi_clk`` domain, active low
   * - ``cube_valid``
     - in
     - clk
     - beat offered
   * - ``cube_ready``
     - out
     - clk
     - beat accepted when ``cube_valid`` and ``cube_ready`` are both high
   * - ``cube_data[127:0]``
     - in
     - clk
     - four consecutive chirps of one channel, chirp ``4b+j`` in item ``j``
   * - ``cube_last``
     - in
     - clk
     - last beat of a gate
   * - ``cube_gate[9:0]``
     - in
     - clk
     - range-gate number, taken from the first beat of a gate
   * - ``amp_valid``
     - out
     - clk
     - beat offered
   * - ``amp_ready``
     - in
     - clk
     - beat taken when ``amp_valid`` and ``amp_ready`` are both high
   * - ``amp_data[127:0]``
     - out
     - clk
     - amplitudes of one target in one channel, transmitter ``l`` in item ``l``
   * - ``amp_last``
     - out
     - clk
     - last beat (channel 15) of a target
   * - ``amp_bin[6:0]``
     - out
     - clk
     - Doppler bin of the target
   * - ``amp_rank[2:0]``
     - out
     - clk
     - place of the target in the run's sorted list, 0 for the strongest
   * - ``amp_count[3:0]``
     - out
     - clk
     - number of targets ``K`` that the run sends, 1 to 8
   * - ``amp_run[1:0]``
     - out
     - clk
     - run in which the target was found, 0 to 3
   * - ``amp_gate[9:0]``
     - out
     - clk
     - ``cube_gate`` of the gate
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - axi_clk
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - axi_clk
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - axi_clk
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - axi_clk
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - axi_clk
     - read data
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     -
     - test mode; holds ``cube_ready``, ``amp_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     -
     - scan chains, see Scan chains

``AxPROT`` is not implemented, because the block has no protected registers.

Cube stream
-----------

A gate is 512 beats in channel-major order: beat ``b`` carries channel ``b / 32`` and chirps ``4(b mod 32)`` to ``4(b mod 32) + 3``.
The last beat carries ``cube_last``.
The data must stay stable while ``cube_valid`` is high and ``cube_ready`` is low.
``cube_valid`` may fall before its beat is taken.

- ``cube_ready`` is high at a gate boundary only while ``ENABLE`` is set and a residual slot is free.
  Once the first beat of a gate is accepted, ``ENABLE`` no longer matters to that gate, and the block takes the whole gate.
- A ``cube_last`` on beat 0 to 510 (early) drops the partial gate and sets ``FRAME_ERROR``.
  The next beat is beat 0 of a new gate.
- A beat 511 without ``cube_last`` (missing) drops the gate and sets ``FRAME_ERROR``.
  The block then accepts and discards beats up to and including the next ``cube_last``.
  The beat after it is beat 0 of a new gate.
- ``cube_gate`` is read on beat 0 only.

Every ``cube_`` input goes straight into a register, and ``cube_ready`` comes from one, so the block frames a beat only in the cycle after it has taken it.
``cube_ready`` stays high into the next cycle only if the following gate may start, because the beat of this cycle could end the gate.
Where the following gate may not start, ``cube_ready`` is therefore low in every second cycle.
This happens only at beat 511 while the other slot is full, on every beat of a gate that continues after ``ENABLE`` was cleared, and on every beat discarded after a missing ``cube_last`` while ``ENABLE`` is clear.
In the last two cases the stream runs at half rate.
Otherwise the block takes one beat a cycle.

Amplitude stream
----------------

A run that finds ``K`` targets (1 to 8) sends ``16K`` beats: targets in rank order, and for each target channels 0 to 15.
The beat of target ``k`` and channel ``r`` carries, in item ``l``, the spectrum value of lane ``l`` at bin ``amp_bin`` and channel ``r``.
The sidebands ``amp_bin``, ``amp_rank``, ``amp_count``, ``amp_run`` and ``amp_gate`` hold for all 16 beats of a target.
Once raised, ``amp_valid`` stays high and the beat stays stable until it is taken.
A run that finds no target sends nothing.
Runs leave in the order in which they were processed, gates in the order in which they arrived.

``amp_ready`` may stay low for any time.
A stalled output never corrupts data: the next run's gather waits until the output has read the whole amplitude store, so a stall longer than about 4,000 cycles delays the following pass.

AXI4-Lite
---------

The slave handles one transfer at a time.

- A write is accepted only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
  ``s_axi_awready`` and ``s_axi_wready`` then rise together for one cycle.
  The block never takes an address without its data, or data without its address.
- A read and a write offered in the same cycle: the write is taken first.
  A read offered before a write may be taken first.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` hold until taken.
  No new transfer is accepted until the response has been taken.
- ``s_axi_bresp`` and ``s_axi_rresp`` are ``OKAY`` (0) or ``SLVERR`` (2). ``DECERR`` is never returned.
- A write with ``s_axi_wstrb`` other than ``4'b1111`` is refused with ``SLVERR`` and has no effect, at every address, unmapped ones included.
- A write to a configuration register while ``ENABLE`` or ``BUSY`` is set is refused with ``SLVERR`` and has no effect.
  Configuration registers are ``PASSES``, ``THRESHOLD0`` to ``THRESHOLD3`` and the lane windows.
  ``CONTROL`` and ``STATUS`` accept writes at any time.
- A write to a read-only word returns ``OKAY`` and has no effect.
  Lane window words follow the configuration rule above, read-only ones included.
- A read of an unmapped address returns 0 with ``OKAY``. A write there with a full strobe has no effect and returns ``OKAY``.
- The low two address bits are ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - address
     - register
     - access
     - reset
     - fields
   * - ``0x000``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: lets gates in at gate boundaries
   * - ``0x004``
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY`` (RO), bit 1 ``FRAME_ERROR`` (sticky, write 1 to clear; a clear and a new framing error in the same cycle leave it set)
   * - ``0x008``
     - ``PASSES``
     - RW
     - 0
     - bits 1:0: number of cancellation passes ``P``, 0 to 3
   * - ``0x010 + 4q``
     - ``THRESHOLDq``
     - RW
     - ``0xFFFFFFFF``
     - detection threshold of run ``q`` (q = 0 to 3)
   * - ``0x400 + 0x80l + 4w``
     - lane ``l`` window
     - see below
     -
     - word ``w`` (0 to 31) of lane ``l`` (0 to 3)
   * - ``0x600 + 4w``
     - cancellation window
     - RO
     -
     - word ``w`` (0 to 31) of ``cdm_cancel``

``BUSY`` is set from the acceptance of a gate's first beat until that gate has left: its last run has been detected and every amplitude beat of it has been taken.
It covers both residual slots, a gate still being loaded included.
It also stays set while the block discards beats after a missing ``cube_last``, up to that ``cube_last``.

Lane window (words of ``cdm_lane``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - word
     - name
     - access
     - reset
     - meaning
   * - 0 to 3
     - ``CODE0`` to ``CODE3``
     - RW
     - 0
     - code bit of chirp ``n`` in bit ``n mod 32`` of word ``n / 32``; 1 means multiply by -1
   * - 4
     - ``LOOP_MAX``
     - RO, write clears
     - 0
     - largest loop latency seen, in cycles, saturating at 65535
   * - 5
     - ``GATE_MAX``
     - RO, write clears
     - 0
     - largest interval between consecutive gate-start samples, in cycles, saturating at 65535
   * - 6 to 31
     - reserved
     - RO
     - 0
     - read 0; words 16 to 31 are kept for a per-channel gain table

A write to lane window words 0 to 3 is also written by the top into words ``4l`` to ``4l+3`` of the cancellation window, so the copies cannot differ.
Writes to the cancellation window from the bus have no effect.

Cancellation window (words of ``cdm_cancel``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - word
     - name
     - access
     - reset
     - meaning
   * - 0 to 15
     - ``CODE`` copies
     - RO
     - 0
     - word ``4l+j`` is lane ``l``'s ``CODEj``
   * - 16
     - ``GENERATORS``
     - RO
     - ``GENERATORS``
     - number of re-spread generators
   * - 17 to 31
     - reserved
     - RO
     - 0
     - read 0

``LOOP_MAX`` counts from a run's last spectrum write in the lane to the first sample of the next run at the lane's ``smp_`` input, when that run is a cancellation pass.
``GATE_MAX`` counts between consecutive samples with ``smp_gate`` set at the lane's input.
A write clears the largest value only, so the first interval after a clear counts from the last gate-start sample before it, idle time included.

Clock ports
-----------

``clk`` and ``axi_clk`` are generated outside the block from one source, ``axi_clk`` by a divide-by-two, and delivered with rising edges aligned.
The skew between the two ports must stay within 20 ps, early or late.
The constraints add these 20 ps to the setup and hold uncertainty of every path between the two clocks, so the block tolerates that much skew.

Resets
------

Both resets are synchronous and active low, sampled on the rising edge of their own clock.
Edges are counted on the reset's own clock, edge 0 being the first edge that samples the reset low.
A signal low from edge ``n`` is low in the cycle that edge ``n`` starts, so an edge samples it low from edge ``n + 1`` on.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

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

Edge 0 is therefore the last edge at which a port of the reset's own domain takes a transfer.
A transfer offered in the first cycle after a reset ends waits until the port accepts it, and then completes normally.

``rst_n`` alone:

- Every register of the ``clk`` domain returns to its reset value, the configuration included.
  Both residual slots, the amplitude store and the sorted list are dropped. A gate in flight is lost, without ``FRAME_ERROR``, a beat taken at edge 0 included.
- The cube stream resumes with beat 0 of a new gate: the first beat accepted after the reset starts a gate.
- ``amp_valid`` falls at edge 2 whether or not its beat has been taken. Until then the beats offered are the next beats of the output, unchanged.
- The AXI front end is not reset. Here ``A1`` and ``A2`` are the first and second ``axi_clk`` edges after edge 0, which are ``clk`` edges 2 and 4 when edge 0 is also an ``axi_clk`` edge, else ``clk`` edges 1 and 3.
  The front end closes the port from its own copy of the ``clk`` domain's state, so its readies are low from ``A2``.
  A transfer first offered after edge 0 waits, with every ready low, until the ``clk`` domain has left reset.
- A transfer taken before the reset ends always gets a response. A response whose valid rises no later than ``A1`` may be ``OKAY``, and after such a write the reset returns the register to its reset value.
  Every later response to such a transfer is ``SLVERR`` with read data 0, and a write so answered has no effect.

``axi_rst_n`` alone:

- The front end returns to idle, drops any response not yet taken, and holds its readies and valids low.
- A write whose handshake falls on edge 0 or earlier may or may not be applied. The order is free.
  No write is ever applied that the master did not complete.
- The ``clk`` domain carries on: gates, passes and output continue unchanged.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 943 ps, ``axi_clk`` 1886 ps
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Scan chains
-----------

Every flip-flop is on a chain. Chains stay within one level and one clock. Scan flip-flops have only an inverting output, so a chain inverts at every stage and the shifted-out pattern is the shifted-in pattern inverted once for each flip-flop of odd position.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
   * - 1:0
     - ``cdm_top`` on ``clk``
   * - 2
     - ``cdm_top`` on ``axi_clk``
   * - ``4+2l:3+2l``
     - lane ``l`` (``u_lane0`` to ``u_lane3``)
   * - 12:11
     - ``u_cancel``

Partition ports
---------------

Every partition port is registered on its own side: an input goes first into a flip-flop, an output comes from one.
Latencies below count cycles between the partition's pins.

``cdm_lane``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset from the top's reset pipeline
   * - ``cfg_wr``, ``cfg_rd``
     - in
     - write or read strobe of one window word, never both
   * - ``cfg_addr[4:0]``, ``cfg_wdata[31:0]``
     - in
     - word and write data
   * - ``cfg_rdata[31:0]``
     - out
     - word addressed by a ``cfg_rd`` two cycles earlier, held until the next read
   * - ``smp_valid``
     - in
     - one residual sample
   * - ``smp_data[31:0]``, ``smp_chirp[6:0]``, ``smp_channel[3:0]``
     - in
     - sample, chirp and channel
   * - ``smp_gate``
     - in
     - first sample of run 0 of a gate
   * - ``pwr_valid``
     - out
     - one final sum, 128 in a run, one per cycle
   * - ``pwr_bin[6:0]``, ``pwr_sum[35:0]``
     - out
     - Doppler bin and its power integrated over the 16 channels
   * - ``spec_rd``
     - in
     - spectrum read request
   * - ``spec_channel[3:0]``, ``spec_bin[6:0]``
     - in
     - channel and Doppler bin read
   * - ``spec_data[31:0]``
     - out
     - spectrum value of a ``spec_rd`` three cycles earlier, held until the next read
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains

Samples arrive in channel-major order, chirps 0 to 127 of channel 0 first, one a cycle at most.
``pwr_`` sends a run's 128 sums in FFT output order, with no gap, after the lane has integrated channel 15.
The last ``pwr_valid`` of a run comes after the run's last spectrum write, so a ``spec_rd`` issued after it reads the new spectrum.
The top never issues ``spec_rd`` in a cycle in which the lane writes the same spectrum macro, see Shared resources.

``cdm_cancel``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset from the top's reset pipeline
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr[4:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - in, in, in, in, out
     - as for the lane
   * - ``tgt_start``
     - in
     - one-cycle strobe: stream the next run from the residual slot
   * - ``tgt_count[3:0]``
     - in
     - 0: run 0, forward the residual unchanged; 1 to 8: subtract these targets
   * - ``tgt_bins[55:0]``
     - in
     - bin of rank ``k`` in bits ``7k+6:7k``
   * - ``smp_valid``, ``smp_data[31:0]``, ``smp_chirp[6:0]``, ``smp_channel[3:0]``, ``smp_gate``
     - out
     - the sample stream, broadcast to the four lanes
   * - ``res_rd``, ``res_wr``
     - out
     - residual read or write of one word, never both in one cycle
   * - ``res_addr[8:0]``
     - out
     - word: channel in bits 8:5, chirps ``4w`` to ``4w+3`` for ``w`` in bits 4:0
   * - ``res_wdata[127:0]``
     - out
     - corrected residual word
   * - ``res_rdata[127:0]``
     - in
     - word of a ``res_rd`` three cycles earlier
   * - ``amp_wr_valid``, ``amp_wr_addr[6:0]``, ``amp_wr_data[127:0]``
     - in
     - gather write of entry ``16k + r``
   * - ``amp_rd_req``, ``amp_rd_addr[6:0]``
     - in
     - output read of one entry
   * - ``amp_rd_valid``, ``amp_rd_data[127:0]``
     - out
     - read data, in request order
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains

The target descriptor also carries the run and the gate, but those stay in the top for the output, because the cancellation does not use them.

``tgt_count`` and ``tgt_bins`` are read in the cycle of ``tgt_start``.
``tgt_start`` comes no later than the first ``amp_wr_valid`` of its targets, and no earlier than the third cycle after the cycle of the previous run's last ``smp_valid``.
The top always leaves at least the FFT drain after a run's last sample.
With ``tgt_count`` of ``K > 0`` the top writes entries ``16k + r`` for ``r`` = 0 to 15 and, inside each channel, ``k`` = 0 to ``K-1``, one per cycle without a gap.
The cancellation streams channel ``r`` only once its ``K`` entries are written.
It sends one sample every ``ceil(K / GENERATORS)`` cycles, and one every cycle in run 0.
In a pass it writes every corrected word back to the residual slot. Run 0 only reads the slot.

``amp_rd_req`` may come in any cycle. The cancellation answers every request exactly once, in order, at least three cycles later.
The top keeps at most four requests outstanding, and each is then answered at most 11 cycles after its request, for every ``GENERATORS`` from 4 to 8.
The longest wait is behind the generator reads of one channel, which hold the read port for up to eight cycles in a row.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource
     - rule and outcome
   * - residual slots
     - The loader writes one slot while the cancellation reads and writes the other. A slot is handed over only at gate boundaries, so the two never meet.
   * - residual slot port
     - The cancellation never reads and writes in one cycle.
   * - spectrum macros
     - The lane writes a run's spectrum. The gather reads it after the run's last ``pwr_valid`` and before the next run's first spectrum write to the same macro. The next run starts only after the gather has issued its channel-0 reads, and the gather runs one read a cycle without a pause, so it stays ahead of the writes. A lane assertion fails on a read and a write in one cycle.
   * - amplitude store, write port
     - Only the gather writes. It starts only when the store is free: the output has taken every beat of the previous run and no pass reads the previous targets.
   * - amplitude store, read port
     - The generators have priority. An output read waits for a free cycle and is answered later with ``amp_rd_valid``. A read requested no later than the cycle in which the gather writes the same entry returns the old or the new data, and a read requested later returns the new data. The top reads the store only after the gather has ended.
   * - configuration window
     - Writes come only while the block is idle. A read and a write never meet, because the bus carries one transfer at a time.
   * - AXI against ``rst_n``
     - See Resets.
   * - amplitude output
     - Back-pressure holds the output only. See Amplitude stream.
