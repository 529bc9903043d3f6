r04: release 1.0, one make signoff from a clean checkout with the release bars
============================================================================

We cloned commit 5e7df85 into an empty checkout, linked `build/` to an empty folder under /var/cache, and started `make -j 2 THREADS=8 SIGNOFF_TOP_JOBS=8 SIGNOFF_FLAGS=--release signoff` at 03:22. The run was not restarted and took no commit after it started, so every result below comes from 5e7df85. Since r03 the partition's power grid has changed (commit 92bfa13: the macro grid's halo is one row less at the SRAMs' south and north edges, so that the core's M5 straps reach the row rail below each SRAM stack), and the sign-off command runs with `--release`. The RTL, constraints and every other stage are the same as r03's.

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
     - views and their checks 07:50 to 08:15; the top's sign-off from 08:15, with no verdict when this record was written; the project's checks from 08:47 (make -j 2 gave them the partition's slot)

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

`signoff run signoff/pucch_top.toml --out build/signoff/pucch_top -j 8 --release` started at 08:15. When this record was written no check of it had failed, and it was still running (r03's took 78 minutes, most of it in drc and mutants). Its verdict is not part of this record.

Project's checks
----------------

`make -j 2` gave the project's checks a job slot only once the partition's sign-off had ended, at 08:47. When this record was written:

- Scan shift of the partition: `SCAN PASS: 8 of 8 outputs shift their chain`; the chain cut in a copy of the partition fails at its own output alone (7 of 8 outputs pass), as it must.
- The strip's scan shift simulation (31 minutes in r03) was running; the floorplan checks, flat timing, the IR maps of the four placements, the four-state simulation and the BIST simulation had not run.

Not done in this record
-----------------------

- The top's release verdict and the project's checks above, which were still running.
- The IR maps are the check that the grid change of 92bfa13 was made for; the sign-off command's own drop of the partition (0.212%) is not the same figure, since the maps scale each level to the workload's 160 mW and add the top's drop at each placement.
