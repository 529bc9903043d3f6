r04: release 1.0, one make signoff from a clean checkout with the release bars
============================================================================

Commit 5e7df85 was cloned into an empty checkout with `build/` linked to an empty folder under /var/cache, and the run `make -j 2 THREADS=8 SIGNOFF_TOP_JOBS=8 SIGNOFF_FLAGS=--release signoff` started at 03:22. The run was not restarted and took no commit after it started, so every result below comes from 5e7df85. Since r03 the partition's power grid has changed (commit 92bfa13: the macro grid's halo is one row less at the SRAMs' south and north edges, so that the core's M5 straps reach the row rail below each SRAM stack), and the sign-off command runs with `--release`. The RTL, constraints and every other stage are the same as r03's.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - partition, synthesis to the start of detailed routing
     - 03:22 to 04:00
   * - partition, detailed route (8 threads)
     - 04:00 to 05:35, 0 markers
   * - partition, ECO func session and the early views
     - 05:35 to 05:48
   * - top, scan swap to the end of detailed routing, beside the partition's ECO route
     - to 06:39, 0 markers
   * - partition, ECO route of the whole design
     - 05:48 to 07:38, 0 markers
   * - partition, fill, stream and views; top, ECO, fill and stream on the final views
     - 07:38 to 07:50
   * - sign-off of the partition (`-j 4 --release`), beside the views and the top's sign-off
     - 07:45 to 08:47
   * - views and their checks; sign-off of the top (`-j 8 --release`) and the project's checks
     - views and their checks 07:50 to 08:15; the top's sign-off 08:15 to 09:11 (FAIL, see below); the project's checks from 08:47 (make -j 2 gave them the partition's slot), cut off when the machine's session ended
   * - the top's sign-off run again on the same build (`-j 6 --release`), and `make own-checks`
     - sign-off 10:03 to 11:24 (SIGNOFF PASS); own checks 10:03 to 11:59, all pass

Partition
---------

Through global routing the partition repeated r03 to the picosecond: setup -3 ps after the global route's repair, 430 and 55 shift hold buffers at the tree and at global route. The new grid changed the detailed route and from there every figure:

::

   ECO func: setup -0.5 ps, hold -2.5 ps, 0 slew and capacitance violations
   ECO func: 275 new or changed cells
   ECO shift: setup 4073.6 ps, hold -20.4 ps, 0 slew and capacitance violations
   ECO shift: 120 new or changed cells

The func session added 102 hold buffers (111 in r03) and the shift session 19 (20). The ECO's detailed route of the whole design ended with 0 markers after 1 h 50 min (1 h 29 min in r03, on a machine that was also running the top's layout). The final database reads +12 ps setup and +6 ps hold on the flow's extraction, at 62.6% utilization and 108,489 instances with fill. The stream found no joined wire path.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff run signoff/pucch_head.toml --out build/signoff/pucch_head -j 4 --release
   PASS  ir           2 of 2 items passed, 2505 s
   PASS  drc          3 of 3 items passed, 2700 s
   PASS  mutants      2 of 2 items passed, 3439 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_slot_cycles=62304 synth_cells=42887 die_area_um2=16744 core_area_um2=16669 cell_area_um2=7572.3 wire_length_um=2.4376e+05 power_mw=28.041 period_ns=1 setup_slack_ns=0.003441 hold_slack_ns=0.002293 timed_endpoints=46885 exceptions=16 excepted_endpoints=19564 max_delays_ns=13.034
   SIGNOFF PASS pucch_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04 (release bars)
   * - worst setup, func SS
     - +2.3 ps
     - +3.4 ps, `cfg_data[20]` to `cfg_data_q[20]_reg` (input budget)
   * - worst hold, shift FF
     - +3.5 ps
     - +2.3 ps, `u_corr_buf.g_macro[0].u_sram.wdata[53]_reg` to `u_cfg_bank.g_bank[1].g_block[3].symbols[67]_reg/SI`
   * - worst hold, func FF
     - +7.6 ps
     - +6.0 ps, `u_corr_buf.g_macro[0].u_sram.wdata[53]_reg` to the SRAM's data pin
   * - router markers, deck markers judged
     - 0, 0
     - 0, 0 (25,701 markers of rules that stock blocks also break; the deck ran on 37 of the die's 182 windows)
   * - power, IR drop
     - 28.04 mW, 0.386% (2.70 mV)
     - 28.04 mW, 0.212% (1.48 mV)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, survivors 14, 17 and 101 as in m01
   * - placed cells, utilization, wire
     - 49,688, 62.6%, 243,758 um
     - 49,681, 62.6%, 243,763 um

The record check compared 16 figures with `runs/signoff.csv` (r03's) and found each within 2%, so the file is unchanged. The sign-off command's own drop fell from 0.386% to 0.212% with the new grid. The bench's 12 runs took 93 s beside the top's sign-off (note: over 40 s makes gatesim and mutants slow); the check passes.

Top
---

The top was placed, given its tree and routed on the partition's views from before its ECO. Global route left -39 ps of setup on the report path from `u_rpt_tx.rpt_skid_valid_reg` to `rpt_data[4]_reg` at the east end (-1 ps in r03), with +10 ps hold; the path runs through three placement buffers and an INVx1 with a fanout of 9 and a 181 ps slew. The detailed route ended with 0 markers, and on the partition's final views the ECO found nothing to repair:

::

   ECO func: setup 7.2 ps, hold 4.3 ps, 0 slew and capacitance violations
   ECO func: 0 new or changed cells
   ECO shift: setup 842.0 ps, hold 4.3 ps, 0 slew and capacitance violations
   ECO: nothing to repair

The top's final database holds 122,944 instances at 74.1% utilization, with +7 ps setup and +4 ps hold on the flow's extraction.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

`signoff run signoff/pucch_top.toml --out build/signoff/pucch_top -j 8 --release` started at 08:15, while the partition's run (07:42 to 08:40) had not yet written its report. It ended at 09:11 with two failures:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail pucch_head: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 16.168, recorded as 128.33 (within 2.57)
   SIGNOFF FAIL pucch_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Diagnosis: the GDS that both runs name is the same file (equal SHA-256 in both reports' inputs), and the partition's report says PASS, so the top's run read the partition's folder before the partition's run had written its verdict. Without that run each partition counted no power of its own, which gave 16.2 mW, the top's alone, against the strip's 128.3 mW of r03's record. `signoff run --only levels` on the same build after 08:40 passed. In the Makefile `signoff-top` depended only on the views, so `make -j 2` started it as soon as the views were built. Fix: commit cc18f31 makes `signoff-top` depend on `signoff-head`.

The same command, run again on r04's build at 10:03 with the partition's passing folder in place (`-j 6`, at low priority beside run r05):

::

   PASS  mutants      2 of 2 items passed, 4275 s
   PASS  drc          3 of 3 items passed, 4881 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=62304 synth_cells=17770 die_area_um2=97902 core_area_um2=97517 cell_area_um2=2991.8 wire_length_um=2.2066e+05 power_mw=128.33 period_ns=1 setup_slack_ns=0.023121 hold_slack_ns=0.004274 timed_endpoints=17218 exceptions=17 excepted_endpoints=7224 max_delays_ns=33.035 die_aspect=5.005
   SIGNOFF PASS pucch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (`--record`)
     - r04 (release bars)
   * - worst setup, func SS
     - +21.2 ps
     - +23.1 ps, `u_rpt_tx.rpt_skid_valid_reg` to `rpt_data[6]_reg`
   * - worst hold, func and shift FF
     - +1.9 ps
     - +4.3 ps, `det_rpt_word[56]_reg` to the report queue SRAM's `wd_in[56]`
   * - clock latency, skew, port registers to the mean (SS)
     - 568 ps, 46 ps, 37.8 ps
     - 567.5 ps, 50.6 ps, 19.2 ps (0 of 135 over 50 ps)
   * - power of the strip, drop VDD and VSS
     - 128.3 mW, 1.019% (VSS)
     - 128.3 mW, 0.814% and 1.019%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - deck
     - 0 judged
     - 0 judged (286,472 markers of 18 rules that stock blocks also break; 196 of 980 windows)

The bench's 12 runs took 102 s at low priority beside run r05 (note: over 40 s makes gatesim and mutants slow); the check passes. `--record` cannot be combined with `--release`; the record check found every figure within 2% of `runs/signoff.csv`, which is unchanged.

Project's checks
----------------

`make -j 2` gave the project's checks a job slot only once the partition's sign-off had ended, at 08:47, and the run was cut off during the four-state simulation of the netlists when the machine's session ended. `make own-checks` then ran on r04's build from 10:03 at low priority; it reran no stage of the flow. Results, from `build/checks`:

::

   check_floorplan: pucch_head matches the plan     (8 chains of 1,147 and 1,148 flops; LVT 27.0%, RVT 67.0%, SLVT 6.0%)
   check_floorplan: pucch_top matches the plan      (4 chains of 761 and 762 flops; LVT 27.9%, RVT 60.6%, SLVT 11.5%)
   mode   corner check     own_wns   flat_wns    own_tns   flat_tns    all_wns
   func   ss     setup        26.8       26.8        0.0        0.0       19.6
   func   ff     hold         15.6       15.6        0.0        0.0       15.1
   shift  ff     hold         12.9       12.9        0.0        0.0       12.8
   flat_timing: PASS
   u_head3    VDD      0.563   1.259   1.618    2.023  108.0, 20.0
   ir_maps: PASS
   SCAN PASS: 8 of 8 outputs shift their chain                  (partition)
   SCAN FAIL: 7 of 8 outputs shift their chain                  (cut chain, required to fail at scan_out[3])
   SCAN PASS: 20 of 20 outputs shift their chain                (strip, 1,406 cycles, 1,748 s of simulation)
   XSIM PASS: 2 of 2 runs without unknown control outputs       (RTL and routed netlists)
   BIST PASS: 10 of 10 runs read the expected status            (routed netlists of the strip)
   BIST FAIL: 0 of 1 runs read the expected status              (wrong expected status, required to fail on head 1's done word)

The IR maps scale each level to the plan's 160 mW and add the top's drop at each placement to the partition's own map. The partition's share fell from 1.023% in r03 to 0.563% (limit 0.6%) with the grid of 92bfa13; the worst sum is `u_head3` VDD at 1.618% (2.023% at 1.25 times, limits 2.4% and 3%). Pictures in `doc/img/ir/`.

Not done in this record
-----------------------

- The run that the release commit f142333 gets from one `make signoff` is r05; this record does not give its result.
- Capture in scan mode is not simulated, and no test patterns are generated.
