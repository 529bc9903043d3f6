r07: release run of the near-square derivative at commit 655aecd
================================================================

Commit 655aecd was cloned into an empty checkout under /work, where the sign-off command finds the locked limits, with `build/` linked to an empty folder under /var/cache. `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release release-square` started there at 09:04:05 and ended at 11:58:35 with status 0, after 2 h 54 min. The run was not restarted and took no commit after it started. Beside it ran a development layout of later RTL at low priority (its first detailed route was stopped by the kernel's out-of-memory killer at 10:17, the largest process at that time, and the release run lost nothing) and CI run c17 from 10:05 to 10:45.

Result
------

::

   SIGNOFF PASS pucch_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pucch_top_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_slot_cycles=62312 synth_cells=18431 die_area_um2=92826 core_area_um2=92655 cell_area_um2=2946.2 wire_length_um=1.4015e+05 power_mw=127.83 period_ns=1 setup_slack_ns=0.025546 hold_slack_ns=0.003682

Both runs passed `lock` (0 of 66 locked files missing or changed) and applied the release bars. No `build/signoff/*.failed` file was written, so every project check on the derivative passed:

::

   check_gds_cells: build/pucch_top_square/final.gds: one top cell, every cell defined once and equal to its source
   check_floorplan: pucch_head matches the plan; check_floorplan: pucch_top matches the plan   (the derivative's plan)
   flat_timing: PASS                                    (func SS setup +79.3 ps, func FF hold +15.3 ps, shift FF hold +12.6 ps at the top's paths; all paths +19.6, +15.1 and +12.6 ps)
   ir_maps: PASS                                        (worst u_head0 VDD 1.220%, 1.524% at 1.25 times; frame 0.000% for every placement)
   ir-maps-frame: every placement fails in each of the three wrong mirrors
   SCAN PASS: 8 of 8 outputs shift their chain          (partition)
   SCAN FAIL: 7 of 8 outputs shift their chain          (cut chain, required to fail)
   SCAN PASS: 20 of 20 outputs shift their chain        (derivative)
   XSIM PASS: 2 of 2 runs without unknown control outputs   (patched RTL, and the netlists)
   BIST PASS: 10 of 10 runs read the expected status
   BIST FAIL: 0 of 1 runs read the expected status      (wrong expected status, required to fail)

The derivative's views passed all 14 of their checks. The bench runs took 44 s in the partition's sign-off and 41 s in the derivative's, against the command's 40 s, and the check passed with that note.

Every figure of the sign-off equals run q02's: the partition's setup +3.4 ps, hold +2.3 ps, 28.04 mW and drop 0.212%, and the derivative's setup +25.5 ps, hold +3.7 ps, 127.83 mW and drop 0.948%. The IR report repeats q02's table to the last digit.

The partition built from RTL
----------------------------

Run x01 had copied release 1.0's partition in. Here the partition was built from RTL, and it is release 1.0's, byte for byte where the builds can be compared:

::

   python3 eco/compare_builds.py --only pucch_head --check build runs/r06_sha256.txt
   pucch_head/final.v          same bytes
   pucch_head/final.def        same bytes
   pucch_head/final.gds        same apart from the stream's dates
   pucch_head/pucch_head.lef   same bytes
   pucch_head/pucch_head_ss.lib  same bytes
   pucch_head/pucch_head_tt.lib  same groups, other order
   pucch_head/pucch_head_ff.lib  same bytes
   COMPARE PASS

The partition's own typical model still comes out with its groups in another order (README, Open in 1.1). The hand-off views sort them.

The derivative's files, SHA-256:

::

   0963871b0beb765e2b6f51a9af7c3cb7977834093d8fae97032372bd16b72518  pucch_top_square/final.v
   a13544cf71a7de38d0532bbcbe5fdf8ce877aa4c07923a261e3b2a2426fa90bd  pucch_top_square/final.def
   c1e111cebedf8a216773aac249568bcd46a7e7e3f4d2e838063df981cb1b478c  pucch_top_square/final.gds

Timeline
--------

Planned (plan, Near-square derivative) against measured, from the start of make:

.. list-table::
   :header-rows: 1

   * - step
     - planned
     - measured
   * - partition, synthesis to the end of the detailed route
     - 0:00 to 2:00
     - 0:00 to 1:00 (routed 10:04:23)
   * - partition, ECO and its route, views
     - 2:00 to 3:40
     - 1:00 to 1:59 (models 11:03:11)
   * - derivative, synthesis of the patched RTL and scan, beside the partition
     - 0:00 to 0:15
     - 0:00 to 0:01
   * - derivative, floorplan to the end of the detailed route on the partition's routed views
     - 2:00 to 3:00
     - 1:02 to 1:25 (routed 10:28:59)
   * - derivative, ECO on the partition's final views, fill, stream
     - 3:40 to 4:00
     - 1:59 to 2:02 (stream 11:06:00)
   * - partition sign-off (`-j 4`)
     - 3:40 to 4:30
     - 1:59 to 2:30 (verdict 11:34:14)
   * - derivative's project checks, three at a time
     - 4:00 to 4:50
     - 2:02 to 2:27
   * - derivative sign-off (`-j 10`), after the partition's verdict
     - 4:30 to 5:20
     - 2:30 to 2:54 (verdict 11:58:35)

Every step took about half its plan. The plan was made from the timings of earlier machines. On this one the partition's synthesis to the end of its detailed route took 1 h 0 min, against 2 h 11 min in r05, and its ECO with the ECO's route 56 min against 1 h 27 min.

Not run: the strip's top, which this target does not build; the partition's own typical model was not compared beyond its sorted groups.
