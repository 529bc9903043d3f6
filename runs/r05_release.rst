r05: release 1.0, one make signoff at commit f142333
====================================================

Commit f142333 was cloned into an empty checkout with `build/` linked to an empty folder under /var/cache, and `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=8 SIGNOFF_FLAGS=--release signoff` started at 10:03. The run was not restarted and took no commit after it started. Since r04 (commit 5e7df85) only the Makefile has changed: the top's sign-off waits for the partition's (commit cc18f31, the cause of r04's first top verdict, see `runs/r04_release.rst`), and `make picture` copies the IR maps. No input of any layout stage changed, and until 12:10 the run shared the machine with the top's second sign-off and the project's checks on r04's build, both at low priority.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - partition, synthesis to the end of the detailed route
     - 10:03 to 12:14, 0 markers
   * - partition, ECO and the ECO's route of the whole design
     - 12:14 to 13:41, 0 markers
   * - top, floorplan to the end of the detailed route
     - 12:19 to 12:59, 0 markers
   * - partition, fill, stream and views; top, ECO, fill and stream on the final views
     - 13:41 to 13:50
   * - sign-off of the partition (`-j 4 --release`)
     - 13:45 to 14:36
   * - sign-off of the top (`-j 8 --release`), after the partition's verdict
     - 14:36 to 15:46
   * - the project's checks, beside both sign-off runs
     - from about 13:50 to 15:03

Result
------

::

   SIGNOFF PASS pucch_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pucch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_slot_cycles=62304 synth_cells=17770 die_area_um2=97902 core_area_um2=97517 cell_area_um2=2991.8 wire_length_um=2.2066e+05 power_mw=128.33 period_ns=1 setup_slack_ns=0.023121 hold_slack_ns=0.004274 timed_endpoints=17218 exceptions=17 excepted_endpoints=7224 max_delays_ns=33.035 die_aspect=5.005

No `build/signoff/*.failed` file was written, so the project's checks passed too:

::

   check_floorplan: pucch_head matches the plan; check_floorplan: pucch_top matches the plan
   flat_timing: flat timing is within 10 ps of the top's own
   ir_maps: PASS
   SCAN PASS: 8 of 8 outputs shift their chain          (partition)
   SCAN FAIL: 7 of 8 outputs shift their chain          (cut chain, required to fail)
   SCAN PASS: 20 of 20 outputs shift their chain        (strip)
   XSIM PASS: 2 of 2 runs without unknown control outputs   (RTL, and routed netlists)
   BIST PASS: 10 of 10 runs read the expected status
   BIST FAIL: 0 of 1 runs read the expected status      (wrong expected status, required to fail)

Comparison with r04
-------------------

The synthesis netlists, the routed netlists (`final.v`) and the routed DEF files of both levels have the same SHA-256 in r04 and r05; the GDS files have the same lengths and differ in 1,110 bytes (partition) and 1,344 bytes (top), below 1.7 MB into each file, which fits the dates that a stream writes into each cell's header; they were not compared cell by cell. The partition's sign-off figures are r04's to the last digit (setup +3.4 ps, hold +2.3 ps, 28.04 mW, drop 0.212%), and so are the top's (setup +23.1 ps, hold +4.3 ps, 128.3 mW, drop 1.019%). The reports of the IR maps and of flat timing are identical files. The README's figures, taken from r04, are therefore r05's.

The run took 5 h 43 min, against about 6 h for r04's layout and its first sign-off: the partition's ECO and its route took 12:14 to 13:41 (2 h 3 min in r04, 05:35 to 07:38).

Not done
--------

- The bench runs took more than 40 s beside the other runs (the check passes).
- Capture in scan mode is not simulated, and no test patterns are generated.
