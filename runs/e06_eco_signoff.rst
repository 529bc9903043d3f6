e06: the 1.1 ECO passes sign-off
================================

The ECO stages of `eco/eco.mk` ran with `make eco-views` (8 threads) at commit 34e1292 in the `build/` of run e05. That build already held the netlist patch and the first route from the scripts of 444c11c, whose content 34e1292 keeps, so the route's stamp matched and make started at the repair. The repair, its shift-hold session, the repair's route, the retime on the partition's final views, fill, stream, LEF and views then ran with all three fixes of e05. The sign-off command ran on the result with `--record`:

::

   signoff run signoff/pucch_top_eco.toml --out build/signoff/pucch_top_eco -j 6 --record

`make eco-checks` ran the project's own checks on the ECO's netlists alongside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - minutes
   * - netlist patch, first route (kept from e05)
     - 2,071 cells added, 925 removed; 4,261 nets routed, 0 markers of their own, 138 clock-spacing markers on untouched nets; setup -143.6 ps
     - (5 and 55 in e05)
   * - repair, without the case analysis on `test_mode` and `scan_en`
     - 320 slew and capacitance violations before; 44 buffers, 2 cells resized, 2 widened start cells restored; setup +24.1 ps and hold +1.8 ps on estimates
     - 4
   * - shift-hold session after the repair
     - 35 buffers before the patch's scan hops, worst shift hold +1.8 ps (a 1.0 path)
     - 2
   * - repair's route
     - 392 nets (63 repaired, the shift-hold nets and their neighbours), 0 markers of their own, 140 on untouched nets, 4 neighbours moved
     - 36
   * - retime on the partition's final views, its shift-hold session and route
     - no edit: setup +23.3 ps, hold +1.8 ps, 0 slew and capacitance violations, 0 buffers
     - 4
   * - fill, stream, GDS check, LEF
     - one top cell, 223 structures, 376 cells each defined once and equal to their source
     - 4
   * - views and their 14 checks
     - all pass
     - 13
   * - sign-off (6 jobs)
     - SIGNOFF PASS
     - 70

The two markers that the repair's route adds on untouched nets are of the same clock-spacing class as the other 138. Sign-off's `routing` found 0 rule violations, 0 shorts and 0 opens on the routed database, with the note that nets with a non-default rule were held to the LEF's spacing.

Sign-off
--------

::

   SIGNOFF PASS pucch_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

`record` is not applicable in a run that writes the figures: the run wrote 15 rows of `pucch_top_eco` to `runs/signoff.csv`. `levels` read the partition's verdict (PASS) in `build/signoff/pucch_head/report.json`, from the partition's sign-off of the r05 build.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top (r05)
     - first ECO layout (e05)
     - this build
   * - setup at SS (func)
     - +23.1 ps
     - +23.3 ps
     - +23.3 ps
   * - hold at FF (func)
     - +4.3 ps
     - +4.1 ps
     - +4.1 ps
   * - hold in shift, worst corner
     - +4.3 ps (FF)
     - -9.9 ps (FF)
     - +4.1 ps (FF, the func path above)
   * - slew at SS (limit 320 ps)
     - pass
     - 867 ps, 96 pins over
     - 316.3 ps, 0 pins over
   * - clock-pin slew at TT (limit 60 ps)
     - pass
     - 76.8 ps, 19 of 3,303 pins over
     - 30.1 ps, 0 of 3,303 pins over
   * - cells added, removed, resized, moved (goal)
     - 
     - 2,105 (2,600), 925 (1,000), 0, 0
     - 2,150 (2,600), 925 (1,000), 0, 0
   * - nets rerouted (goal)
     - 
     - 5,187 (10,400)
     - 5,270 (10,400)
   * - `frozen`: outline, ports, pins, pin order, placement, clock tree
     - 
     - pass
     - pass, 0 changes outside the except list (925 placement and 230 clock-tree entries), 0 entries that match no change
   * - equivalence with the synthesis of the patched RTL
     - 
     - pass
     - pass: 72 outputs, 3,303 registers' next states, clocks and resets, 761 macro inputs
   * - power, workload at TT
     - 128.3 mW
     - 128.6 mW
     - 128.6 mW
   * - static drop VDD, VSS (limit 1.8%)
     - 1.019% (VSS)
     - 0.814%, 1.020%
     - 0.814%, 1.020% (VSS 7.14 mV at `u_head1`)
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 99.79%, 99.66%
     - 99.80%, 99.66%
     - 99.80% (1,980 of 1,984), 99.66% (880 of 883)
   * - bench, gate-level simulation
     - pass
     - pass
     - 20 of 20 and 24 of 24 items
   * - `drc`, `lvs`
     - pass
     - pass
     - pass; the deck ran on 196 of the die's 980 windows, as the command draws them

Worst paths of this run, as sign-off reports them:

::

   setup  func  SS  +0.023268 ns  u_rpt_tx.rpt_skid_valid_reg/QN -> rpt_data[6]_reg/D
   hold   func  FF  +0.004108 ns  det_rpt_word[56]_reg/QN -> u_rpt_queue.u_sram.u_mem/wd_in[56]
   hold   shift FF  +0.004108 ns  det_rpt_word[56]_reg/QN -> u_rpt_queue.u_sram.u_mem/wd_in[56]
   hold   shift TT  +0.016319 ns  north_offset[10]_reg/QN -> north_energy[35]_reg/SI
   hold   func  SS  +0.034351 ns  u_bist_link.u_mask_sync.meta[3]_reg/QN -> u_bist_link.mask_sync[3]_reg/D
   slew   func  SS  0.3163 ns     eco_cell_3951/Y (at most 0.32)

Both worst setup and hold paths run through 1.0 cells that the ECO keeps in place; their slack moved by 0.2 ps against 1.0. The cause was traced afterwards in the sign-off files of this run and of r05 (path reports at SS and FF, the SS extraction, and the start and final DEF of `frozen`):

- On the setup path the data arrives 1.2 ps earlier (launch clock 1.0 ps, data path 0.2 ps) and the required time is 1.0 ps earlier (capture clock 0.9 ps, pessimism removal 0.1 ps), for +0.2 ps. Cell for cell the path is the same.
- The clock arrives earlier because two nets of the east register chain (`clk_register_east_04282` and `clk_register_east_24284`, driven by `clk_register_east_04300` and `clk_register_east_24302`) load their drivers with 0.42 and 0.29 fF less. Their routes are the same, wire for wire, in the start and final DEF.
- The first of them lost a coupling of 0.84 fF to `_01642_` (the `cfg_data[6]_reg` output), whose fan-out the ECO changed and whose route it moved (from M2 near x = 360.8 um to M3 and M2 near x = 370.5 um), and gained others. The change is therefore in the coupling of kept wires to wires that the ECO rerouted.
- The hold path moved by 0.2 ps in the same way: the data arrives 0.1 ps earlier and the SRAM's clock 0.1 ps later, with changed loads on the column clock nets (`clk_column_04294` 7.18 to 7.02 fF).

The worst slew is 3.7 ps inside the limit, at the inverter after the new register `seq_cmd_valid[1]_reg`, which drives the `seq_cmd_valid` input of a partition; that is the thinnest margin of this layout.

Own checks on the ECO's netlists
--------------------------------

`make eco-checks` (reports in `build/checks_eco`) ran on `build/pucch_top_eco/final.odb` and `final.v` with the partition of the r05 build:

- Floorplan of both levels: the top matches the plan, four chains of 798, 798, 797 and 797 flops, threshold mix of 21,759 cells LVT 27.1%, RVT 61.5%, SLVT 11.4%.
- Flat timing within 10 ps of the top's own: func SS setup +27.0 ps, func FF hold +15.6 ps, shift FF hold +12.9 ps at the top's own paths, flat equal.
- IR maps of the four placements at the plan's 160 mW: worst `u_head3` VDD 1.615% (2.019% at 1.25 times), partition share 0.562%; PASS.
- Scan shift: 8 of 8 partition chains, the cut chain failing at its own output alone as it must, and 20 of 20 outputs of the strip, the top's four chains at 798, 798, 797 and 797 cycles.
- Four-state simulation of the RTL and of the routed netlists: 2 of 2 runs each.
- BIST of all 19 macros through the TAP on the routed netlists: 10 of 10 runs read the expected status, and the run with a wrong expected status fails on the read of MBIST_STATUS, as it must.

`make eco-checks` ran its checks one after another and took 124 min (09:24 to 11:19 for the ten BIST runs, and the wrong-status run to 11:28), beside the sign-off run and, from 10:57, a second sign-off run (below).

Release bars on the same build
------------------------------

To find anything that only the release bars judge before the release run, the command ran a second time on the same build, with `--release` and 10 jobs, from 10:57 (stopped once and started again at 11:03 with 10 jobs in place of 6) to 11:50, beside `make eco-checks` until 11:28:

::

   signoff run signoff/pucch_top_eco.toml --out build/signoff/pucch_top_eco_release -j 10 --release
   SIGNOFF PASS pucch_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

`record` passed its 17 items against the rows that the first run wrote, with the same figures to the last digit. The run took 47 min, against 70 min with 6 jobs; `drc` ended at 2,781 s against 4,085 s, and `mutants` at 2,837 s against 4,200 s.

Plan of the release run
-----------------------

Run r05's timeline of release 1.0 and this run's stage times give the plan of one `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release signoff` from a clean checkout. The ECO's chain is the critical path, since the top's 1.0 layout waits for the partition's routed database:

.. list-table::
   :header-rows: 1

   * - step
     - planned start and end
   * - partition, synthesis to the end of its ECO, views (r05)
     - 0:00 to 3:47
   * - top 1.0, floorplan to detailed route on the partition's routed views (r05)
     - 2:16 to 2:56
   * - ECO netlist patch, first route, repair and shift hold, repair's route (e05, e06)
     - 2:56 to about 4:38
   * - partition sign-off (`-j 4`, r05)
     - 3:47 to 4:38
   * - retime on the partition's final views, fill, stream and GDS check (e06)
     - 4:38 to about 4:46
   * - ECO sign-off (`-j 10`), ECO views, and the project's checks side by side (`ECO_CHECK_JOBS` = 3)
     - 4:46 to about 5:35

Before this run, `make signoff` started the ECO's sign-off and its checks only after the ECO's views (13 min), and ran the checks one after another (73 min in r05, 124 min here beside two sign-off runs); that plan ended near 6 h 15 min. Both now start from the ECO's stream, the views run beside them, and the checks run three at a time.

`make signoff-eco-checks ECO_CHECK_JOBS=3` on this build then ran the scan shift, four-state and BIST simulations three at a time from 11:51 to 12:31 (41 min, beside CI run c13), all passing; the flat timing and the IR maps kept their stamps and did not run again. The ten BIST runs are the longest part.

In the release run the views and the checks run as two makes at once. To see that they do not get in each other's way, the ECO's views and their checks were moved aside, and `make -j 3 signoff-eco-checks eco-views` ran from 12:34 to 13:11 on this build. It ended with status 0 and wrote no failure stamp. All 14 view checks passed, and so did the checks' simulations. The new views' checksums equal the first ones, except `pucch_top_ss.lib` and `pucch_top_tt.lib`. Those two hold the same lines in another order: the model writer put some `timing()` groups of a pin in a different order. A checksum of the top's timing models therefore differs between two builds of the same layout.

What stays open
---------------

- Release 1.1 needs the release run: one `make signoff` from a clean checkout with `SIGNOFF_FLAGS=--release`, planned above at about 5 h 35 min, which has to start at the top of a session.
- The bench runs took 111 s in all in this sign-off, beside `make eco-checks`; the command asks for 40 s. The check passes.
- 140 clock-spacing markers of the detailed router stay on nets that the ECO did not route, as in e04 and e05.
