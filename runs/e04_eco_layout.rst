e04: layout of the 1.1 ECO on the 1.0 top
=========================================

The ECO stages of `eco/eco.mk` ran with `make eco-views THREADS=8` in a `build/` that held release 1.0's partition and top as run r05 built them (the same files, SHA-256 below). Make reran only the ECO stages, since no input of a 1.0 stage changed in content.

Start
-----

The ECO starts from the 1.0 top's routed database, `build/pucch_top/routed.odb`. The 1.0 top's own ECO made no edit in r04 and r05 (`eco_edits.txt` holds 0), so its final database is that one with fill. Starting there lets the netlist patch, its route and its repair time the partitions on their early views while the partition is still in its ECO, as the 1.0 top's route does. A last repair stage times the top again on the partition's final views, after checking that the early and final abstracts are equal.

The partition's files that the ECO read, all equal to those of r05's build of f142333:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - `final.v`
     - 84967eeb7d93d8108b6083cb72dcd2ca645944d200324f524f722de0860a52f9
   * - `final.def`
     - 975efa604800084a892907b2200ae96e4d857621e85999e6d835e6137b4e1920
   * - `final.gds`
     - 0e78fc29edae84f61288a120c3695b4babd8deda03cf71cb6c5bea73ae494604
   * - `pucch_head.lef`
     - 6bda94beded73bc1b797f49ed61ea0b3adf7a51a3aa5ffde0d54745ffef28d8d
   * - `pucch_head_ss.lib`
     - 2f16ba310ef21454213f47203d43df1a65afab0c7cdac6b305088deee0277eb3
   * - `pucch_head_tt.lib`
     - bceaa753cc0de502292ffec704c80d613ae811daaf1d9b9fb3c669330a3e2d06
   * - `pucch_head_ff.lib`
     - 912b474afa08a10645326df3f25749f94a3a862f1c5e74bc0b8cd88fe94da47b

Placement of the patch
----------------------

Placed at the centre of the pins they connect to and legalized, 1,553 of the 2,071 new cells fell into one 20 um square of the south channel below the top region, where the 10 um bins then held 93% and 98% cells. The sequencer's nets run to the south channel's registers and the partitions' south pins, which pulls them there. The global route of the 2,552 changed nets with the flow's layer adjustments (M2 0.5, M3 0.3, 0.2 above) then ran for over 20 minutes in its maze stage without an end, and was stopped. Two changes followed:

- The new cells are spread by the global placer with every start cell fixed (`-density 0.6 -overflow 0.02 -bin_grid_count 256`, two sites of padding), then legalized with every start cell locked. In a trial with these settings the two bins fell to 67% and 26%, and the fullest bin held 78%. The placer stopped at an overflow of 0.25 and kept its best iteration.
- The ECO's global route takes no layer adjustment, since the routed wires of every other net already hold their tracks. On the spread patch it took 19 s with no overflow.

The first detailed route then stopped at once with DRT-0222 on `clkbuf_leaf_194_clk_column_14277/Y`: every flop of that leaf was a removed sequencer register, so the buffer drove a one-pin net. The netlist patch now removes every cell without a load until none is left, which took that buffer alone.

Route
-----

The first detailed route (8 iterations, 8 threads, beside CI) routed the 2,552 changed nets in 42 minutes and left 821 markers:

::

   [INFO DRT-0199]   Number of violations = 8743.
   [INFO DRT-0199]   Number of violations = 1800.
   ...
   [INFO DRT-0199]   Number of violations = 821.
   Error: route_eco.tcl, 142 448 router markers on the nets that this stage routed

.. list-table::
   :header-rows: 1

   * - marker
     - count
   * - short
     - 561
   * - metal spacing
     - 147
   * - end-of-line keep-out
     - 94
   * - other end-of-line and cut spacing
     - 19

Most lie in the south channel (y below 20 um) between x 320 and 440 um, 663 of them in six 20 um squares, where the spread had moved the patch along the channel instead of into the top region. The channel carries the east-west buses, so the patch's nets crowd it. The second try blocks the channel below the top region and 40 um on either side for the patch's placement, which took the fullest 10 um bin there from 93% to 59%.

The blockage did not help. With the patch pushed out of the channel, it filled the bottom rows of the top region (up to 69% in a 10 um bin), and the global route of the same 2,552 nets was again in its maze stage after 19 minutes of CPU (`grt::FastRouteCore::mazeRouteMSMD` in a stack trace), so it was stopped and the blockage taken out again. The committed patch places the new cells as in the first try.

Result and next step
--------------------

The ECO has not yet passed its first route stage, so this run has no repair, fill, stream, views or sign-off of the ECO, and release 1.1 has no layout yet. The database of the first try with its 821 markers was kept outside the repository for study.

The cause is the size of the patch against the room near its nets: 2,071 cells (252 um2) on top of a region whose logic rows are 50 to 60% full, next to a channel full of buses. Work to do before the next try:

- Read the global router's congestion map of the first try, and give the patch a region of its own in the top region, for example by a fence over the rows above the SRAMs' pins with room for the cells and the repair, instead of the placer's density alone.
- Count how much of the patch is the held-slot lists (16 entries of 9 bits with their compare and shift logic) and whether synthesis can share more of it, since every gate of the patch needs a route through the same area.
- More iterations alone do not help: a detailed route continued from the kept database of the first try (12 threads) ended its next two iterations at 821 markers each, and was stopped. The markers must go by a placement that leaves the channel its tracks.

Time
----

Release 1.0's run r05 took 5 h 43 min from a clean checkout: the partition's layout to the end of its ECO 3 h 38 min, its views at 3 h 47 min, the top routed at 0 h 56 min on the partition's early views, the partition's sign-off 51 min, the top's 70 min, and the project's checks 73 min beside them. Release 1.1 keeps that partition and replaces the 1.0 top's sign-off by the ECO's. The plan for one `make -j 3 signoff` of 1.1:

.. list-table::
   :header-rows: 1

   * - step
     - planned start and end
   * - partition, synthesis to views (1.0 flow)
     - 0:00 to 3:47
   * - top, synthesis to detailed route on the early views (1.0 flow)
     - 0:16 to 0:56
   * - ECO synthesis, netlist patch, route, repair and its route, on the early views
     - 0:56 to about 2:30 (this run: 6 min for the netlist patch and 42 min for the first route, which did not finish clean)
   * - ECO repair on the final views, fill, stream and views
     - 3:47 to about 4:20, inside the partition's sign-off window
   * - partition sign-off
     - 3:47 to 4:38
   * - ECO sign-off, after the partition's verdict
     - 4:38 to about 5:50
   * - the project's checks on the ECO's netlists, beside both sign-off runs
     - 4:20 to about 5:35

The ECO's route no longer waits for the partition, so only its last repair, fill, stream and views fall into the partition's sign-off window. The whole run stays near r05's length, about 5 h 50 min, which leaves little room in a session: it must start in the session's first minutes.
