q01: near-square derivative through global route
===============================================

The first layout of the near-square top (`square/square.mk`, build folder `build/pucch_top_square`) on the partition's views from before its ECO, taken through placement, the clock tree and global route to judge the floorplan before any detailed route. The build's partition is run e06's, which is release 1.0's.

.. image:: ../doc/img/pucch_top_square_placed.png

The partitions stand in two rows, `u_head0` and `u_head1` R0 in the north row and `u_head2` and `u_head3` MX in the south row, with the band between them. The sum buffer's two SRAMs face each other across the middle of the band and the report queue's SRAM faces the stream pins at the east end. Placement keeps the top's cells in the band (both rows are blocked for global placement), and they gather between x = 95 and 280 um, around the sum, detection and report logic. The west half of the band holds the TAP, scan and BIST logic and the west partitions' channel registers.

A first pass put the sum buffer's east SRAM at x = 163.008 um, where its east edge fell on an M5 strap of the grid, and pdngen dropped 55 vias onto the macro's M4 rails (PDN-0110). The SRAMs now stand at the strip's phases of the M5 pitch (MY at 2.352 um, R0 at 0.32 um past a multiple of 2.7 um), and the grid log has no PDN-0110 line.

Global route (`square/route.tcl`, after repair):

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        423352    65948     15.58%      0 / 0 / 0
   M3        712794    64180      9.00%      0 / 0 / 0
   M4        617138    60061      9.73%      0 / 0 / 0
   M5        583909    18758      3.21%      0 / 0 / 0
   M6        469335    32654      6.96%      0 / 0 / 0
   M7        418637       65      0.02%      0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func SS
     - hold, FF
     - slew and capacitance
   * - placement (estimate)
     - +132 ps
     - +5 ps
     - pass
   * - clock tree
     - +9 ps
     - +8 ps
     - pass
   * - global route, after repair
     - +7.0 ps
     - +9.2 ps
     - 0 violations
   * - global route, shift session
     - +839 ps
     - +10 ps
     -

The worst setup paths at SS run from `rpt_ready` (550 ps input budget against the registers' mean clock arrival) through its port buffer, two hold buffers and the report skid's select to `rpt_data[*]_reg`, as in the strip. The tree (`square/cts.tcl`) clocks the partitions' pins at 287 to 297 ps and their registers at 539 to 549 ps, and the top's 3,228 registers at a mean of 542.1 ps (527.1 to 565.9 ps), behind eight delay buffers on the registers' hub.

Not judged here: detailed routing, extraction, the project's checks and sign-off.
