Design review
=============

The architecture was reviewed twice before design work, by readers who had only the requirements and the plan.
Each finding below came with a failing case. The fix went into the plan and into our specification, the fifth column names the test or run that must show it holds, and the last one gives its result in the runs of ``make signoff`` (``lane-07``, ``cancel-06``, ``top-06``).
Run names are those of the testbench (``+test=NAME``), described in the verification plan.
Where a test has not yet passed on the design, the verification plan and ``signoff/pending`` say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 16 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - With a live cube stream and no idle state, every configuration write is refused, and a burst that straddles a gate start leaves the lanes with different codes.
     - serious
     - ``ENABLE`` (0 after reset) lets gates in. ``BUSY`` stays high until the gates inside have left. Configuration writes are refused with ``SLVERR`` while either is set.
     - ``config``
     - passes in the bench of every level (full sign-off of ``lane-07``, ``cancel-06`` and ``top-06`` by ``make signoff`` at ``e7d0acd``)
   * - R2
     - A synchronous reset never reaches registers behind a closed clock gate, so pass count, list valid bits and FFT control keep their power-up values.
     - serious
     - Every clock-gate enable is forced on while its level's reset is asserted.
     - gate-level simulation from random and all-ones starts; four-state reset simulation
     - four-state reset check passes; gate-level runs pass at every level (``lane-07``, ``cancel-06``, ``top-06``)
   * - R3
     - A reset in mid-gate, or a short or missing ``cube_last``, shifts the gate framing for good.
     - serious
     - A gate is exactly 512 beats ending with ``cube_last``. A mismatch drops the partial slot, sets ``FRAME_ERROR`` and resynchronises.
     - ``stalls_framing``, ``resets``
     - passes (bench, as R1)
   * - R4
     - An AXI transfer accepted just before ``rst_n`` falls never completes, or is applied after reset. ``axi_rst_n`` alone can raise a phantom request in the core domain.
     - serious
     - The front end answers a transfer in flight at core reset with ``SLVERR``. The register file ignores requests while the AXI domain is in reset. Minimum reset lengths cover a transfer between the clocks.
     - ``resets``
     - passes (bench, as R1)
   * - R5
     - A later gain table cannot be reached through the top, which decodes only codes, thresholds and pass count.
     - serious
     - A 32-word window per lane, forwarded with its full address, unused words reading 0, under the same refusal rule.
     - ``config``
     - passes (bench, as R1)
   * - R6
     - A stalled output sends one run's amplitudes labelled with the next run's bins, and run and gate taken from live counters are wrong even without a stall.
     - serious
     - A descriptor (``K``, bins, run, gate) is copied at the start of the gather and released with the last output beat. The store is held until then.
     - ``backpressure``
     - passes (bench, as R1)
   * - R7
     - A clock gate that follows the pass rate doubles the FFT drain and pushes the gate period to 15,482 cycles.
     - moderate
     - Each lane flushes at one step a cycle after a run's last sample. The FFT clock enable follows the step.
     - ``workload`` (``FIGURE gate_cycles``)
     - 14,991 cycles against 15,200
   * - R8
     - The cancellation partition has no input for the targets' bins, ``K`` or pass start.
     - moderate
     - A ``tgt_`` port group carries start, ``K`` and the bins. Run and gate stay in the top, because the partition does not use them.
     - port list of ``cdm_cancel`` in the interface document
     - stated; ``tgt_`` carried in every bench run
   * - R9
     - The lane cannot start at 52% in 75 x 150 um with its macros.
     - serious
     - Lane about 78 x 156 um, die about 357 x 271 um, utilisation as cells, taps and macros over the core, derived again from the first synthesis.
     - floorplan check in CI
     - floorplan check passes in CI; lane 53.3% after routing (``lane-07``)
   * - R10
     - A write in the first cycles after reset can reach lane 0 while its reset pipeline still holds it, and ``cube_ready`` cannot drop in time on assertion.
     - serious
     - Every ready stays low until a reset-done flag from the deepest reset stage. On assertion ``cube_ready`` and the AXI readies are gated by their own domain's reset as first sampled, so a port takes no transfer after the first low sample of that reset. Assertion and release latencies are stated in cycles.
     - ``resets``
     - passes (bench, as R1)
   * - R11
     - Lane port budgets taken only from the farthest placement make hold repair count on wire delay that the nearest lane lacks.
     - moderate
     - Each lane port group takes its maximum delay from the farthest placement and its minimum from the nearest.
     - flat timing at the fast corner, all four lanes
     - flat timing on ``top-06`` at the fast corner: hold -26.0 ps on 312 endpoints, the five worst on the top's own input ports (``cube_data``, ``cube_gate``); lane ports were not among them, and the rest were not read
   * - R12
     - A 2% top share of IR drop is too thin for the lane row, while most of the partitions' 1% goes unused.
     - moderate
     - Partitions 0.5% and top 2.5%. Bumps at most 50 um apart per rail, each modelled as its pad on the M9 straps.
     - ``signoff`` ir at every level
     - fails: lane 1.24%, cancellation 0.61%, top 3.81% from the bump array (``signoff/pending``)
   * - R13
     - For 4 to 7 generators the worst-case pass is the same, so raising the count could look like logic added for size.
     - moderate
     - None. The sizing rule stays, because a run with ``K`` targets takes ``ceil(K / GENERATORS)`` cycles a sample, so every generator shortens runs of fewer than eight targets.
     - cell count at the first synthesis; ``targets_k`` (pass cycles for ``K`` from 1 to 8)
     - cells 41,901 at synthesis at 4 generators (``cancel-06``); ``targets_k`` passes
   * - R14
     - A final run that finds no target has no gather, so the rule for when the next gate may enter is undefined.
     - minor
     - A run that finds no target ends the gate at once.
     - ``zero``
     - passes (bench, as R1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 16 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - S1
     - The cube stream carries no gate number. After a missing ``cube_last`` two gates are lost but one error is seen, and every later target is reported at the wrong range.
     - serious
     - ``cube_gate`` is added to the cube stream, stored with the slot and sent as ``amp_gate``. An early ``cube_last`` is itself the resynchronisation point.
     - ``stalls_framing``
     - passes (bench, as R1)
   * - S2
     - Output reads and generator reads meet on the amplitude store's one read port after a 30-cycle output stall, and one reader gets the other's entry.
     - serious
     - Generators have priority. Output reads are answered with ``amp_rd_valid``, in order, and the top keeps at most four outstanding.
     - ``backpressure``
     - passes (bench, as R1)
   * - S3
     - Clearing ``ENABLE`` while a second gate is loaded or half loaded lets software change the codes under that gate, or blocks configuration for good.
     - serious
     - ``ENABLE`` acts only at gate boundaries, so a started gate is loaded whole. ``BUSY`` covers both slots, a partial load included.
     - ``config``
     - passes (bench, as R1)
   * - S4
     - Skew between the ``clk`` and ``axi_clk`` ports is not covered by any timing check, and 10 ps already exceeds the hold uncertainty.
     - moderate
     - The interface states a maximum port skew of 20 ps, and the constraints add it to the uncertainty of paths between the two clocks.
     - ``signoff`` timing of ``cdm_top`` in ``func``
     - top sign-off on ``top-06``: setup met; hold -18.1 ps on clk to axi_clk paths at the slow corner (``signoff/pending``)
   * - S5
     - A core reset between the AW and W handshakes makes the front end answer before the W handshake, and the old data is later paired with the next address.
     - serious
     - A write is accepted only when AW and W are both valid, with both readies in the same cycle.
     - ``config``, ``resets``
     - passes (bench, as R1)
   * - S6
     - Run 0 waiting for a free amplitude store pushes the gate period to 15,328 cycles.
     - serious
     - Run 0 no longer waits for the store. The gather waits for a free store and then runs without a pause, and run 0 may start once the final gather has issued its channel-0 reads.
     - ``workload`` (``FIGURE gate_cycles``)
     - 14,991 cycles against 15,200
