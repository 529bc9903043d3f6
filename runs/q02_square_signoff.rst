q02: near-square derivative, full build and sign-off
====================================================

The derivative `pucch_top_square` was built from the synthesis of 1.1's patched RTL to GDS in `build/pucch_top_square` (`make square` at commit bebcbe9 with the stream fix below), beside the partition of the same build, whose sign-off ran again on its re-streamed GDS (SIGNOFF PASS, 29 checks). `signoff run signoff/pucch_top_square.toml --record -j 8` gave **SIGNOFF PASS pucch_top_square** with 29 checks (`lock` among them; frozen, antenna, rebuilt, faults and record not applicable), and its 15 figures are in `runs/signoff.csv`. This was one build on a working checkout, not a release run.

.. image:: ../doc/img/pucch_top_square_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func SS
     - hold, FF
     - notes
   * - placement (estimate)
     - +132 ps
     - +5 ps
     - 3,537 um2 of cells in the band
   * - global route, after repair
     - +7.0 ps
     - +9.2 ps
     - no overflow, M2 15.6% used
   * - detailed route
     -
     -
     - 0 markers, 29 min on 8 threads
   * - ECO on the partition's final views, extracted
     - +31 ps
     - +4 ps
     - no edit
   * - sign-off
     - +25.5 ps
     - +3.7 ps
     - shift hold +3.7 ps (FF)

Sign-off's worst paths:

::

   setup func  SS +0.0255 ns  rpt_ready -> rpt_data[36]_reg
   hold  func  FF +0.0037 ns  sum_wr_data[9]_reg -> u_sum_buf.u_sram1.u_mem
   hold  shift FF +0.0037 ns  sum_wr_data[9]_reg -> u_sum_buf.u_sram1.u_mem

Both worst paths are the strip's kind: the report stream's input budget at the east end, and the write data into a sum buffer SRAM at FF. Other figures: slew margin 59.5 ps (`north_energy[134]_reg/SI`), port registers within 24.0 ps of the mean clock arrival (limit 50 ps), clock skew 40.2 ps, 127.8 mW (macros 120.6 mW, estimates), static drop 0.948% (6.63 mV, limit 1.8%), mutants 86.7% and 85.0%, coverage 99.80% and 99.66%, `slot_cycles` 62,312, 140,155 um of wire, 0 DRC violations in the judged windows.

Two faults of the first build
-----------------------------

- The tree's delay buffers and their nets came out with the same names (`clk_delay_registers2269` was a buffer and a net). The SPEF reader then took the nets' internal nodes for pins of the buffer (STA-1652, 150 lines), sign-off's `parasitics` found two nets without parasitics, and Yosys refused the netlist in `equiv`, `structure`, `crossings` and `power` (a trial run on a copy, `--only layout,timing,logic,goals`). `square/cts.tcl` now names every net it makes apart from its buffer, and the tree was built again.
- The stream placed both MX partitions 121.5 um below their places (extent down to y = -115.29 um), and sign-off's `lvs` failed with `u_head2` and `u_head3` not at their places. KLayout counts a relative LEF path from the DEF's folder, found no LEF for the partition and placed a stand-in without a size, which only matters for a mirrored copy. The derivative's stream now names the partition's LEF in full, and the stream log no longer warns "Macro not found". The views' GDS check, which now reads each copy's orientation, fails on the first stream and passes on the second. The strip's stream has the same warning, harmless for its R0 copies, and is unchanged.

The project's checks
--------------------

`make -j 3 square-checks` passed every check (reports in `build/checks_square`):

- Floorplan: the derivative's plan (300 x 309.42 um, 92,826 um2, aspect 0.970; channels 9.456 um; end channels 7.488 and 7.44 um; margins 6.21 um with 18 rows beside each partition; band 54.0 um; 0 partition pins off their edge), utilization 0.780, four chains of 798, 797, 798 and 797 flops, Vt mix LVT 24.9%, RVT 66.0%, SLVT 9.2%. The partition's floorplan passes as before. `square/check_plan.tcl` on the strip's layout reports 290 departures.
- Flat timing (own and flat equal, margin 10 ps): func SS setup +79.3 ps, func FF hold +15.3 ps, shift FF hold +12.6 ps at the top's own paths.
- IR maps of the four placements over the derivative's bumps, with the frame test (`make ir-maps-frame` catches every wrong mirror on every placement):

.. list-table:: Summed drop at 160 mW and 0.70 V, percent; the partition's own share 0.567% (VDD) and 0.517% (VSS)
   :header-rows: 1

   * - placement
     - VDD, at 1.25 times
     - VSS, at 1.25 times
     - worst point, die (um)
   * - `u_head0` R0
     - 1.220, 1.524
     - 0.954, 1.192
     - (15.8, 264.3) VDD
   * - `u_head1` R0
     - 1.153, 1.442
     - 1.026, 1.283
     - (262.7, 201.7) VDD
   * - `u_head2` MX
     - 1.083, 1.353
     - 0.979, 1.223
     - (15.8, 89.3) VDD
   * - `u_head3` MX
     - 1.131, 1.414
     - 0.918, 1.148
     - (262.7, 107.7) VDD

- Scan shift of all 20 outputs (8 of 8 of the partition, the cut chain failing at its own output alone), four-state simulation of the patched RTL and of the netlists (2 of 2 runs each), BIST of all 19 macros through the TAP (10 of 10 runs, the wrong-status run failing as it must), and the stream's check of one top cell with each cell defined once.

`make square-views` built the derivative's views, and all 14 of their checks passed: the LEF (419 signal pins, north 140, south 138, east 102, west 39), the GDS with the MX copies, the models at SS, TT and FF, and both SDC files.

The ECO's repair and the partition's model
------------------------------------------

A make in the fresh checkout rewrote the partition's early models in the e06 build, with the FF model's groups in another order, and reran the 1.1 ECO's repair there, which gave another repaired database than r06's. To find whether the model's order was the cause, the repair and its shift-hold session ran twice from r06's routed database and extraction, once with r06's FF model and once with the new one (8 threads): both gave r06's repaired database byte for byte. The order does not change the repair. The rerun in the e06 build started from that build's own routed database, which is not r06's (SHA-256 26acf3c7 against b13307d3), although the ECO's final netlist and DEF of both builds are equal.

Not run here: a release run from a clean checkout, and a fresh build of 1.0 and 1.1 for `make compare-release`.

The views were built with the views scripts of the working tree at that time, which commit 55574f1 then committed unchanged in their rules; they were not built again after that commit.
