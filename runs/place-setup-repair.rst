Setup repair at placement
=========================

Once SLVT was kept out of synthesis (see the record of the SLVT share), both
partitions missed setup at placement, because the stock placement stage only
repairs slew, capacitance and fanout. The lane missed on its ``scan_en`` tree
and the cancellation on one functional path.

Fix
---

A hook after the placement resize step runs ``repair_timing -setup`` on the
placed cells, with all three flavours available. The first version repaired to
zero slack, and detailed placement then took 6.6 ps back on the cancellation::

    worst slack max 1.69          (after repair, cancel-03)
    setup_wns_slow_ps -4.9        (after detailed placement)

The repair now keeps a 20 ps margin. It resized 260 cells in the lane (174 of
them to another flavour) and 6 in the cancellation, in about three minutes for
the lane.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - repair
     - WNS slow (ps)
     - TNS slow (ps)
     - SLVT
     - worst functional path (ps)
   * - lane-02
     - ``cdm_lane``
     - none
     - -46.6
     - -49,333
     - 0.0%
     - +80.9
   * - lane-03
     - ``cdm_lane``
     - margin 0
     - +10.9
     - 0
     - 0.3%
     - +80.0
   * - lane-04
     - ``cdm_lane``
     - margin 20
     - +18.4
     - 0
     - 0.4%
     - +80.8
   * - cancel-02
     - ``cdm_cancel``
     - none
     - -29.6
     - -397
     - 0.0%
     - -29.6
   * - cancel-03
     - ``cdm_cancel``
     - margin 0
     - -4.9
     - -34
     - 0.0%
     - -4.9
   * - cancel-04
     - ``cdm_cancel``
     - margin 20
     - +19.5
     - 0
     - 0.0%
     - +19.5

Remaining paths
---------------

The lane's worst paths run from the ``scan_en`` port to the SE pins of all
4,479 registers. The flow's SDC gives that port 630 ps of the 943 ps, so the
buffer tree has about 220 ps and the SE setup time alone is 66 ps. In the
functional mode the port is held at 0 and in the shift mode the period is
10 ns, so the paths matter only to the flow, but its repair works on them. In
lane-05, placed again after the keep-out strip's taps changed, they missed by
13.9 ps while every functional path kept 62.6 ps.

The lane's worst functional path starts at
``u_fft/u_stage5/g_diagonal.u_rotator/first_turn[0]``, whose QN drives 54
loads through one buffer, and ends at ``real_partial[60]`` after 12 cells
(OA21, AO21, XNOR2, MAJ, six XOR/XNOR): +80.8 ps.

The cancellation's worst path starts at ``u_sequencer/issue_channel[0]``,
which fans out to about 180 loads through three buffer levels (280 ps before
any logic), passes six gates of decoding in ``u_sequencer`` and four in
``u_store`` (INV, AND4, NOR2, AOI21), and ends at ``u_store/queue[3][6]``:
+19.5 ps after repair, -29.6 ps without it.

Not checked: hold, which is repaired after the clock tree, and timing with
extracted parasitics. Slacks here are at the slow corner with ideal clocks and
placement estimates.
