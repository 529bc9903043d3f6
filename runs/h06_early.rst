h06: first early signoff run of the partition
=============================================

`signoff run signoff/pucch_head.toml --early build/pucch_head/placed.odb` on the h04 layout passed lock, the tap rule and exceptions, and failed sdc and constrained:

::

   fail crossings/func: clk to ing_clk: no bound on the paths to u_ing_fifo.g_entry[0].entry[12]_reg/SI, ...
   fail load/func: ing_ready: 4 fF (above 0 and at least 10)
   fail input_delay/shift: bist_abort, bist_start, cfg_addr[0] and 120 more: no [[timing.port]] gives input_ns

The false path into the SI pins (h03) left the scan hops that pass between `ing_clk` and `clk` without any bound. In func the SDC now gives every path into an SI pin the crossings' bound, `set_max_delay 1000 -ignore_clock_latency` with no hold check, in place of the false path.

The other two failures are in the configuration rather than the SDC: the partition's port entries cover func and `*` only. The ingress ports need entries of their own (900 ps against the pin, 4 fF), and shift needs entries for the 5 ns budget, before the early run can pass.

The same layout showed the partition's timing model with 10,930 fF on `scan_en`. The port is held by case analysis in func, so neither port buffering nor `repair_design` touched its net of 9,200 SE pins. Placement now releases `scan_en` and `test_mode` from case analysis while ports are buffered and nets repaired, and the model shows 1.2 fF.

.. list-table::
   :header-rows: 1

   * - item
     - h04
     - h07
   * - `scan_en` pin capacitance in the model
     - 10,930 fF
     - 1.2 fF
   * - cell area after placement
     - 9,822 um2
     - 9,882 um2
   * - WNS / TNS
     - -4 / -7 ps
     - -4 / -7 ps
