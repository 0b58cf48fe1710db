Closure trials: slew and port skew
==================================

``top-10`` missed three things at the top: 66 pins over the 150 ps slew limit at SS, port skew of 65 ps against 47.15 ps, and the M4.W.3 markers of the ``tool:`` row.
These trials went after the first two at their causes.
Each ran from copies of the previous results, so only the stages whose inputs changed were built again.
Thread counts were those of ``make signoff``: six for the lane and eight for the top.

Lane outputs
------------

Most of the slew misses at the top were the lanes' ``spec_data`` pins and the wires that they drive.
The top-level nets are short (7.9 fF at most, from sign-off's SS extraction of ``top-10``), so the slew came from inside the lane.
In ``lane-11`` each ``spec_data`` output buffer stood beside the spectrum SRAMs, up to 120 um from its pin on the lane's south edge, and the pin switched in up to 254 ps.
The lane's own sign-off passed, because only the Liberty limits held inside the lane.

``446499d`` gave each lane output group the load of the largest net it drives at the top and held the lane's output pins to the top's 150 ps (see the port budgets document, section Loads at the partition pins).
``lane-12`` showed that this alone does nothing: placement repair leaves a port's own net alone, the output buffers stayed where they were, setup and hold came out exactly as in ``lane-11``, and the pins got slower under the larger load.
``21877b6`` moves an output buffer that stands more than 20 um from its pin next to the pin, after placement repair, and repairs the wire before it.
``lane-13`` moved 39 buffers and passes the lane's electrical check.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - worst output pin at SS
     - setup, SS
     - hold
     - lane verdict
   * - ``lane-11``
     - ``d3bb21c``
     - 254 ps (``spec_data[22]``, with 5 fF)
     - +33.2 ps
     - +5.9 ps
     - PASS
   * - ``lane-12``
     - ``446499d``
     - 341 ps (``spec_data[22]``)
     - +33.2 ps
     - +5.9 ps
     - FAIL, electrical
   * - ``lane-13``
     - ``21877b6``
     - under 150 ps
     - +57.7 ps
     - -0.9 ps at FF, one scan link
     - FAIL, see below

``lane-13`` failed on two other items:

- Hold of -0.92 ps at FF on one scan link (``u_fft/u_stage5/g_diagonal.u_rotator/imag_partial[0][33]`` to ``u_power/pwr_sum[12]``), which routing took 16 ps from after the flow's 15 ps repair.
- 81 ps of TT clock slew at ``u_spectrum/data_item[1]``, which the tree builder had hung on a leaf 111 um away.

``3050bf7`` raises the lane's hold margin to 20 ps and moves the far-sink step, written for the top in ``0c8eece``, into the common tree hook for the lane and the top.
No trial ran at that commit. Its first lane is the one in ``make signoff``.

Top clock tree
--------------

The other slew misses at the top were 16 clock leaf buffer inputs.
The tree builder drives each register region's leaf buffers straight from the region's last H-tree buffer, and in ``top-10`` one such net spread over 147 um to 12 leaf buffers, 222 ps at ``clkbuf_leaf_0_clk_regs/A``.
The macro tree reached ``u_lane0/clk`` through 136 um of M4, 173 ps.

``3c550f7`` gives every group of up to four leaf buffers within 30 um a ``BUFx12`` of its own, on every net of the register tree that drives leaf buffers, so that every leaf keeps the same depth.
Each partition clock pin gets a repeater every 60 um of wire.
On ``top-10``'s tree database the worst clock-pin slew estimate fell from 225 to 110 ps.

``top-11`` (``a5619e3``, on ``lane-11``'s and ``cancel-09``'s views), sign-off's timing checks only::

    fail slew/func/SS: 39 pins over; worst wire7040/A 0.2278 ns (at most 0.15), u_lane1/spec_data[22] 0.2277 ns
    fail port_skew/func/SS/clk: 0.063392 ns (at most 0.04715), u_cube_input.beat_data[34]$_DFF_P_/CLK at 0.6059, mean 0.5425; 54 of 316 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-10``
     - ``top-11``
   * - slew pins over 150 ps at SS
     - 66
     - 39
   * - clock pins among them
     - 16 (up to 222 ps)
     - 0
   * - setup, func, SS
     - +7.4 ps
     - +15.1 ps
   * - hold, worst corner
     - +1.5 ps
     - +3.5 ps
   * - port skew, SS
     - 62.0 ps
     - 63.4 ps

Of the 39 pins, all but five are ``lane-11``'s ``spec_data`` outputs and the buffers behind them, which ``lane-13`` mends.
The others were ``amp_gate[8]`` and ``amp_gate[9]`` (155 and 158 ps, output buffers far from their pins) and three buffers within 5 ps of the limit.
``f1096fc`` applies the lane's output buffer rule at the top as well.

Port skew
---------

Port skew did not improve.
Sign-off measures each port register's clock arrival against the mean of all 2,704 ``clk`` registers, and the cube input stage came late.
Two buffers that the tree builder's own wire repair had put between one region's H-tree buffer and some of the cube input leaves gave them 56 ps more than the rest, and ``f1096fc`` takes such buffers out of the register tree before the groups are built.

The tree's estimate at the slow corner after that change still shows the cause.
The level-3 buffers all switch within 6 ps of each other, but the wire from a region's buffer to its farthest group runs up to 133 um and takes up to 37 ps, and the slower edge at that group's input adds more.
The cube input stage lies along the south edge, far from the H-tree's branch points, so its registers average 30 to 35 ps after the mean and reach 49 to 62 ps, depending on placement.
The gated subtrees (``u_output.g_entry`` and the thresholds, 574 registers) come 25 to 95 ps early and pull the mean down.

Four remedies were tried on the tree stage alone and judged by that estimate. Each made things worse:

.. list-table::
   :header-rows: 1

   * - remedy
     - cube input registers, latest
     - other effect
   * - none (``f1096fc``)
     - +49 to +62 ps
     -
   * - late groups fed one level nearer the root
     - not reached
     - hold repair stopped at its buffer limit (RSZ-0060), -119 ps at ``u_registers.data_q``
   * - a twin of the region's buffer for each group beyond 40 um
     - +60 ps
     - the twins loaded the level-2 nets, 25 ps on every region
   * - the region's buffer moved to the centre of its groups
     - +59 ps
     - the mean moved 9 ps later
   * - ``CTS_CLUSTER_SIZE = 10`` (165 clusters, four H-tree levels)
     - not reached
     - hold repair stopped at its buffer limit, -77 ps at ``u_registers.data_q``

None of them is committed.

``make signoff`` at ``a3001e3`` (``lane-14``, ``cancel-10``, ``top-13``, on ``f1096fc``'s tree) brought the skew down to 48.4 ps::

    fail port_skew/func/SS/clk: 0.048363 ns (at most 0.04715), u_cube_input.beat_data[35]$_DFF_P_/CLK at 0.5923, mean 0.5439; 12 of 316 port registers over

Every one of the 12 hangs on the group buffer ``clkbuf_group10562`` at (38, 2), which ``clkbuf_3_0_0_clk_regs`` at (92, 82) drives over 134 um.
A fifth remedy put each group buffer farther than 80 um from its driver halfway along the wire (seven groups in ``top-14x``, the tree stage on ``top-13``'s placement).
The tree estimate's mean arrival fell from 576.6 to 574.0 ps, but hold repair then stopped at its buffer limit again::

    [INFO RSZ-0032] Inserted 3973 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

That change is not committed either.
Port skew stays open in ``signoff/pending`` at 48.4 ps.
A fix has to shorten the last wire of the far regions without moving the arrival of the registers that talk to them, or move the port registers' leaves as a set.

Slew after routing
------------------

In ``make signoff`` at ``a3001e3`` the lane's output rule and the top's own output buffers cleared every earlier slew miss, and two new ones came from routing.

``lane-14`` failed only this::

    fail slew/func/SS: 1 pins over; worst cfg_rdata[16] 0.1501 ns (at most 0.15)

A ``BUFx2`` 13 um from the pin drove its 20 fF; the flow's own final report read 150.07 ps.
``143fba5`` makes every port buffer at least ``BUFx4`` (110 of the lane's).

``top-13`` had 22 pins over at SS (24 at FF), all on one net: a ``BUFx12f`` that placement repair had put in to drive 34 gate inputs within about 11 by 18 um.
Its output switches in 47 ps and the far inputs see up to 161.5 ps, so most of the slew is in the routed wire.
The flow's global-route report had no slew miss and its final report has these 22, so detailed routing made the net far more resistive than the estimate.
This is left for a repair stage on the routed database, which the top does not have yet; it stays in ``signoff/pending``.

The cancellation partition does not use the output rule, and ``cancel-10`` repeats ``cancel-09`` (48,651 cells, setup +14.7 ps, hold +2.6 ps, SIGNOFF PASS).
