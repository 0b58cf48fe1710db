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
   * - ``top-04``
     - ``bf345f2``
     - +53.8
     - 0.0
     - -21.1
     - 0

``top-03`` was 1.7 ps beyond the 47 ps (5% of the period) that we allow at placement, still on ``ready_q`` and ``slot_gate`` from ``cube_valid``.

For ``top-04`` every ``cube_`` input goes straight into a register of a new input stage (``d36a2ac``), and ``cube_ready`` comes from a register that looks one beat ahead, so the port meets only flops.
A two-entry skid buffer was not needed, because the loader never refuses a beat that the registered ready has let in.
The top was placed on the views of the routed partitions (``lane-06``, ``cancel-05``), with placement repair as in the partitions and ``scan_en`` timed for hold only.
Its worst path now runs between the register file and the AXI4-Lite front end, with 53.8 ps to spare, and no endpoint fails.
The hold figure is before the clock tree and its repair.
