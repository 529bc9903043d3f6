x01: release 1.0 and 1.1 built again at the current commit
==========================================================

Since r06 the shared make files and checks changed (the derivative's make file is included, the views hand off sorted models and SPEF, the floorplan, LEF, GDS and IR checks take the derivative's plan). No layout rule reads the changed files. To show that 1.0 and 1.1 still build as released, commit 2b948e7 was cloned where it runs, with `build/` linked to an empty folder, and the partition's build of e06 (release 1.0's partition, byte for byte) was copied in, so that the run built the 1.0 top and the 1.1 ECO afresh on it: `make -j 2 THREADS=8 build/pucch_top/final.odb build/pucch_top_eco/final.odb`, from 23:45. The make ended at 01:42 with status 0, and `make compare-release` then compared the files with the committed SHA-256 of r05 and r06: COMPARE PASS for both records.

.. list-table::
   :header-rows: 1

   * - file
     - against
     - result
   * - `pucch_top/routed.odb`
     - r05 and r06
     - same bytes (7fd780c2…)
   * - `pucch_top/final.v`, `pucch_top/final.def`
     - r05
     - same bytes (a104c8c9…, 09aa7849…)
   * - `pucch_top_eco/final.v`, `pucch_top_eco/final.def`
     - r06
     - same bytes (35af3224…, 38a8dd5f…)
   * - `pucch_head/final.v`, `final.def`, `pucch_head.lef`
     - r06
     - same bytes (copied, not rebuilt)
   * - `pucch_head/final.gds`, the models
     - r06
     - the stream's dates and the groups' order (the make in the clone wrote them again from the copied database)

The 1.0 top was built from synthesis through its ECO and fill in 43 minutes (detailed route 23:57 to 00:25). The ECO's first routed database differs from r06's in its bytes (79267830… against b13307d3…), as e06's did, while its netlist patch (`nets.txt`, `added.txt`) is r06's.

Not run here: the partition from RTL (its files are the copied ones), the sign-off command and the project's checks on these builds, and the views.
