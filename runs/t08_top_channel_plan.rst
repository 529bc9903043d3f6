t08: the top placed on its new outline with a channel plan
==========================================================

The frozen RTL's top was placed on the 700 x 139.86 um die (flow of commit 0153fcd, 5 threads), with the first pass's partition views (run h12) standing in for the frozen partition's. The run decided how the top keeps its cells off the partitions, so that the legalizer's reach could come back from 200 um to the 27 um of the partition.

In the first pass, repair buffers on the top's long nets landed over the partitions and were legalized up to 69 um away at placement and 63 um at global route. The cause is in how the resizer places a repeater: on the straight line between the pins of the net, so any wire from the top region to a far stretch of the south channel or to an end of the strip passes over one or two partitions. The south channel itself was never full (3% of its rows were used).

We changed the flow as follows:

- The north channel registers (255, two stages for each head) and the second stage of the broadcast (51) are placed in the south channel before global placement. Stage 1 sits below the top region, one block a head, and stage 0 of each head halfway between its output pins and its stage 1 block. The stages are found from the netlist, by what feeds their D input.
- Global placement is kept out of the channels between `u_head0` and `u_head1` and between `u_head2` and `u_head3`, out of the north margin beside the top region and out of the end channels above the end pins.
- Every net whose straight wire would pass more than 10 um over a partition gets a buffer where it can turn, in the channel below the edge of the top region.
- Every port that switches is buffered, the ingress ports included, whose buffers stand in the new north margin.

The first try kept the end pins within 24 um of the south edge. Seven nets were left crossing, among them the top chains' last hops to the `scan_out` port buffers at the west edge, 24 um up, and repair strung 14 long-wire buffers diagonally across `u_head0` and `u_head1`:

::

   gateways: 21 buffers inserted, 4 nets left crossing
     crossing: _02296_
   cells over partitions: 95, deepest 39.6 um
   wire3500  BUFx6f_ASAP7_75t_L  232.90  51.73 depth 39.59
   max displacement           40.8 u

The end pins now stay within the south channel's 11 um, on M4 and M6 (102 stream pins at the east end, 39 test pins at the west end), and the second try left nothing crossing:

::

   channel registers: 306 placed in the south channel, 51 of them broadcast
   [INFO RSZ-0027] Inserted 282 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 92 BUFx2_ASAP7_75t_L output buffers.
   gateways: 7 buffers inserted, 0 nets left crossing
   cells over partitions: 5, deepest 1.2 um
   max displacement            2.4 u

.. list-table::
   :header-rows: 1

   * - placement
     - die (um)
     - legalizer reach (um)
     - largest move (um)
     - unbuffered ports
     - WNS / TNS (ps)
     - hold (ps)
     - utilization
   * - t07 (first pass)
     - 700 x 135.81
     - 200 x 130
     - 68.9
     - 273
     - +34 / 0
     - +14
     - 0.769
   * - t08, end pins to 24 um
     - 700 x 139.86
     - 27
     - 40.8
     - 0
     - +18 / 0
     - +4
     - 0.739
   * - t08
     - 700 x 139.86
     - 27
     - 2.4
     - 0
     - +15 / 0
     - +6
     - 0.739

Timing is at SS with ideal clocks and placement parasitics. The placed top has 18,590 standard cells besides its taps. `check_floorplan.tcl` and `check_bumps.tcl` pass on it (aspect 5.005, 18 rows in the north margin above each partition, SLVT 13.8%, chains of 766 flops), and the floorplan check fails on the first pass's database, which has no row above any partition.

Two pins remain over the slew limit at placement: setup repair removed the buffers of a 231 um net from the channel below `u_head2` to the east end (`place2738`, 396 ps against 320 ps). Repair at global route takes them up. Not run here: signoff's early check on this database.
