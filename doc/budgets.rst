Port budgets
============

The block is built in two levels, and each partition is closed alone against a budget at every port.
A budget is the external delay that the partition's constraints put on a port group, counted from the mean clock arrival at the partition's own registers (``at_mean_arrival`` in the constraints).
The same rule holds at the top's pins, where the budgets are the specification's.
Every partition port is registered on its own side, so a partition needs only a clock-to-output or a setup time and a short wire at each port, and the budgets leave it most of the cycle.

The constraints are arranged as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - use
   * - ``constraints/<level>.sdc``
     - clocks, derates, drivers, loads and budgets of the functional mode, read by the flow with the scan enable left free, so that hold repair also covers the shift paths (at the top the flow cuts the paths from ``scan_mode``, which sign-off's functional mode holds low)
   * - ``constraints/<level>.func.sdc``
     - sign-off's functional mode: the same file with the scan enable held low by case analysis
   * - ``constraints/<level>.shift.sdc``
     - sign-off's shift mode: both clocks at 10 ns, the scan enable held high

Every level uses 28 ps of setup and 8 ps of hold uncertainty, derates of 5% early and late on cells and nets, and 10% on the SRAMs and register files, whose Liberty files have only a typical view.
Times in the constraints are in ps and loads in fF.

Top pins
--------

The budgets at the top's pins are the specification's. Every pin is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - clock
     - ``func``
     - ``shift``
     - note
   * - ``cube_*``
     - ``clk``
     - 380 ps
     - 4.0 ns
     -
   * - ``amp_*``
     - ``clk``
     - 425 ps
     - 4.0 ns
     -
   * - ``s_axi_*``
     - ``axi_clk``
     - 940 ps
     - 4.0 ns
     -
   * - ``rst_n``
     - ``clk``
     - 425 ps
     - 4.0 ns
     - our choice, see below
   * - ``axi_rst_n``
     - ``axi_clk``
     - 940 ps
     - 4.0 ns
     - our choice, see below
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``, chain 2 ``axi_clk``
     - 100 ps
     - 4.0 ns
     - test ports, see below

The specification sets no budget for the resets.
We time each reset as a synchronous input on its own clock and give it the largest budget of the other ports on that clock, 425 ps for ``rst_n`` and 940 ps for ``axi_rst_n``.
Both resets go straight into the first stage of the top's reset pipelines, so these budgets cost nothing.

The test ports carry no data in ``func``.
They get 100 ps there only so that no path is left untimed while the flow leaves ``scan_en`` free.
``scan_mode`` only gates the stream and AXI4-Lite outputs. Sign-off holds it low by case analysis in ``func`` and high in ``shift``.
Timed in the flow, it would add a path from a ``clk`` input to the ``axi_clk`` outputs that no budget can hold.
The flow cuts its paths with a false path instead of holding it low, because repair leaves a net under case analysis unbuffered and sign-off still judges that net's slew.
Chains 0, 1 and 3 to 12 are on ``clk`` and chain 2, the top's own ``axi_clk`` chain, is on ``axi_clk``.

``clk`` and ``axi_clk`` are both created on their pins with a common origin, and every path between them is timed.
The interface allows 20 ps of skew between the two clock pins (section Clock ports), so the uncertainty of paths between the two clocks is 48 ps for setup and 28 ps for hold, in both modes.

Figures for the derivation
--------------------------

The partition budgets are derived from the top floorplan (section Top floorplan), from the delay of a repeated wire, and from the register and logic on the top's side of each port.

The wire delay was measured with ``flow/cdm_top/wire_delay.tcl``.
It places an ``SDFHx4`` register, ``BUFx12f`` repeaters at most 150 um apart and a second ``SDFHx4`` in one row, estimates the wires from the platform's resistance and capacitance of one layer, and times the path at the slow corner with 5% derate.
The result is the data arrival at the capturing register plus its setup time:

.. list-table::
   :header-rows: 1

   * - length
     - M7
     - M4
   * - 100 um
     - 163 ps
     - 182 ps
   * - 200 um
     - 218 ps
     - 252 ps
   * - 300 um
     - 266 ps
     - 329 ps
   * - 400 um
     - 315 ps
     - 393 ps

Beyond the first 100 um, M7 adds about 0.5 ps/um and M4 about 0.7 ps/um.
The long top routes run on M7 over the lanes and on M4 to M6 in the channel below them, so we plan with these figures:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - symbol
     - value
     - meaning
   * - ``T``
     - 915 ps
     - period less setup uncertainty
   * - ``Q``
     - 100 ps
     - clock-to-output of a top register driving its first wire segment, slow corner
   * - ``S``
     - 55 ps
     - setup time of a top register at the end of a long wire, slow corner
   * - ``W(d)``
     - 0.6 ps/um x ``d``
     - repeated wire of length ``d``, between the M7 and the M4 figures
   * - ``M``
     - 20 ps
     - offset between the top's and the partition's clock arrivals at the two registers of a port path
   * - ``L``
     - per group
     - logic on the top's side between the pin and the register

The budgets then follow:

- an input fed by a top register: ``Q + L + W(d) + M``
- an output into a top register: ``W(d) + L + S + M``
- an input fed straight from a top pin: the pin's own budget ``+ W(d) + M``
- the sample stream, register to register between the two partitions: each side gets ``(T + W(d) + M) / 2``, so that the two partitions' shares and the wire fit one cycle together

Each result is rounded up to 10 ps.
What is left of ``T`` is the partition's own share, for its register and the wire from the pin to it.

Distances
---------

Distances are Manhattan lengths from a partition's pin group to the far end of the path in the top, taken from the placements in the top floorplan.
The top's own logic lies in the band east of the cancellation, and its registers are taken at the middle of that region.
For the lanes, the largest distance belongs to the farthest of the four placements, ``u_lane0`` for every group towards the top's logic and ``u_lane3`` for the sample stream.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - farthest
     - ``d``
     - nearest
   * - lane ``cfg_``, ``spec_``, ``pwr_``, ``rst_n`` to the top's logic
     - ``u_lane0``
     - 345 um
     - ``u_lane3``, about 60 um
   * - cancellation ``smp_`` pins to the lanes' ``smp_`` pins
     - ``u_lane3``
     - 200 um
     - ``u_lane1``, about 30 um
   * - top scan pins to lane scan pins
     - ``u_lane0``
     - 450 um
     - ``u_lane3``
   * - cancellation south edge (``cfg_``, ``rst_n``) to the top's logic
     -
     - 200 um
     -
   * - cancellation east edge (``tgt_``, ``amp_wr_``, ``amp_rd_``) to the top's logic
     -
     - 130 um
     -
   * - cancellation west edge (``res_``) to the residual SRAMs' registers
     -
     - 160 um
     -

Lane budgets
------------

One set of constraints serves all four lanes: each group takes its maximum delay from the farthest placement and its minimum from the nearest.
Each maximum is the larger of the rule above and the first placement of the top (next section) plus ``M``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 26 9 9 9 9

   * - ports
     - dir
     - top side
     - rule
     - placed
     - max
     - share
   * - ``rst_n``
     - in
     - reset pipeline register
     - 330
     - 503
     - 510
     - 405
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - in
     - register file register
     - 330
     - 461
     - 470
     - 445
   * - ``cfg_rdata``
     - out
     - read data register
     - 290
     - 123
     - 290
     - 625
   * - ``smp_*``
     - in
     - cancellation's sample register
     - 540
     - 367
     - 540
     - 375
   * - ``pwr_*``
     - out
     - detection's first register
     - 290
     - 355
     - 360
     - 555
   * - ``spec_rd``, ``spec_channel``, ``spec_bin``
     - in
     - gather register
     - 330
     - 390
     - 390
     - 525
   * - ``spec_data``
     - out
     - gather's amplitude register
     - 290
     - 227
     - 290
     - 625
   * - ``scan_en``, ``scan_in``
     - in
     - top pins
     - 390
     - 623
     - 630
     - 285
   * - ``scan_out``
     - out
     - top pins
     - 390
     -
     - 390
     - 525

All times are in ps, every minimum is 0 for inputs and -20 for outputs, and the share is ``T`` less the maximum.
For example, the rule gives ``cfg_wdata`` ``Q + W(345) + M = 100 + 207 + 20 = 327`` ps, rounded to 330, and ``pwr_sum`` ``W(345) + S + M = 207 + 55 + 20 = 282`` ps, rounded to 290.
The sample stream has ``(915 + W(200) + M) / 2 = (915 + 120 + 20) / 2 = 528`` ps, which we round to 540 on both partitions.
The scan ports have the top pins' 100 ps ``+ W(450) + M = 390`` ps both ways.

Cancellation budgets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 26 9 9 9 9

   * - ports
     - dir
     - top side
     - rule
     - placed
     - max
     - share
   * - ``rst_n``
     - in
     - reset pipeline register
     - 240
     - 177
     - 240
     - 675
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - in
     - register file register
     - 240
     - 225
     - 240
     - 675
   * - ``cfg_rdata``
     - out
     - read data register
     - 200
     - 144
     - 200
     - 715
   * - ``tgt_*``
     - in
     - sequencer and descriptor registers
     - 200
     - 143
     - 200
     - 715
   * - ``smp_*``
     - out
     - the lanes' sample registers
     - 540
     - 269
     - 540
     - 375
   * - ``res_rd``, ``res_wr``, ``res_addr``, ``res_wdata``
     - out
     - slot select, then the slot registers (``L`` = 250 ps)
     - 430
     - 490
     - 490
     - 425
   * - ``res_rdata``
     - in
     - read data register after the SRAM select
     - 220
     - 150
     - 220
     - 695
   * - ``amp_wr_*``, ``amp_rd_req``, ``amp_rd_addr``
     - in
     - gather and output registers
     - 200
     - 274
     - 280
     - 635
   * - ``amp_rd_valid``
     - out
     - FIFO count and entry clock-gate enables (``L`` = 80 ps)
     - 240
     - 294
     - 300
     - 615
   * - ``amp_rd_data``
     - out
     - FIFO entry registers
     - 160
     - 111
     - 160
     - 755
   * - ``scan_en``, ``scan_in``
     - in
     - top pins
     - 390
     - 488
     - 490
     - 425
   * - ``scan_out``
     - out
     - top pins
     - 390
     -
     - 390
     - 525

First placement
---------------

The rule above takes the top's register at the middle of its logic and every net as a single repeated wire.
The first placement of the top (section Top floorplan) showed where that falls short: the configuration and spectrum-request buses and the resets are broadcast to five partitions across the die, ``scan_en`` reaches every register of the top on its way, and a few groups pass logic on the top's side.
We measured, at the slow corner with ideal clocks and before timing repair, the latest arrival at every partition input over all four lanes, and the time from every partition output to its top register including that register's setup time.
The table column "placed" gives those figures plus ``M``.
Paths with that much slack are never shortened by timing repair, so the budgets take the larger figure, and the partitions still keep at least 285 ps.

Minimum delays
--------------

An input's minimum delay is the earliest change that the nearest placement can show at the pin.
The top register's clock-to-output at the fast corner is about 30 ps, the nearest wire is under 1 ps, and the top register may be clocked up to ``M`` before the partition's mean, which leaves about 10 ps.
We take 0, so that the partition's hold repair never counts on the top.

An output's minimum delay of -20 ps asks the partition to hold each output at least 20 ps after its mean clock arrival.
That covers a top register clocked ``M`` late, since its hold time at the fast corner is below zero (-3 ps for ``SDFHx4``) and the nearest wire adds nothing worth counting.

Loads at the partition pins
---------------------------

The top holds every pin to 150 ps of slew, and that includes the partition pins, whose drivers lie inside the partitions.
Each lane output group therefore carries the load of the largest net that it drives at the top in any of the four placements, and the lane's constraints hold its output pins to the same 150 ps.
The loads come from sign-off's extraction of ``top-10`` at ``0c8eece`` at the slow corner, wire and pins together:

.. list-table::
   :header-rows: 1

   * - lane outputs
     - largest net at the top
     - ``set_load``
   * - ``spec_data``
     - 7.9 fF (``u_lane1``)
     - 10 fF
   * - ``cfg_rdata``
     - 16.9 fF (``u_lane3``)
     - 20 fF
   * - ``pwr_*``
     - 9.8 fF (``u_lane0``)
     - 12 fF
   * - ``scan_out``
     - 9.4 fF (``u_lane1``)
     - 12 fF

Before this, every output carried 5 fF and only the Liberty limits held inside the lane.
In ``lane-11`` the ``spec_data`` output buffers stood up to 120 um from their pins, and the pins switched in up to 254 ps, which the top read as 21 slew misses at the lane pins in ``top-10``.
The cancellation's outputs kept 5 fF until ``top-14``, where ``smp_data[30]`` left the partition at 158 ps into 6.2 fF of top wire.
Its driver also carries 18 fF inside the partition, which the partition's own run never weighed against the top's limit.
The cancellation now gets the lane's treatment, with loads from sign-off's extraction of ``top-14`` at ``143fba5`` at the slow corner (wire alone, rounded up to allow for the pins) and the same 150 ps at its output pins:

.. list-table::
   :header-rows: 1

   * - cancellation outputs
     - largest wire at the top
     - ``set_load``
   * - ``smp_*``
     - 13.6 fF (``smp_channel[1]``)
     - 16 fF
   * - ``cfg_rdata``
     - 9.4 fF
     - 12 fF
   * - ``res_*``
     - 7.6 fF (``res_wdata[49]``)
     - 10 fF
   * - ``scan_out``
     - 4.8 fF
     - 6 fF
   * - ``amp_rd_*``
     - 3.4 fF (``amp_rd_valid``)
     - 5 fF

Shift mode
----------

In ``shift`` the clock runs at 10 ns and the functional ports keep their functional budgets, which are wire and register delays and do not scale with the period.
The scan ports get the top pins' 4.0 ns plus the wire to the farthest lane, 4.3 ns for inputs and outputs alike.

What the top must keep
----------------------

The budgets hold only while the top keeps the structure that they assume:

- every partition port meets a register in the top, with no logic between, except as listed here
- ``smp_`` goes from the cancellation straight to the four lanes
- ``res_rd`` and ``res_wr`` select, for each slot, between the cancellation and the loader, and that select drives the 139 slot registers of both slots through a buffer tree before ``res_addr`` and ``res_wdata`` reach them, which we count as 250 ps (a first placement of the top showed 510 ps from the pin to the slot register before timing repair)
- ``amp_rd_valid`` feeds the FIFO count and the entry clock-gate enables
- ``scan_en``, ``scan_in`` and ``scan_out`` run between the partitions and the top pins without a register

- every net of the top is held to 150 ps of slew, because the views' setup arcs do not grow with the input slew, so a slow edge at a partition pin would go unseen at the top

A change to any of these, or a partition outline or pin edge that moves a group farther than the distances above, needs the budgets derived again.

Timing views
------------

The top reads each partition as an abstract LEF and one Liberty file a corner, written by ``flow/cdm_top/views.tcl`` in one session for each corner.
The views are written from ``constraints/<level>.sdc`` with ``sdc_views`` set, which drops every port driver, because ``write_timing_model`` folds a driver into each arc from its port (25 ps on the clock pin).
The scan enable stays free in the views, so the top sees the scan arcs in both modes.
