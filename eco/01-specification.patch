diff --git a/doc/interface.rst b/doc/interface.rst
index 20d465d..9809156 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -254,13 +254,21 @@ Lane window (words of ``cdm_lane``):
      - RO, write clears
      - 0
      - largest interval between consecutive gate-start samples, in cycles, saturating at 65535
-   * - 6 to 31
+   * - 6 to 15
      - reserved
      - RO
      - 0
-     - read 0; words 16 to 31 are kept for a per-channel gain table
+     - read 0
+   * - 16 to 31
+     - ``GAIN0`` to ``GAIN15``
+     - RW
+     - ``0x80``
+     - gain of receive channel ``r`` in bits 7:0 of word ``16 + r``, unsigned with 7 fraction bits (``0x80`` is unity); bits 31:8 read 0 and writes to them are ignored
 
+Each lane scales the power of channel ``r`` by its own ``GAINr`` before integration, as the specification gives in section Arithmetic.
+Like the codes, a gain is configuration: a write to ``GAIN0`` to ``GAIN15`` while ``ENABLE`` or ``BUSY`` is set is refused with ``SLVERR`` and leaves the table unchanged.
 A write to lane window words 0 to 3 is also written by the top into words ``4l`` to ``4l+3`` of the cancellation window, so the copies cannot differ.
+The gains stay in the lane and have no copy.
 Writes to the cancellation window from the bus have no effect.
 
 Cancellation window (words of ``cdm_cancel``):
diff --git a/doc/model.rst b/doc/model.rst
index bc9c5df..03c0c18 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -12,10 +12,10 @@ How the model works
 The model takes the register writes and the list of cube beats, and works through them in this order:
 
 - Framing splits the beats into whole gates. A ``cube_last`` on beats 0 to 510 drops the partial gate, and a beat 511 without ``cube_last`` drops the gate and discards everything up to and including the next ``cube_last``. Both set the frame error flag. The gate number is taken from beat 0.
-- Each gate runs 0 to ``P``. A run despreads the residual in four lanes, transforms every channel, integrates power into ``T`` and ranks the candidates ``(T >> 6) > THRESHOLDq``.
+- Each gate runs 0 to ``P``. A run despreads the residual in four lanes, transforms every channel, scales each channel's power by its lane's gain, integrates into ``T`` and ranks the candidates ``(T >> 6) > THRESHOLDq``.
 - A run with ``K`` targets emits ``16K`` amplitude beats with their sidebands. If ``K`` is 0 or the run is run ``P``, the gate ends. Otherwise the targets are re-spread, subtracted from the residual with ``sat_16``, and the corrected residual is the input of the next run.
 
-Values are held in ``int64`` numpy arrays, which stay exact because the widest intermediate value is a 23-bit sample times a 15-bit twiddle.
+Values are held in ``int64`` numpy arrays, which stay exact because the widest intermediate values are a 23-bit sample times a 15-bit twiddle and a 32-bit power times an 8-bit gain.
 The FFT works on all 64 channel and lane vectors at once, one stage at a time, with the stage widths, the saturation of ``rot_w`` and the final rounding of the specification.
 The spectrum is returned in bin order, which is FFT output index ``bitrev7(v)``.
 Counters record every saturation (despreading, rotation by stage, spectrum, subtraction), so that the case generator can show that a saturation really happened.
@@ -88,8 +88,15 @@ Gate numbers are in hexadecimal. The K column gives the targets found in each ru
      - 512
      - 304
      - 0b5: 3, 8, 8
+   * - ``gain``
+     - One gate, ``P`` = 2, with sixteen different gains in every lane, 0 and ``0xFF`` among them and none at unity. ``THRESHOLD0`` lies one step of ``T >> 6`` below the weakest of the three run-0 targets, which reaches it only because exact halves round up. Rounding down, truncating or ignoring the gains therefore changes the list, and the seed is drawn until the list also differs from the one at unity gain.
+     - 512
+     - 304
+     - 0ca: 3, 8, 8
 
 Every case writes all 16 code words, ``PASSES`` and the four thresholds, 21 writes. Thresholds of runs beyond ``P`` are ``0xFFFFFFFF``.
+The ``gain`` case also writes all 16 gain words of every lane, 85 writes in all, with ``0x5A5A5A`` in bits 31:8 of each, which the lanes must ignore.
+The other cases leave every gain at its reset value ``0x80``.
 
 Case file format
 ----------------
@@ -123,7 +130,7 @@ Model checks
 ------------
 
 ``model/test_model.py`` runs in about 3 seconds.
-Each of its checks was seen to fail on a deliberately broken copy of the model (twiddle sign, missing bit reversal, subtraction sign, ties to the higher bin, ``>=`` against the threshold, an early ``cube_last`` not dropping the gate, no discard after a missing ``cube_last``, despreading without saturation, a wider rotation, I and Q swapped, a wrong threshold address, a shifted rank field, and an edited case file).
+Each of its checks was seen to fail on a deliberately broken copy of the model (twiddle sign, missing bit reversal, subtraction sign, ties to the higher bin, ``>=`` against the threshold, an early ``cube_last`` not dropping the gate, no discard after a missing ``cube_last``, despreading without saturation, a wider rotation, I and Q swapped, a wrong threshold address, a shifted rank field, an edited case file, gain rounding half down, a reset gain of 0x81, eight fraction bits, the gain ignored, lane 0's gains used in every lane, gain data cut to 7 bits, and the gain words in reverse channel order).
 
 .. list-table::
    :header-rows: 1
@@ -142,6 +149,8 @@ Each of its checks was seen to fail on a deliberately broken copy of the model (
    * - framing
      - early ``cube_last`` on beats 510 and 0, missing ``cube_last`` with discard, a discarded whole gate, the gate number from beat 0, a partial gate at the end
    * - saturations, layouts and registers
-     - despreading of -32768, a stage 1 rotation at its 17-bit limit, beat packing of both streams, and register addresses
+     - despreading of -32768, a stage 1 rotation at its 17-bit limit, beat packing of both streams, and register addresses, gain words included
+   * - gain
+     - unity gives the plain power bit for bit, exact halves round up (5,000 values against exact fractions, 2,000 of them on a half), a gain of 0 removes its channel and ``0xFF`` scales one channel alone, and full-scale spectra at ``0xFF`` reach the largest lane sum of the specification
    * - cases
      - the committed cases match a fresh generation, and each case folder replays through the model from its files alone
diff --git a/doc/specification.rst b/doc/specification.rst
index 494e30c..d48fa61 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -3,7 +3,7 @@ CDM demultiplexer specification
 
 The block separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
 A range gate of 16 receive channels by 128 chirps of 16-bit I/Q arrives from the cube memory and is written into a residual buffer.
-Four identical despread lanes multiply the residual by their transmitter's code, run a 128-point FFT over slow time for each channel, keep every spectrum and integrate power over the channels.
+Four identical despread lanes multiply the residual by their transmitter's code, run a 128-point FFT over slow time for each channel, keep every spectrum and integrate power over the channels, each channel's power scaled by its own gain.
 The top adds the four lanes' power, picks the eight strongest Doppler bins above a threshold and sends each as 4 x 16 complex amplitudes.
 The cancellation partition re-spreads those targets with their codes and Doppler phasors, subtracts them from the residual and streams the corrected gate back into the lanes.
 This repeats for up to three cancellation passes.
@@ -154,6 +154,10 @@ The top is synthesized flat, so its rows come from a hierarchical yosys synthesi
 That run gives 12,654 cells, 110 more than top-10's flat 12,544, because no logic is shared across unit boundaries.
 Its registers per unit equal those of top-10's flat netlist counted by name prefix (2,889 in all).
 
+The counts above are those of the frozen design.
+The gain table and scaling of the late change add 2,850 cells at synthesis: 1,941 in the scaling (``u_power.u_gain_scale``, 196 registers) and 909 in the table (``u_config.u_gain_table`` with its clock gate, 128 registers), 351 um2 of cell area in all.
+The flow's synthesis of the lane with them gives 43,346 cells (``lane-eco-12``, release 1.2 run).
+
 The finished levels hold more cells than synthesis.
 The table gives the cells that the flow removes and adds on the way, by origin, as ``make census`` (``scripts/census.py``) counts them in the finished layouts of the release 1.2 run at ``e877103`` (``lane-29``, ``cancel-28``, ``top-36``).
 
@@ -207,7 +211,7 @@ A gate goes through runs 0 to ``P``, where ``P`` is ``PASSES``.
 A run that finds no target ends the gate.
 
 #. Run 0. The cancellation partition reads the gate from the residual slot and forwards it unchanged to all four lanes, one sample a cycle.
-#. Each lane despreads, runs the FFT, writes the spectrum and integrates power. At channel 15 it sends the 128 final sums to the top, one a cycle.
+#. Each lane despreads, runs the FFT, writes the spectrum, scales each channel's power by that channel's gain and integrates it. At channel 15 it sends the 128 final sums to the top, one a cycle.
 #. The top adds the four lanes' sums, compares them with the run's threshold and keeps a sorted list of up to eight bins.
 #. Gather. For channel ``r`` = 0 to 15 and each listed target ``k``, the top reads bin ``v(k)`` of channel ``r`` from the four lanes at once and writes the 128-bit result to entry ``16k + r`` of the amplitude store. At the start of the gather the top copies ``K``, the bins, the run and the gate into a target descriptor.
 #. Output. The top reads the store back in target order and sends 16 beats a target. Run, gate and bins come from the descriptor.
@@ -266,13 +270,23 @@ Output ``i`` of channel ``r`` goes into item ``i mod 4`` of word ``32r + i / 4``
 Channels 0 to 7 are in the first 256x128 macro and channels 8 to 15 in the second, at address ``32(r mod 8) + i / 4``.
 A read of bin ``v`` looks up ``i = bitrev7(v)``.
 
-Power and integration
-~~~~~~~~~~~~~~~~~~~~~
+Power, gain and integration
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 For each output, ``p = X.i^2 + X.q^2`` as 32 bits unsigned (at most 2^31).
-Integration keeps one 36-bit sum a bin: channel 0 replaces it with ``p``, channels 1 to 15 add ``p``.
+The lane then scales ``p`` by the gain ``g`` of the output's channel ``r``, held in the lane's ``GAINr`` word::
+
+    s = (p * g + 64) >> 7
+
+``g`` is unsigned with 7 fraction bits, so ``s`` is ``p * g / 128`` rounded half up.
+At ``0x80`` (unity) ``s`` equals ``p`` exactly, 0 removes the channel, and ``0xFF`` scales by 1.9921875.
+``s`` is at most 4,278,190,080 and the sum of 16 channels at most 68,451,041,280, within 32 and 36 bits, so no saturation is needed and none is built.
+Integration keeps one 36-bit sum a bin: channel 0 replaces it with ``s``, channels 1 to 15 add ``s``.
 At channel 15 the sum goes out on ``pwr_`` with its bin, in FFT output order.
 
+The gain table was added as a late change to the frozen design, to correct gain mismatch between receive channels.
+Its reset values leave every sum equal to the plain power.
+
 Detection
 ~~~~~~~~~
 
@@ -299,6 +313,11 @@ For channel ``r`` and chirp ``n``::
 Schedule
 --------
 
+The gain scaling takes two register stages between the power and the integration.
+The stored sum of a bin is read from the integration macro when its spectrum value arrives and written back five cycles later.
+The same bin returns only after 128 values, so a read never meets a sum still in flight, and integration still takes one value a cycle.
+These stages delay every run's final sums by two cycles, and the loop and the final drain below include them.
+
 Cycle budget of the worst case (``K`` = 8 in every run, ``GENERATORS`` = 4, ``P`` = 3):
 
 .. list-table::
@@ -313,13 +332,13 @@ Cycle budget of the worst case (``K`` = 8 in every run, ``GENERATORS`` = 4, ``P`
    * - FFT drain after a run's last sample, 127 steps plus pipeline
      - at most 143
    * - loop from the last spectrum write to the first corrected sample at a lane input
-     - at most 57 (the requirement allows 200)
+     - at most 59 (the requirement allows 200)
    * - each pass, stream plus drain plus loop
-     - 4,296
+     - 4,298
    * - final drain, detection and first gather reads before the next gate may enter
-     - at most 165
-   * - gate period, 2,048 + 3 x 4,296 + 165
-     - 15,101, against the specification's 15,200
+     - at most 167
+   * - gate period, 2,048 + 3 x 4,298 + 167
+     - 15,109, against the specification's 15,200
 
 The gate period is the interval between the first samples of consecutive gates at the lane inputs.
 A 1,024-gate frame then takes 14.6 ms at 1.06 GHz, against 20 ms.
