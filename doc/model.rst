Reference model and test cases
==============================

The reference model (``model/cdm_model.py``) computes what ``cdm_top`` sends on the amplitude stream for a given register setup and cube stream.
It follows the specification's sections Data flow and Arithmetic bit for bit, and the interface's cube stream framing, amplitude stream and register map.
It has no notion of cycles, so it says nothing about latency, back-pressure or the schedule.
The testbench compares the design against cases that this model has produced.

How the model works
-------------------

The model takes the register writes and the list of cube beats, and works through them in this order:

- Framing splits the beats into whole gates. A ``cube_last`` on beats 0 to 510 drops the partial gate, and a beat 511 without ``cube_last`` drops the gate and discards everything up to and including the next ``cube_last``. Both set the frame error flag. The gate number is taken from beat 0.
- Each gate runs 0 to ``P``. A run despreads the residual in four lanes, transforms every channel, integrates power into ``T`` and ranks the candidates ``(T >> 6) > THRESHOLDq``.
- A run with ``K`` targets emits ``16K`` amplitude beats with their sidebands. If ``K`` is 0 or the run is run ``P``, the gate ends. Otherwise the targets are re-spread, subtracted from the residual with ``sat_16``, and the corrected residual is the input of the next run.

Values are held in ``int64`` numpy arrays, which stay exact because the widest intermediate value is a 23-bit sample times a 15-bit twiddle.
The FFT works on all 64 channel and lane vectors at once, one stage at a time, with the stage widths, the saturation of ``rot_w`` and the final rounding of the specification.
The spectrum is returned in bin order, which is FFT output index ``bitrev7(v)``.
Counters record every saturation (despreading, rotation by stage, spectrum, subtraction), so that the case generator can show that a saturation really happened.
A gate of four runs takes about 20 ms.

Regenerating the cases
----------------------

From the repository root::

    python3 model/gen_cases.py            # writes tests/cases/<case>/
    python3 model/gen_cases.py --check    # fails if a committed file differs
    python3 -m pytest model/test_model.py

The generator uses fixed seeds, and each case asserts the property it exists for (counts ``K``, ties, saturations, framing) before it writes anything.
Where a property depends on the signal, the generator draws scenes from its seed until the model confirms the property, so a changed model that loses the property stops the generator.
Scenes are point targets with one complex gain for each transmitter, a phase slope across the 64 virtual channels, Doppler bins on the grid unless stated, and complex Gaussian noise, rounded to 16 bits.

Cases
-----

Gate numbers are in hexadecimal. The K column gives the targets found in each run of each gate, in run order.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 8 32

   * - case
     - purpose
     - beats in
     - beats out
     - K per run
   * - ``smoke``
     - One gate with three targets, ``P`` = 1, for short runs and for the reset, back-pressure and configuration tests.
     - 512
     - 96
     - 2a5: 3, 3
   * - ``workload``
     - Three gates back to back, ``P`` = 3, threshold 0, random codes, six targets of different bins and gains (one off the grid) over noise. Every run finds eight targets, so this is the sustained worst case that measures the gate period.
     - 1536
     - 1536
     - 1fe, 1ff, 200: 8, 8, 8, 8
   * - ``targets_k``
     - Eight gates whose run 0 finds exactly 1 to 8 targets, ``P`` = 1. A weaker target under ``THRESHOLD0`` and the residue of the first pass are left for run 1.
     - 4096
     - 1216
     - 041: 1, 1. 042: 2, 1. 043: 3, 4. 044: 4, 5. 045: 5, 6. 046: 6, 7. 047: 7, 8. 048: 8, 8
   * - ``zero``
     - A gate whose strongest bin has ``T >> 6`` exactly equal to the threshold, so run 0 finds nothing. Then a gate whose run 1 finds nothing, and a gate of ten targets.
     - 1536
     - 224
     - 300: 0. 301: 2, 0. 302: 8, 4
   * - ``ties``
     - Exact ties in ``T``. Walsh rows under a common scrambling make bins ``v`` and ``v + 64`` tie, and the seed is drawn until two pairs tie across ranks 7 and 8. The second gate has impulses on every 32nd chirp, so 32 bins share one ``T`` and the list is the eight lowest of them.
     - 1024
     - 512
     - 155: 8, 8. 2aa: 8, 8
   * - ``saturation``
     - A full-scale square tone (32767 and -32768) that saturates despreading and the spectrum, then random full-scale samples that saturate FFT rotations (stages 1 to 4) and the subtraction.
     - 1024
     - 512
     - 3ff: 8, 8. 000: 8, 8
   * - ``framing``
     - Good gate, early ``cube_last`` on beat 510, early ``cube_last`` on beat 0, good gate, a gate without ``cube_last`` followed by a whole gate that is discarded, good gate. ``cube_gate`` changes on every beat after beat 0. The expected output holds the three good gates and flags bit 0 is set.
     - 3072
     - 288
     - 011, 012, 013: 3, 3
   * - ``boundary``
     - One gate that ends the ``workload`` run, ``P`` = 2. The fourth strongest bin of run 0 has ``T >> 6`` exactly equal to ``THRESHOLD0``, so run 0 finds three targets and its pass sends one sample a cycle. The residual of run 1 holds a stage-2 rotation whose real part lies one below a rounding step, and the seed is one where a rounding one step off there reaches an amplitude of run 1.
     - 512
     - 304
     - 0b5: 3, 8, 8

Every case writes all 16 code words, ``PASSES`` and the four thresholds, 21 writes. Thresholds of runs beyond ``P`` are ``0xFFFFFFFF``.

Case file format
----------------

Each case folder holds text files for ``$readmemh``: one number a line in lower-case hexadecimal, fixed width, with no comment or address line.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - file
     - digits
     - contents of each line
   * - ``sizes.hex``
     - 8
     - four lines: the line counts of ``config.hex``, ``cube.hex`` and ``amp.hex``, then a flags word (bit 0: ``FRAME_ERROR`` is expected to be set at the end)
   * - ``config.hex``
     - 11
     - a register write ``{address[11:0], data[31:0]}``, applied in order before ``ENABLE``; the ``CONTROL`` write is never in the list
   * - ``cube.hex``
     - 35
     - a cube beat: bit 139 zero, bit 138 ``cube_last``, bits 137:128 ``cube_gate``, bits 127:0 ``cube_data``
   * - ``amp.hex``
     - 40
     - an expected amplitude beat: bits 159:155 zero, 154:151 ``amp_count``, 150:148 ``amp_rank``, 147:141 ``amp_bin``, 140:139 ``amp_run``, 138:129 ``amp_gate``, bit 128 ``amp_last``, bits 127:0 ``amp_data``
   * - ``runs.hex``
     - 8
     - a run processed, runs with no target included: gate in bits 25:16, run in bits 9:8, ``K`` in bits 3:0

Model checks
------------

``model/test_model.py`` runs in about 3 seconds.
Each of its checks was seen to fail on a deliberately broken copy of the model (twiddle sign, missing bit reversal, subtraction sign, ties to the higher bin, ``>=`` against the threshold, an early ``cube_last`` not dropping the gate, no discard after a missing ``cube_last``, despreading without saturation, a wider rotation, I and Q swapped, a wrong threshold address, a shifted rank field, and an edited case file).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - test
     - what it holds
   * - FFT against ``numpy.fft``
     - 64 random vectors within a bound derived from the rounding (half an LSB a part a stage, grown at most ``2^(7-s)`` times), the twiddle error and the final rounding. For parts up to 2000 the bound is 2.06 LSB and the largest error seen is 0.73 LSB
   * - pure tone
     - peak at bin ``v`` within 2 LSB of the tone, every other bin under 2 LSB, and through a whole gate a single target at ``v`` with that amplitude in every lane
   * - single target cancelled
     - with exactly orthogonal codes, one noiseless target with transmitter gains of 1750 to 2500 LSB leaves a residual of at most 3 LSB after one pass
   * - ranking and ties
     - a hand-made ``T`` with ties inside the list and across ranks 7 and 8, and bins just below and just above the threshold
   * - framing
     - early ``cube_last`` on beats 510 and 0, missing ``cube_last`` with discard, a discarded whole gate, the gate number from beat 0, a partial gate at the end
   * - saturations, layouts and registers
     - despreading of -32768, a stage 1 rotation at its 17-bit limit, beat packing of both streams, and register addresses
   * - cases
     - the committed cases match a fresh generation, and each case folder replays through the model from its files alone
