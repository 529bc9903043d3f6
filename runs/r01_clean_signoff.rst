r01: the frozen RTL through `make signoff` from a clean checkout
================================================================

We cloned the repository at commit cda5a72 into an empty tree, linked `build/` to an empty folder under /var/cache, and ran `make signoff` (8 OpenROAD threads, sign-off with `-j 4`). Both levels went from RTL to GDS in one pass: the partition from 04:58 to 06:59, the top from 07:00 to 08:05, and then the views, the sign-off command on both levels and the project's checks. It is the first whole layout of the frozen RTL at both levels, and the first with the flow fixes of runs h13, t08 and t09 (chains by domain, shift hold after global routing, the top's own tree, the north margin, the channel plan and the end pins on M4).

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells after synthesis
     - 43,251 (9,198 flops)
     - 17,777 (3,160 flops)
   * - utilization after placement
     - 59.0%
     - 73.8%
   * - func hold buffers after the tree
     - 3,688
     - 573
   * - shift hold buffers after the tree and after global routing
     - 533 and 53 (first pass trial 8,957)
     - 13 and 1
   * - setup at global routing, flow estimate
     - -36 ps
     - -27 ps
   * - detailed route, markers after the last iteration
     - 0 (14,119 in the first)
     - 0 (6,310 in the first)
   * - final, flow's extraction: setup / hold
     - -12.4 / -0.0 ps
     - -14.7 / +0.0 ps
   * - slew over 320 ps, flow's report
     - none listed at the driver
     - 7 driver pins, worst 361 ps

Partition sign-off
------------------

::

   SIGNOFF FAIL pucch_head (not signed off): 24 passed; failed: gatesim, rtl, electrical; open: slack, record
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 40 pins over; worst _59754_/A 0.3484 ns (at most 0.32)
   OPEN  slack        41 of 45 items passed
           fail setup/func/SS: -0.01239 ns, u_corr.b_swap_reg/QN to u_corr.delay_b_im[19]_reg/D; 3 of 18745 endpoints miss
           fail output_setup/func/SS: -0.009502 ns, cfg_data_q[31]_reg/QN to scan_out[1]; 1 of 51 endpoints miss
           fail hold/func/FF: -9.6e-05 ns, u_corr_buf.g_macro[2].u_sram.wdata[32]_reg/QN to ...u_mem/wd_in[32]
           fail hold/shift/FF: -0.005374 ns, u_corr.u_scale.held[41]_reg/QN to ...square[43]_reg/SI; 3 of 27997 endpoints miss

`gatesim` and `rtl` passed every item of their own and failed only because their rows in `signoff/pending`, written for run s04, had nothing left under them. The register match now holds for every register (the lanes' arrays are mapped to words before synthesis), and the gate-level runs pass with the reset guard of R21. Routing (0 markers, so the 2.16 um gap between stacked SRAMs is clear), drc (no judged marker), crossings, lvs, equivalence, macros, grid, power (28.1 mW) and IR drop (0.212% against 0.6%) passed, as did the bench, coverage (100% of lines and branches) and mutants (28 of 30 and 19 of 20).

Three classes are left at the partition, all small:

- Setup misses by 12.4 ps in the correlator's stage B (`b_swap` and `b_keep` through the operand swap, a 20-bit adder and the result select into `delay_b_re`, `delay_b_im` and `bq_im`, 28 gates). It read -36 ps at global routing and -7 ps after the tree.
- `cfg_data_q[31]_reg` drives its functional loads and the end of chain 1 from an SDFHx1 QN pin, with 22 fF and a 282 ps slew at the driver. Its 40 load pins are the 40 slew misses, and the same net misses the output budget of `scan_out[1]` in func by 9.5 ps. The flow repairs the partition at global routing with no slew margin.
- Hold misses by 0.1 ps at one SRAM data pin in func and by 5.4 ps on 3 chain hops in shift, at FF.

These are what the ECO stage on the routed database is for; its first application is run e01.

Top sign-off
------------

::

   SIGNOFF FAIL pucch_top (not signed off): 7 passed; open: crossings, slack, electrical, levels, record
   OPEN  slack   fail setup/func/SS: -0.017733 ns, rpt_ready to rpt_data[24]_reg/D; 11 of 6942 endpoints miss
   OPEN  electrical   fail slew/func/SS: 7 pins over; worst place2814/Y 0.3613 ns
   OPEN  crossings    fail reset/rst_n: rst_n, u_trst_sync.stage2_reg: matches no crossing that an earlier entry has not taken

Every other check of the top (equiv, lvs, routing with 0 markers, macros, parasitics, corners, exceptions, constrained, clocks, sdc, rtl, power, ir, gatesim, grid, structure, placement, drc) failed only on a stale row of `signoff/pending`, and bench, coverage and mutants passed. The crossing entry now names `trst_n` alone, and `--only crossings` passes on r01's netlist. The project's own checks of r01 had not finished when this record was written.
