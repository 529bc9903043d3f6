r06: release 1.1, one make signoff at commit cc6f204
====================================================

Commit cc6f204 was cloned into an empty checkout with `build/` linked to an empty folder under /var/cache. `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release signoff` started there at 13:34. The run was not restarted and took no commit after it started. CI run c14 (commit ff696f6, which changes only run e06's record and the README) shared the machine at low priority from 14:08 to 14:41.

Result
------

::

   SIGNOFF PASS pucch_head: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pucch_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: bench_slot_cycles=62312 synth_cells=18431 die_area_um2=97902 core_area_um2=97517 cell_area_um2=3152.7 wire_length_um=2.3268e+05 power_mw=128.6 period_ns=1 setup_slack_ns=0.023268 hold_slack_ns=0.004108 timed_endpoints=17934 exceptions=17 excepted_endpoints=7620 max_delays_ns=33.035 die_aspect=5.005

Make ended at 18:43 with status 0 and wrote no `build/signoff/*.failed` file, so every project check on the ECO's netlists passed:

::

   check_gds_cells: build/pucch_top_eco/final.gds: one top cell, every cell defined once and equal to its source
   check_floorplan: pucch_head matches the plan; check_floorplan: pucch_top matches the plan
   flat_timing: flat timing is within 10 ps of the top's own
   ir_maps: PASS                                        (worst u_head3 VDD 1.615%, 2.019% at 1.25 times)
   SCAN PASS: 8 of 8 outputs shift their chain          (partition)
   SCAN FAIL: 7 of 8 outputs shift their chain          (cut chain, required to fail)
   SCAN PASS: 20 of 20 outputs shift their chain        (strip)
   XSIM PASS: 2 of 2 runs without unknown control outputs   (the 1.0 RTL, and the ECO's netlists)
   BIST PASS: 10 of 10 runs read the expected status
   BIST FAIL: 0 of 1 runs read the expected status      (wrong expected status, required to fail)

The ECO's views passed all 14 of their checks. The run took 5 h 9 min.

The four-state simulation of the RTL in `make eco-checks` reads the 1.0 RTL in `rtl/`, not the patched copy. After the run it was repeated on the patched copy in the same build:

::

   python3 checks/xsim.py --out build/checks_eco_rtl/xsim_rtl --replace rtl/top/pucch_top.sv=build/eco/src/rtl/top/pucch_top.sv --replace rtl/top/seq.sv=build/eco/src/rtl/top/seq.sv
   XSIM PASS: 2 of 2 runs without unknown control outputs

Timeline
--------

The plan is run e06's, from r05's timeline and e06's stage times.

.. list-table::
   :header-rows: 1

   * - step
     - planned
     - measured
   * - partition, synthesis to the end of the detailed route
     - 0:00 to 2:11
     - 13:34 to 15:30 (1:56), 0 markers
   * - partition, ECO and the ECO's route of the whole design, views
     - 2:11 to 3:47
     - 15:30 to 17:12 (3:38), 0 markers
   * - top 1.0, floorplan to the end of the detailed route on the partition's routed views
     - 2:16 to 2:56
     - 15:34 to 16:15 (2:41), 0 markers
   * - ECO netlist patch and first route
     - 2:56 to 3:56
     - 16:15 to 17:08 (3:34)
   * - ECO repair, shift-hold session and the repair's route
     - 3:56 to 4:38
     - 17:08 to 17:44 (4:10)
   * - ECO retime on the partition's final views, fill, stream and GDS check
     - 4:38 to 4:46
     - 17:44 to 17:50 (4:16)
   * - partition sign-off (`-j 4`)
     - 3:47 to 4:38
     - 17:12 to 18:03 (4:29)
   * - the project's checks on the ECO's netlists, three at a time
     - 4:46 to 5:35
     - 17:50 to 18:27 (4:53)
   * - ECO views and their checks
     - 4:46 to 5:00
     - 17:50 to 18:15 (4:41)
   * - ECO sign-off (`-j 10`), after the partition's verdict
     - 4:46 to 5:35
     - 18:03 to 18:43 (5:09)

The partition's route ended 15 min before r05's time, and the ECO chain reached its stream 30 min ahead of the plan. The ECO's sign-off waits for the partition's verdict, so it started at 18:03 and not at the ECO's stream (17:50). The run ended 26 min before the plan.

The partition
-------------

The partition's routed netlist, DEF, GDS, LEF and timing models are those of release 1.0. `python3 eco/compare_builds.py` compared them with r05's build of f142333:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in r05 (f142333)
     - SHA-256 in r06 (cc6f204)
     - comparison
   * - `final.v`
     - 84967eeb7d93d8108b6083cb72dcd2ca645944d200324f524f722de0860a52f9
     - the same
     - same bytes
   * - `final.def`
     - 975efa604800084a892907b2200ae96e4d857621e85999e6d835e6137b4e1920
     - the same
     - same bytes
   * - `final.gds`
     - 0e78fc29edae84f61288a120c3695b4babd8deda03cf71cb6c5bea73ae494604
     - 784c828e26b22378b3efa496a37b8f59dda0e79b6178474fe01abcc4621fbe8e
     - same apart from the stream's dates (185 date records)
   * - `pucch_head.lef`
     - 6bda94beded73bc1b797f49ed61ea0b3adf7a51a3aa5ffde0d54745ffef28d8d
     - the same
     - same bytes
   * - `pucch_head_ss.lib`
     - 2f16ba310ef21454213f47203d43df1a65afab0c7cdac6b305088deee0277eb3
     - f296d983f6a5fbee2aeb917dd74a5ff875e511dd3027b1d00771640ce1fa1c77
     - same groups, other order
   * - `pucch_head_tt.lib`
     - bceaa753cc0de502292ffec704c80d613ae811daaf1d9b9fb3c669330a3e2d06
     - the same
     - same bytes
   * - `pucch_head_ff.lib`
     - 912b474afa08a10645326df3f25749f94a3a862f1c5e74bc0b8cd88fe94da47b
     - 99be4868faa18f5c55b58c03e39ae8592d927896f9af24f54b7d9ba36926899f
     - same groups, other order

The SS and FF models hold the same lines as r05's. The model writer put the `timing()` groups of some pins in another order (for example the setup groups of one input against `clk` and `ing_clk`), as e06 found for the top's models. The script compares Liberty files with each group's contents sorted and GDS files with the date fields of each library and structure header set to zero. It was seen to fail on a model with one value changed in its last digit, on a GDS with one byte changed in a shape, and on a missing LEF.

Of the 88 figures in the partition's sign-off report, 87 equal r05's. The bench's run time differs (78 s against 68 s). The figures include setup +3.4 ps (func SS), hold +2.3 ps (shift FF), 28.04 mW, drop 0.212% (1.48 mV), mutants 28 of 30 and 19 of 20, coverage 100% and 100%.

The ECO
-------

The ECO's routed netlist and DEF have the same SHA-256 as e06's build of 34e1292, and the 1.0 top's routed database that it starts from (`build/pucch_top/routed.odb`) is byte for byte the one in e06's build, which r05 made:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in e06 and r06
   * - `pucch_top_eco/final.v`
     - 35af3224fb461520d45ca2e53da537ba12f6ae170437f74b4785da237270314d
   * - `pucch_top_eco/final.def`
     - 38a8dd5f3dcdcf87f8917f8d14deac0f0446dae3c8e58348069647e0c97a1766
   * - `pucch_top/routed.odb`
     - 7fd780c2d1979e5c1dc1fd96db139d13db207ab3e4c274785f656c01c7c95af8

Of the 101 figures in the ECO's sign-off report, 100 equal e06's to the last digit, so the figures in the README's 1.1 table stand for r06 too. The one that differs is the bench's run time (99 s against 111 s). The reports of the project's checks equal e06's apart from their run times.

The views describe the same layout as e06's, but several of their files differ from e06's in their bytes:

- The GDS files differ only in their dates.
- The partition's SPEF differs only in its `*DATE` line.
- The top's SPEF holds the same names in its name map, but numbers some fillers and repair buffers in another order. Its nets were not compared under that renumbering.
- The top's timing models put some `timing()` groups in another order, and give the cell's area as 46,508.590 against 46,508.594 um2. With the area line set aside, their groups are the same.

A byte-for-byte comparison of two builds' top views therefore fails.

The checks' lock
----------------

The clone lay in a scratch folder where the sign-off command finds no locked limits, so `lock` was not applicable at either level. In r05 it ran and passed. `signoff lock` in a clone of cc6f204 that lies where the command finds them gave:

::

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

A later release run should clone into that place so that `lock` runs inside the sign-off.

Not done
--------

- The bench runs took 78 s in the partition's sign-off and 99 s in the ECO's, beside other runs, against the 40 s that the command asks for. The check passes.
- `make eco-checks` still simulates the 1.0 RTL in four states. The patched copy passed the same runs in a separate command, shown above.
- Capture in scan mode is not simulated, and no test patterns are generated.
