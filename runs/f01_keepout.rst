f01: read-bus keep-out made soft
================================

The first floorplans put a strip at 30 % maximum density beside each macro's pin edge, to leave the read bus room. Detailed placement then failed on an early netlist with the partition's ports and four macros:

::

   [WARNING DPL-0004] Placed in rows check failed (624).
   [ERROR DPL-0033] detailed placement checks failed.

All 624 cells were end taps of the rows between the stacks, two per row, standing inside the strips. The detailed placer takes a partial blockage as a hard one, so it rejects the fixed taps there while it moves every other cell out. The strips are now soft blockages, which keep global placement out of them and let the taps and later repair buffers stay. A hard 1.08 um halo stays around each macro.

.. list-table::
   :header-rows: 1

   * - keep-out
     - check_placement
   * - 30 % partial blockage
     - 624 failures
   * - soft blockage
     - clean
