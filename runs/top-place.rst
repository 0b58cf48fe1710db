Top placement at 943 ps
=======================

The top was placed on views of the partitions written from their placed databases (``lane-04`` and ``cancel-04``), so the partitions enter as LEF abstracts and one Liberty file a corner.
Clocks are ideal and wires are estimated from placement, so the figures are estimates.
The outline is 395.928 x 298.62 um, from the partitions' committed outlines.

The first run missed by 88 ps on the cube port.
All failing paths started at ``cube_valid``, which carries the port's 380 ps budget, and ended in the loader::

    cube_valid (input)   u_loader.frame_error_set$_SDFF_PN0_/D   -87.71
    cube_valid (input)   u_loader.ready_q$_SDFF_PN0_/D           -16.98
    cube_valid (input)   u_loader.in_gate$_SDFF_PN0_/D           -15.42

The ``cube_`` pins stand at the west end of the south edge, in the cube memory's order, while the loader's state is shared with the sequencer and the register file at the east end of the band.
The placer spread the loader between the two, so the worst path spent about 150 ps in repeated wire after six gates of framing logic.

We changed the loader twice:

- The last-beat compare is kept as a registered flag, and the frame error takes a second register before it reaches ``STATUS`` (``7b957a6``). The frame-error path closed, but ``ready_q`` then missed by 116 ps through a 250 ps wire to the slot state.
- The slot-free flags are registered, so that ``cube_valid`` meets only a select on its way to ``cube_ready`` (``27479e0``). A slot released in one cycle opens the stream one cycle later, which the bench's gate period does not show (14,991 cycles before and after).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold WNS, fast (ps)
     - overflow
   * - ``top-01``
     - ``b58e2ee``
     - -87.7
     - -122.4
     - -9.1
     - 0
   * - ``top-02``
     - ``7b957a6``
     - -115.6
     - -115.6
     - -3.5
     - 0
   * - ``top-03``
     - ``27479e0``
     - -48.7
     - -920.7
     - -4.9
     - 0

``top-03`` is 1.7 ps beyond the 47 ps (5% of the period) that we allow at placement.
Its failing endpoints are still ``ready_q`` and the gate-number registers ``slot_gate``, all from ``cube_valid`` and all long in wire.
The next step is an input register stage with a two-entry skid buffer on the cube port, or a region that holds the loader next to the ``cube_`` pins.
Timing repair after the clock tree has not been run, nor has hold repair.
