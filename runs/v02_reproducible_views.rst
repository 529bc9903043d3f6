v02: hand-off views that repeat byte for byte
=============================================

The timing models and the top's SPEF of release 1.1 came out in another order from one build to the next, so the views of e06 and r06 had different checksums although their layouts are the same. We wrote the views again from the databases of both builds, found the causes in the writers, and now hand off sorted models and a sorted SPEF. `flow/timing_model.tcl`, `flow/finish.tcl` and the partition's models in the build are as before, so no stage of 1.0 or 1.1 reruns.

Reproduction
------------

The partition's SS model was written again from the e06 partition's `final.odb` and `final.spef` as the Makefile rule writes it (into a folder of our own, and at 4 threads or fewer in place of 8), one session at a time, and the top's SS model from the ECO's database as `flow/views.mk` writes it:

.. list-table::
   :header-rows: 1

   * - model, sessions
     - result
   * - partition SS, 4 threads, 7 plain sessions and 6 with address randomization off (`setarch -R`)
     - all 13 the same file, equal to r06's model
   * - partition SS, 4 threads, 12 environments of other sizes, 6 sessions held to one or two CPUs
     - the same file again
   * - partition SS, 1, 2 and 3 threads
     - r05's model at 1 and 3 threads, r06's at 2
   * - partition SS, 4 threads, glibc's per-thread cache off
     - r05's model
   * - top SS, 2 threads, 4 plain sessions and 3 with `setarch -R`
     - all 7 the same file, not e06's although e06 also ran at 2 threads
   * - top SS, 1 and 3 threads, and 2 threads with 5, 20 and 60 extra environment variables
     - five more orders, one per session
   * - top SS, 4 threads
     - the order of 2 threads

Every variant holds the same groups with the same values. Only the order of a pin's `timing()` groups changes, between its clocks:

::

   partition, 1 against 2 threads:  ing_rst_n, rst_n          ing_clk, clk  ->  clk, ing_clk
   top, 1 against 2 threads:        ing0_rst_n, ing2_rst_n,   clk, ingN_clk ->  ingN_clk, clk
                                    ing3_rst_n, trst_n        clk, tck      ->  tck, clk

`flow/finish.tcl` ran twice on the ECO's `eco.odb` at 4 threads and once at 2. `final.odb`, `final.def`, `final.v` and `final_pg.v` came out byte for byte as e06's, and the three SPEF files differ from each other and from e06's in the `*DATE` line alone. Between e06 and r06 the top's SPEF differs further: 881 names have another number in `*NAME_MAP` and 15 capacitor lines of 3 nets (`_09953_`, `net5498` and `u_cmd_rx.cfg_length[1]`) hold their coupling capacitors in another order, with the same names and values.

Causes
------

- **Group order.** OpenSTA's timing model maker keeps a pin's check margins and clock-to-output delays in `ClockEdgeDelays`, a `std::map` keyed by `const ClockEdge *` (`MakeTimingModel::makeSetupHoldTimingArcs`, `MakeTimingModel::findClkedOutputPaths`), and makes the arcs in the map's order. `LibertyWriter::writePortAttrs` then writes `timingArcSetsTo(port)` in the order the arcs were made. The order therefore follows the heap addresses of the clock edges, which depend on the allocation history of the session: the thread count, the environment and the allocator's settings. Address randomization plays no part, since plain sessions repeat and `setarch -R` changed nothing. Make's environment differs from a shell's, which is the likely reason why e06 gave another order than our sessions at the same thread count.
- **Area.** `MakeTimingModel::findArea` adds `LibertyCell::area()` into a single-precision `float` over `leafInstanceIterator`, which runs in the order of the database's instance numbers. The same sum done by hand gives the writer's figures exactly, and shows how far order and precision move it:

  .. list-table::
     :header-rows: 1

     * - sum
       - partition SS
       - top SS, e06
       - top SS, r06
     * - single precision, instance numbers (the writer)
       - 10323.434
       - 46508.594
       - 46508.590
     * - single precision, instance names
       - 10321.865
       - 46508.484
       - 46508.484
     * - double precision
       - 10324.138
       - 46510.339
       - 46510.339

- **SPEF names.** OpenRCX numbers a net by its database number and an instance by a base plus its database number (`extSpef::getInstMapId`), writes the nets in that order, and lists coupling capacitors in an order that follows the pins. One database gives one file apart from the date, but the two builds' databases differ. The 1.0 start (`build/pucch_top/routed.odb`) is the same file in both, and the ECO's netlist patch and first route give every instance the same number. The repair then gives 78 of its instances other numbers (`wire5488` is 6043 in e06 and 6048 in r06), and fill takes the freed numbers in another order. We did not look further into the repair.

Fix
---

The hand-off views are made canonical where `flow/views.mk` writes them:

- `flow/sort_model.py` puts each run of `timing()` groups in order of related pin, timing type and text, writes the area that `flow/model_area.tcl` gives, and adds a comment line naming both. It fails unless every other line comes out unchanged.
- `flow/model_area.tcl` sums the Liberty areas of the database's instances by master in double precision, at the model's corner. A master with signal pins and no Liberty cell stops it, because the sum would then be short.
- The partition's models are the build's models, sorted. The top's models are written on the partition's hand-off model, so that the top's area counts the partition at its summed area, and then sorted.
- `flow/sort_spef.py` numbers nets by name, then instances with pins, then the others, and puts nets, ports, connections and capacitors in order of those numbers. The resistors keep their order, which follows the route. The date is written as `*DATE ""` with a comment line. It fails unless every net carries the same connections, capacitors and resistors under its names.
- The writer's log of the top's models now goes to `logs/pucch_top_<corner>_write.log`. It shared a name with the timing check's log, which overwrote it.

Running the session with address randomization off would not have helped, and neither would a fixed thread count, because the environment alone moves the order.

Arcs and parasitics keep their values, and the area changes. The partition reads 10324.138 in place of 10323.434, and the top 46513.156 in place of 46508.590 (r06), of which 2.816 comes from the partition's four copies. Sorted and given the same area, the released e06 and r06 top models at all three corners equal the new ones line for line, so the partition model's order and area change no arc of the top's model. Reading the sorted SPEF changes the order of additions in the reader. On the top, with both corners loaded, the 40 worst setup and hold paths of each group moved by single-precision rounding only:

::

   setup, largest change: 20303.427734 -> 20303.429688 ps (clock reconvergence pessimism, one unit in the last place)
   hold,  largest change: 10.901335 -> 10.901400 ps (a slew)
   worst setup, total negative and worst hold slack: unchanged

Results
-------

`make check-views` ran three times on a folder of links to each build's final files, with `VIEW_HEAD`, `VIEW_TOP`, `VIEWS` and `VIEW_CHECKS` pointing there: e06 and r06 with `-j 2` and `VIEW_THREADS=2` (12 min each), and e06 again with `-j 1` and `VIEW_THREADS=4` (20 min). All 14 checks passed in each run, with the same largest differences as the released views (top 0.85, 0.83 and 0.85 ps, partition 1.12, 1.07 and 1.10 ps). First 12 digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - view
     - e06 released
     - r06 released
     - e06, 2 threads
     - r06, 2 threads
     - e06, 4 threads
   * - `pucch_head_ss.lib`
     - 2f16ba310ef2
     - f296d983f6a5
     - becf548c0b6a
     - becf548c0b6a
     - becf548c0b6a
   * - `pucch_head_tt.lib`
     - bceaa753cc0d
     - bceaa753cc0d
     - 057ce47d0bb1
     - 057ce47d0bb1
     - 057ce47d0bb1
   * - `pucch_head_ff.lib`
     - 912b474afa08
     - 99be4868faa1
     - 8d3fd0c1a37e
     - 8d3fd0c1a37e
     - 8d3fd0c1a37e
   * - `pucch_top_ss.lib`
     - fcf12090cfa2
     - 3b4b338b4a0f
     - 64533056bb9b
     - 64533056bb9b
     - 64533056bb9b
   * - `pucch_top_tt.lib`
     - c1b7a321e2ff
     - edaac95f2277
     - d53b4242af2c
     - d53b4242af2c
     - d53b4242af2c
   * - `pucch_top_ff.lib`
     - d2bae3f508d7
     - 84e266bd032a
     - 2263deb0ccb8
     - 2263deb0ccb8
     - 2263deb0ccb8
   * - `pucch_head.spef`
     - c45abbb98cab
     - 8833fd1871b9
     - 2a05ffbde7d2
     - 2a05ffbde7d2
     - 2a05ffbde7d2
   * - `pucch_top.spef`
     - dc0c0c3a0d73
     - c16d7d590987
     - 8e19412256e1
     - 8e19412256e1
     - 8e19412256e1
   * - `pucch_head.lef`, `pucch_top.lef`
     - 6bda94beded7, 9f7d961f92f7
     - the same
     - the same
     - the same
     - the same
   * - `pucch_head.v`, `pucch_head_pg.v`
     - 84967eeb7d93, 36409be836fd
     - the same
     - the same
     - the same
     - the same
   * - `pucch_top.v`, `pucch_top_pg.v`
     - 35af3224fb46, f0766767843a
     - the same
     - the same
     - the same
     - the same
   * - four SDC files
     - 1d08c4ea0309, a0ae35853a25, c1f288611107, 0a9388a8007c
     - the same
     - the same
     - the same
     - the same
   * - `pucch_head.gds`
     - 0e78fc29edae
     - 784c828e26b2
     - 4e52d7609fec
     - 784c828e26b2
     - 4e52d7609fec
   * - `pucch_top.gds`
     - 83b0d403b7f6
     - ff1b28d57750
     - 83b0d403b7f6
     - ff1b28d57750
     - 83b0d403b7f6

The two runs of e06 agree in every file, and e06 and r06 agree in every file but the GDS. `eco/compare_builds.py --strict --views` says the same:

::

   released views of e06 against r06:  COMPARE FAIL: 6 of 20 files differ, are missing or are unexpected
   new views of e06 against r06:       COMPARE PASS (both GDS "same apart from the stream's dates", 18 files "same bytes")

The partition's GDS, LEF and models in the e06 build were written again while these runs went on (from 20:25 to 22:46, the GDS at 21:35 with new dates, the LEF with the same bytes). The e06 rows of the GDS copy the new file, and the sorted models come out the same from whichever order was read.

How each new check was seen to fail
-----------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - `sort_model.py`
     - the top's SS model without its last three lines
     - `FAIL sort_model: 2 groups are not closed at the end of the file`
   * - `sort_model.py`
     - a model without its area line, an area file holding no figure, and no area file
     - `FAIL sort_model: 0 area lines in the cell, expected one` (and the like)
   * - `sort_model.py`
     - a model that is already sorted
     - `FAIL sort_model: ... is already sorted`
   * - `sort_spef.py`
     - the top's SPEF without its last `*END`
     - `FAIL sort_spef: *D_NET *23291 0.00397674 has no *END`
   * - `sort_spef.py`
     - the top's SPEF without the name map entry `*1`
     - `FAIL sort_spef: 1 numbers are not in the name map, for example *1`
   * - `sort_spef.py`
     - a `*CAPS` section, a resistor without its value, no `*DATE`
     - `FAIL sort_spef: line 146333 is not parsed in *CONN: *CAPS` (and the like)
   * - `model_area.tcl`
     - the partition at SS without the AO library
     - `Error: ... AO211x2_ASAP7_75t_L has signal pins and no Liberty cell at ss`

In each case no output file was written.

Not done
--------

- The GDS copies still carry the stream's dates, so a checksum of the GDS differs between two builds. Changing the dates would make the hand-off stream differ from the one that was signed off.
- The partition's models in the build, which the top's stages read and stamp, are still written in the writer's order. Make reruns that rule when `flow/timing_model.tcl` is newer than the models, as after a fresh checkout, and the groups can then come out in another order, which makes the top's stages run again.
- All runs were on one machine and at most 4 threads. The release runs used 8, which we did not try.
- No stage of the layout flow was run with the sorted models, and the sorted SPEF was read by OpenSTA and OpenROAD alone.
- Why the ECO's repair numbers 78 instances differently from build to build was not traced.
