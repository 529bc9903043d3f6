e01: ECO on the routed databases of run r01
===========================================

`flow/eco.tcl` was run by hand on copies of r01's routed databases (6 threads for the partition, 4 for the top), once in func and once in shift. It extracts the routed database, repairs slew (`repair_design`), setup by sizing and pin swaps, and hold, legalizes the new cells with every other cell locked, and routes the design again in detail.

Two tries to reroute only the touched nets failed: with guides on every net, and with guides on the touched nets alone, the detailed router's first pass routed the whole design again over the old wires (516,200 and 514,619 markers). The buffering move of `repair_timing` stopped with RSZ-0074 on a database read from disk. A first top trial that repaired hold up to the 10 ps margin put a BUFx2 on the `rpt_ready` fan-out and lost 54 ps of setup (-68 ps); hold is now repaired only where it fails.

.. list-table::
   :header-rows: 1

   * - level
     - edits
     - result
   * - partition
     - func: 1 buffer on `cfg_data_q[31]`, 3 cells sized up and 8 pin swaps (setup -12.4 to +1.9 ps on the estimate), 150 hold buffers; shift: 94 hold buffers
     - detailed route at 9 markers in its later iterations when this was written; not finished
   * - top
     - func: 5 cells resized and 1 buffer for slew, 3 cells sized up and 8 pin swaps (setup -14.7 to +6.6 ps on the estimate); shift: none
     - routed with 0 markers; shift hold -1 ps; 2 pins still over the slew limit; func timing after the route not yet read

Not yet done: the fill, extraction and sign-off of either ECO database, and the ECO stage inside a whole `make signoff`.
