k01: reset copies taken as data, and flat timing below zero
============================================================

Two of the project's own checks changed on the way to release 1.2, and each was run on an input that must fail.

Reset copies taken as data
--------------------------

`checks/reset_data.py` (`make reset-data`) reads a level's RTL with Yosys, ties `test_mode` and `scan_en` low, flattens it and evaluates the netlist with 0, 1 and unknown values. For each reset port it finds the flops that the port clears between clock edges (an asynchronous clear in its fan-out, or a flop cleared from another such copy) and follows their outputs through logic. A flop of the same clock domain that takes such a copy into its next state must be cleared by it. Otherwise it could take the reset one edge before or after its neighbours, and the check lists it. Flops of another domain are crossings and are left to sign-off. Flops with no reset of their own are not judged. A missing file, a Yosys error, an unknown cell, a loop or a clock it cannot trace stops it with exit 2.

On the RTL of release 1.1 (`rtl/` at 9977232, the partition's files and the 1.0 top's, whose BIST link 1.1 did not change) it fails both levels, in 6.5 s:

::

   ing_rst_n: 10 flop bits cleared at once, 17 violations
     VIOLATION pucch_head u_frame.mode[2:0] takes u_ing_fifo.u_write_sync.q[3:0], u_ing_rst_core.stage2 as data (ing_rst_n)
     VIOLATION pucch_head u_frame.live[1:0] takes u_ing_fifo.u_write_sync.q[3:0], u_ing_rst_core.stage2 as data (ing_rst_n)
     VIOLATION pucch_head u_frame.sts_done takes u_ing_fifo.u_write_sync.q[3:0], u_ing_rst_core.stage2 as data (ing_rst_n)
     VIOLATION pucch_head u_frame.sts_start takes u_ing_fifo.u_write_sync.q[3:0] as data (ing_rst_n)
     ...
   pucch_head: 17 violations, FAIL
   trst_n: 43 flop bits cleared at once, 3 violations
     VIOLATION pucch_top u_bist_link.head_abort takes u_trst_core_sync.stage2 as data (trst_n)
     VIOLATION pucch_top u_bist_link.tap_alive_seen samples u_trst_core_sync.stage2 (trst_n)
     VIOLATION pucch_top u_bist_link.top_abort takes u_trst_core_sync.stage2 as data (trst_n)
   pucch_top: 3 violations, FAIL

The 17 registers of the framing logic are `mode`, `live`, `sts_done`, `sts_done_ok`, `block`, `index`, `symbol`, `elem_tag` and `elem_valid` through the ingress reset's synchronizer, and `current_bank`, `current_base`, `last_block`, `last_slot`, `older`, `newer`, `ring_base` and `sts_start` through the FIFO's write-pointer synchronizer alone. That synchronizer clears between edges and the read pointer at the next edge, so `fifo_valid` changes between edges as the ingress reset asserts. A first mend that gave only the framing logic a synchronized copy still failed, on 18 registers through the write-pointer synchronizer alone, so the FIFO's core side now takes the synchronized copy too (design review R33).

On the 1.2 RTL both levels pass, with no flop of either domain cleared at once by the ingress resets:

::

   ing_rst_n: 0 flop bits cleared at once, 0 violations
   pucch_head: 0 violations, PASS
   trst_n: 43 flop bits cleared at once, 0 violations
   pucch_top: 0 violations, PASS

The evaluator was compared with Icarus on both levels' netlists, with flops opened up as ports and four random input sets, and agreed on every output. A latch, an unknown kit cell, an RTL syntax error and a missing file each stop it with exit 2. At the top the partitions are black boxes, so a path from an at-once copy inside a partition out to top flops is not checked at either level. No output of the partition is reached combinationally from one in the current RTL.

Flat timing below zero
----------------------

`flow/flat_timing.tcl` failed only when a flat WNS was more than 10 ps below the top's own. It now also fails on any negative flat setup or hold slack, of the top's paths and of all paths. The compare step was run on made-up reports in a scratch folder, with every figure positive, then with the flat func FF hold at -5.9 ps beside the top's own 4.1 ps, then with the hold of all paths at -1.2 ps:

::

   flat_timing: flat timing has no negative slack and is within 10 ps of the top's own      (exit 0)
   FAIL func ff hold: flat WNS of the top's paths is -5.9 ps                              (exit 1)
   FAIL func ff hold: flat WNS of all paths is -1.2 ps                                    (exit 1)

Not run here: both checks on a routed 1.2 layout, which does not exist yet.
