First synthesis of the partitions
=================================

Both partitions were synthesized for 943 ps at the slow corner as soon as their
RTL had landed, to check the plan's cell estimates before sizing any outline.

Both came out far above the estimates. In the lane the five FFT rotators take
about 5,000 to 6,000 cells each, and in the cancellation the four generators
take about 6,700 each and the amplitude banks 6,300. With 4,479 and 5,969
registers, flops alone are about a tenth of the cells.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - registers
     - area with macros (um2)
     - estimate
   * - ``cdm_lane``
     - c8c26e0 with local RTL edits, SLVT allowed
     - 39,247
     - 4,296
     - 8,587
     - 25,000
   * - ``cdm_cancel``, ``GENERATORS`` 4
     - 6b1b495, SLVT allowed
     - 43,622
     - 5,862
     - 6,457
     - 21,000
   * - ``cdm_lane``
     - bd1702b, LVT and RVT only
     - 40,444
     - 4,491
     - 8,807
     - 25,000
   * - ``cdm_cancel``, ``GENERATORS`` 4
     - bd1702b, LVT and RVT only
     - 42,602
     - 5,969
     - 6,415
     - 21,000

Lines from the synthesis statistics (bd1702b)::

    40444 8.81E+03 cells                   cdm_lane
    42602 6.42E+03 cells                   cdm_cancel

The outlines were sized from these counts (see the floorplan document): the
lane grows from about 78 x 156 um to 96.8 x 191.2 um and the cancellation from
about 60 x 90 um to 146.0 x 90.2 um. The cancellation is already at the
smallest ``GENERATORS`` value, so that parameter cannot bring it nearer its
estimate. Cutting cells is a matter for the RTL, not for the flow.

Not checked: whether synthesis merged or dropped registers that the RTL means
to keep. The register counts above are those of the netlists.
