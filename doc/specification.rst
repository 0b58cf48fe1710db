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
     - estimate
   * - top
     - ``cdm_top``
     - 1
     - ``clk``, ``axi_clk``
     - 9,000 cells, 4 SRAMs
   * - lane partition
     - ``cdm_lane``
     - ``u_lane0`` to ``u_lane3``
     - ``clk``
     - 25,000 cells, 5 SRAMs
   * - cancellation partition
     - ``cdm_cancel``
     - ``u_cancel``
     - ``clk``
     - 21,000 cells at four generators, 2 SRAMs

``GENERATORS`` is the only parameter, a parameter of ``cdm_cancel`` from 4 to 8.
A run with ``K`` targets takes ``ceil(K / GENERATORS)`` cycles a sample, so every added generator shortens runs of fewer than eight targets.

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
