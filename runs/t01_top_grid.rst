t01: top grid and north margin
==============================

The first grid at the top stopped in pdngen:

::

   [WARNING PDN-0178] Remaining channel (1.7280, 133.7540) - (293.8720, 135.5490) on M7 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The top's core then reached into the 2 um north margin, where the partitions cut the top's M7 straps into slivers that no M8 strap of the same rail crosses. Dropping the top's M7 straps and stacking vias from M6 to M8 failed everywhere instead, because M6 and M8 are both horizontal and their straps never cross:

::

   [WARNING PDN-0178] Remaining channel (0.0000, 0.2610) - (675.0000, 13.0980) on M6 for nets: VDD

The fix has two parts. The top's core now ends at the partitions' north edge, so the margin holds no rows and no grid, only the ingress wires. The top's M7 straps came back at half the partition's pitch (5.4 um), so that every 9.5 um channel between partitions holds a pair. The grid then built without a channel warning.

The first placement on that floorplan failed in detailed placement (``DPL-0036``, 272 cells). Port buffering had put an input buffer at every ingress port, and with no rows in the margin the nearest legal site lies beyond the placer's reach. A top port wired straight to a partition pin now gets no buffer, since the partition buffers the pin itself.

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - core to the die's north edge, M7 at 10.8 um
     - PDN-0179 on M7 in the north margin
   * - no top M7, M6 to M8 stacks
     - PDN-0179 on M6 everywhere
   * - core to the partitions' edge, M7 at 5.4 um
     - grid built
   * - with ingress ports buffered
     - DPL-0036, 272 buffers unplaced
   * - ingress ports left to the partitions' buffers
     - placed (t02)

Whether signoff accepts a top port whose first buffer is inside the partition is not checked yet.
