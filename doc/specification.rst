CDM demultiplexer specification
===============================

The block separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
A range gate of 16 receive channels by 128 chirps of 16-bit I/Q arrives from the cube memory and is written into a residual buffer.
Four identical despread lanes multiply the residual by their transmitter's code, run a 128-point FFT over slow time for each channel, keep every spectrum and integrate power over the channels.
The top adds the four lanes' power, picks the eight strongest Doppler bins above a threshold and sends each as 4 x 16 complex amplitudes.
The cancellation partition re-spreads those targets with their codes and Doppler phasors, subtracts them from the residual and streams the corrected gate back into the lanes.
This repeats for up to three cancellation passes.

Ports, registers, resets and the rules on shared resources are in the interface document.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - clocks
     - SRAMs
     - estimate (cells)
     - planned size (cells)
   * - top
     - ``cdm_top``
     - 1
     - ``clk``, ``axi_clk``
     - 4
     - 9,000
     - 12,355 at synthesis, 18,462 finished
   * - lane partition
     - ``cdm_lane``
     - ``u_lane0`` to ``u_lane3``
     - ``clk``
     - 5
     - 25,000
     - 40,341 at synthesis, 41,813 finished
   * - cancellation partition
     - ``cdm_cancel``
     - ``u_cancel``
     - ``clk``
     - 2
     - 21,000 at four generators
     - 41,407 at synthesis, 44,764 finished, at four generators

``GENERATORS`` is the only parameter, a parameter of ``cdm_cancel`` from 4 to 8.
A run with ``K`` targets takes ``ceil(K / GENERATORS)`` cycles a sample, so every added generator shortens runs of fewer than eight targets.

Size
~~~~

The estimates are those of the requirements, and the planned size is what the current RTL gives in the release 1.2 run at ``e877103``: ``lane-29``, ``cancel-28`` and ``top-36``.
Synthesis gives 1.6, 2.0 and 1.4 times the estimates for the lane, the cancellation partition and the top.
``GENERATORS`` is already at its lowest value, so it cannot bring the cancellation partition nearer its estimate.
Sign-off's size check counts synthesized cells without buffers and ties, and allows 1.5 times the planned cells of the sign-off limits (50,000 for the lane, 42,000 for the cancellation partition and 18,000 for the top).
By that count the three levels have 37,680, 38,479 and 11,597 cells (sign-off of ``lane-29``, ``cancel-28`` and ``top-36``).

In the partitions most cells go to the multipliers.
The five FFT rotators take 25,663 of the lane's cells and the four generators 25,481 of the cancellation partition's, each more than the whole estimate of its level.
The general rotators and the generators form complex products from radix-4 Booth rows summed in carry-save trees, and the stage 5 rotator sums shifted copies of its operands in the same form.
Close to half of these cells are the XOR, XNOR and MAJ cells of the trees.
At the top, detection and the output FIFO take over half of the cells.
The counts per unit below are standard cells at synthesis, without the SRAMs and register files.
Registers are the flip-flops before the scan swap.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - registers
     - contents
   * - lane
     - FFT rotators of stages 1 to 4 (``u_fft.u_stage1`` to ``u_stage4``)
     - 21,263 (4,963 to 5,673 each)
     - 1,672
     - four products of a 17- to 20-bit difference by a 16-bit twiddle, four cycles deep
   * - lane
     - FFT rotator of stage 5
     - 4,400
     - 446
     - rotation by multiples of 45 degrees, products by 11,585 as shifted sums
   * - lane
     - FFT butterflies, stages 6 and 7, FFT control
     - 8,731
     - 1,619
     - the feedback delays after stage 2 are registers
   * - lane
     - power (``u_power``)
     - 3,095
     - 255
     - squares and the integration adder
   * - lane
     - spectrum, configuration, despreading, input registers
     - 2,852
     - 499
     -
   * - cancellation
     - generators (``g_generator[0]`` to ``[3]``)
     - 25,481 (6,358 to 6,385 each)
     - 1,628
     - four-lane despread sum, phasor table, complex product, four cycles deep
   * - cancellation
     - amplitude banks (``u_bank``)
     - 6,310
     - 2,048
     - two banks of eight 128-bit target slots and the generators' operand selection
   * - cancellation
     - residual side (``u_residual``)
     - 3,793
     - 989
     - word buffer, subtraction, write-back
   * - cancellation
     - configuration (``u_config``)
     - 2,806
     - 583
     - copies of the four lanes' codes
   * - cancellation
     - accumulation, sequencer, amplitude store
     - 3,017
     - 653
     -
   * - top
     - detection (``u_detect``)
     - 4,722
     - 709
     - sum of the four lanes' power and the sorted list of eight
   * - top
     - residual buffer (``u_residual``)
     - 2,439
     - 410
     - ports and read data of the four SRAMs
   * - top
     - output (``u_output``)
     - 2,230
     - 687
     - four 128-bit FIFO entries and the output register
   * - top
     - registers (``u_registers``)
     - 1,353
     - 430
     -
   * - top
     - gather, AXI, cube input, loader, sequencer, reset
     - 1,910
     - 653
     -

The lane and cancellation rows are from yosys ``stat`` on the synthesized netlists of lane-11 and cancel-09, in which every RTL instance keeps a module of its own (40,341 and 41,407 cells, 4,491 and 5,901 registers).
The top is synthesized flat, so its rows come from a hierarchical yosys synthesis of its RTL at 0c8eece with the flow's libraries, dont-use list and 943 ps ABC target.
That run gives 12,654 cells, 110 more than top-10's flat 12,544, because no logic is shared across unit boundaries.
Its registers per unit equal those of top-10's flat netlist counted by name prefix (2,889 in all).

The finished levels hold more cells than synthesis.
The table gives the cells that the flow removes and adds on the way, by origin, as ``make census`` (``scripts/census.py``) counts them in the finished layouts of the release 1.2 run at ``e877103`` (``lane-29``, ``cancel-28``, ``top-36``).

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - removed
     - hold buffers
     - repair buffers
     - port buffers
     - clock tree
     - tie cells
     - finished
   * - lane (``lane-29``)
     - 40,341
     - -2,732
     - 1,675
     - 1,137
     - 208
     - 476
     - 708
     - 41,813
   * - cancellation (``cancel-28``)
     - 41,407
     - -2,928
     - 2,435
     - 1,700
     - 689
     - 1,172
     - 289
     - 44,764
   * - top (``top-36``)
     - 12,355
     - -758
     - 2,585
     - 3,326
     - 405
     - 547
     - 2
     - 18,462

The removed cells are mostly synthesis buffers, which the flow takes out before placement.
In release 1.1 (``lane-19``, ``cancel-16``, ``top-18``) the three levels held 6,078, 8,402 and 6,515 hold buffers and finished at 46,129, 50,664 and 22,313 cells; the floorplan documents' sections Hold repair and Clock tree say what changed.
The ECO lane (``lane-eco-12``) keeps 37,609 cells of the frozen synthesis and adds 2,804 of the ECO logic, 106 boundary buffers, 1,693 hold buffers, 1,151 repair buffers, 208 port buffers, 495 clock tree cells and 708 tie cells: 44,774 in all.

Data flow
---------

Samples travel in channel-major order everywhere: channel 0 chirps 0 to 127, then channel 1.
A gate goes through runs 0 to ``P``, where ``P`` is ``PASSES``.
A run that finds no target ends the gate.

#. Run 0. The cancellation partition reads the gate from the residual slot and forwards it unchanged to all four lanes, one sample a cycle.
#. Each lane despreads, runs the FFT, writes the spectrum and integrates power. At channel 15 it sends the 128 final sums to the top, one a cycle.
#. The top adds the four lanes' sums, compares them with the run's threshold and keeps a sorted list of up to eight bins.
#. Gather. For channel ``r`` = 0 to 15 and each listed target ``k``, the top reads bin ``v(k)`` of channel ``r`` from the four lanes at once and writes the 128-bit result to entry ``16k + r`` of the amplitude store. At the start of the gather the top copies ``K``, the bins, the run and the gate into a target descriptor.
#. Output. The top reads the store back in target order and sends 16 beats a target. Run, gate and bins come from the descriptor.
#. Pass. If the run found targets and passes remain, each generator produces one target's contribution to one sample a cycle. The corrected sample is written back to the residual and streamed into the lanes, which start the next run.
#. Drain. After a run's last sample each lane flushes its FFT at one step a cycle, whatever the pass rate.

Arithmetic
----------

Every operation below is exact in integers.
``>>`` is an arithmetic shift right, which rounds towards minus infinity.
``sat_w(x)`` clamps ``x`` to the range of a ``w``-bit two's complement number.
Complex values are handled as (I, Q) pairs, and every rule applies to both parts.

Twiddle table
~~~~~~~~~~~~~

For ``t`` = 0 to 127, ``C[t] = floor(16384 cos(2 pi t / 128) + 0.5)`` and ``S[t] = floor(16384 sin(2 pi t / 128) + 0.5)``.
No entry lies on a tie.
The FFT uses ``W[t] = (C[t], -S[t])``, which is ``exp(-j 2 pi t / 128)`` scaled by 2^14, and the re-spread uses its conjugate ``(C[t], S[t])``.

A rotation of ``v`` by ``(c, s)`` to width ``w`` is::

    rot_w(v, c, s) = ( sat_w((v.i * c - v.q * s + 8192) >> 14),
                       sat_w((v.i * s + v.q * c + 8192) >> 14) )

With ``(c, s) = (16384, 0)`` it returns ``v`` unchanged, and with ``(0, -16384)`` it returns ``(v.q, -v.i)`` saturated, so trivial twiddles may be built without a multiplier.

Despreading
~~~~~~~~~~~

Lane ``l`` takes chirp ``n`` of each channel as ``x[n]`` and forms ``d[n] = x[n]`` where code bit ``n`` of lane ``l`` is 0, and ``d[n] = (sat_16(-x.i), sat_16(-x.q))`` where it is 1.
Negated -32768 becomes 32767.

FFT
~~~

The FFT is a radix-2 decimation-in-frequency transform over 128 points, built as seven single-path delay-feedback stages.
Stage ``s`` (1 to 7) has span ``D = 2^(7-s)``, takes values of ``15+s`` bits and gives values of ``16+s`` bits, so stage 7 ends at 23 bits.
With ``y`` the stage's input vector in time order, for each block starting at ``j0`` (a multiple of ``2D``) and each ``m`` = 0 to ``D-1``::

    a = y[j0 + m]
    b = y[j0 + m + D]
    y'[j0 + m]     = a + b
    y'[j0 + m + D] = rot_{16+s}(a - b, W[m * 2^(s-1)])

The sums and differences are exact in ``16+s`` bits. Only the rotation can saturate.
After stage 7, the value at time index ``i`` (0 to 127) is bin ``k = bitrev7(i)``.
The spectrum value is ``X[k] = sat_16((y7[i] + 64) >> 7)``, which is the transform divided by 128.

Spectrum
~~~~~~~~

A lane's spectrum is 16 channels by 128 bins of 32 bits, in FFT output order.
Output ``i`` of channel ``r`` goes into item ``i mod 4`` of word ``32r + i / 4``.
Channels 0 to 7 are in the first 256x128 macro and channels 8 to 15 in the second, at address ``32(r mod 8) + i / 4``.
A read of bin ``v`` looks up ``i = bitrev7(v)``.

Power and integration
~~~~~~~~~~~~~~~~~~~~~

For each output, ``p = X.i^2 + X.q^2`` as 32 bits unsigned (at most 2^31).
Integration keeps one 36-bit sum a bin: channel 0 replaces it with ``p``, channels 1 to 15 add ``p``.
At channel 15 the sum goes out on ``pwr_`` with its bin, in FFT output order.

Detection
~~~~~~~~~

The top forms ``T[v] = P0[v] + P1[v] + P2[v] + P3[v]`` in 38 bits.
Bin ``v`` is a candidate in run ``q`` when ``(T[v] >> 6) > THRESHOLDq``.
Candidates are ranked by ``T`` from largest, and by bin from lowest where ``T`` ties.
The first eight form the run's target list, and ``K`` is their number.

Re-spread and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass after a run with targets ``k`` = 0 to ``K-1`` uses the amplitudes ``A[k][l][r]``, the spectrum value of lane ``l`` at bin ``v(k)`` and channel ``r``.
For channel ``r`` and chirp ``n``::

    b[k]  = sum over l of ( A[k][l][r] where code bit n of lane l is 0, else -A[k][l][r] )
    t     = (v(k) * n) mod 128
    g[k]  = ( (b.i * C[t] - b.q * S[t] + 8192) >> 14,
              (b.i * S[t] + b.q * C[t] + 8192) >> 14 )
    x'[n] = sat_16(x[n] - sum over k of g[k])

``b`` is exact in 19 bits (four negated -32768 give +131072), each ``g`` in 19 and their sum in 22, so nothing but the final value saturates.
``x`` is the residual as stored, and ``x'`` is written back over it and sent to the lanes.

Schedule
--------

Cycle budget of the worst case (``K`` = 8 in every run, ``GENERATORS`` = 4, ``P`` = 3):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - run 0 stream
     - 2,048
   * - each pass stream, ``ceil(8/4)`` x 2,048
     - 4,096
   * - FFT drain after a run's last sample, 127 steps plus pipeline
     - at most 143
   * - loop from the last spectrum write to the first corrected sample at a lane input
     - at most 57 (the requirement allows 200)
   * - each pass, stream plus drain plus loop
     - 4,296
   * - final drain, detection and first gather reads before the next gate may enter
     - at most 165
   * - gate period, 2,048 + 3 x 4,296 + 165
     - 15,101, against the specification's 15,200

The gate period is the interval between the first samples of consecutive gates at the lane inputs.
A 1,024-gate frame then takes 14.6 ms at 1.06 GHz, against 20 ms.

Ordering rules that hold the schedule:

- The gather of a run starts only when the amplitude store is free, and then issues one read a cycle without a pause.
- Run 0 of the next gate starts once the previous gate has ended, either by a run with no target or by the final run's gather having issued its channel-0 reads, and once the next slot is loaded.
  A stalled output holds up the next gate only through the final gather, which waits for a free store.
- After a run's last sample every lane flushes its FFT at one step a cycle. The FFT clock enable follows the step, never the pass rate.
