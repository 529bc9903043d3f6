h02: lane count from the first synthesis
========================================

The complete partition was synthesized at the RTL's default of eight lanes and again at five, with the same script and settings (`make synth-head LANES=...`).

.. list-table::
   :header-rows: 1

   * - LANES
     - instances
     - flops
     - cell area (um2)
     - SLVT share
   * - 8
     - 56,923
     - 11,110
     - 8,008
     - 10.2 %
   * - 5
     - 46,074
     - 9,675
     - 6,544
     - 10.4 %

Both counts are far above the plan's 23,000, because the correlator, the configuration banks and the ingress FIFO hold about 6,000 flops between them whatever the lane count. Five is the smallest count the search schedule accepts and the nearest to the planned size, so the flow takes `LANES` = 5, which is also the RTL's default now. Later RTL brought the partition to 43,750 instances at five lanes.

Six and seven lanes were not synthesized. Each lane costs about 3,600 instances, so both would be further from the plan.
