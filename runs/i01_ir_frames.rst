i01: IR maps of mirrored partitions
===================================

The own check `make ir-maps` put each partition's power bins on the top's V7 landings, and summed its drop map with the top's, as if every copy were placed R0. The near-square derivative places `u_head2` and `u_head3` MX in its south row, so that their interface edges face the band between the rows. In that frame the partition's worst points, about 20 um from its interface edge, would have been summed at the die's south side instead of at the band.

Change
------

- `flow/ir_maps.tcl` writes each instance's orientation into `placements.csv` and places the bins' currents through one transform from the partition's frame to the die's. It handles R0, MX, MY and R180. Any other orientation stops the map step with a FAIL line.
- `flow/ir_maps.py sum` uses the same transform for the summed map and for the pictures, which show each placement as it lies in the die. The report adds the orientation and the worst point in die coordinates beside the partition's.
- `sum` now tests its frame. For every placement and net, the bins are put on the nearest landing in the sum's frame, and the result is compared with the currents that the map step wrote to `landings.csv`. The figure is the share of the partition's power that ends up on another landing, and more than 1% fails.
- `checks/ir_frame_test.py` (`make ir-maps-frame`) runs `sum` on an IR folder as it is and then three times with every placement given a wrong mirror (in x, in y and in both). It exits 0 only when the given frame passes and every placement and net fails in each wrong one.

We first meant to compare power centroids, but the partition's power centroid lies at y = 60.59 um, 0.16 um from its middle. A mirror in y moves it by 0.32 um, and a mirror in x by 3.8 um. The power is still far from even in y (the bins hold 7.18 mW in the south 30 um and 3.90 mW in the north 30 um), and the landing by landing comparison sees that. On the right frame it gives 0.000% for every placement, and a wrong mirror moves 22% to 63% of the power.

The strip, before and after
---------------------------

The check ran on the 1.1 build in `build/` (run e06's final ECO database and the partition beside it) with `CHECKS` in a scratch folder, once with copies of the committed scripts and once with the change:

::

   make CHECKS=$SCRATCH/strip HEAD_BUILD=build/pucch_head TOP_BUILD=build/pucch_top_eco ir-maps-frame

Every figure of the report is that of run e06 in `build/checks_eco` (power and scale lines, the 48 figures of the eight rows and the four worst drops of the two levels). `landings.csv`, the top's two drop maps and the four pictures are byte for byte e06's, and `placements.csv` differs only in its new column.

.. list-table::
   :header-rows: 1

   * - placement
     - net
     - e06
     - committed scripts, again
     - this change
   * - `u_head0`
     - VDD
     - 1.375%, 1.719%, (8.4, 82.6)
     - equal
     - equal
   * - `u_head0`
     - VSS
     - 1.147%, 1.434%, (105.4, 19.7)
     - equal
     - equal
   * - `u_head1`
     - VDD
     - 1.251%, 1.564%, (108.0, 20.0)
     - equal
     - equal
   * - `u_head1`
     - VSS
     - 1.014%, 1.268%, (129.4, 82.2)
     - equal
     - equal
   * - `u_head2`
     - VDD
     - 1.075%, 1.344%, (65.1, 15.7)
     - equal
     - equal
   * - `u_head2`
     - VSS
     - 1.152%, 1.440%, (105.4, 19.7)
     - equal
     - equal
   * - `u_head3`
     - VDD
     - 1.615%, 2.019%, (108.0, 20.0)
     - equal
     - equal
   * - `u_head3`
     - VSS
     - 1.079%, 1.349%, (129.4, 82.2)
     - equal
     - equal

Each cell gives the summed drop, the drop at 1.25 times and the worst point in the partition's coordinates (um). The partition's own worst is 0.562% (VDD) and the top's 1.258% (VDD), as in e06.

A copy placed MX
----------------

A copy of the ECO's final database has `u_head2` and `u_head3` set to MX in place (`setOrient MX`, then `setLocation` back to the box's south-west corner). Their boxes stay at (406.656, 12.15) to (544.464, 133.65) and (553.92, 12.15) to (691.728, 133.65). The partition's M7 supply pins are full-height straps placed symmetrically in y, so the grid's V7 vias still land on them. The map step found the same 2,340 landings at the same places as on the strip (299 VDD and 286 VSS on each partition). The copy is not a layout. Its signal routes still end at the R0 pin places, and its bumps and grid are the strip's, so its figures show the frame and say nothing about the derivative's drop.

::

   make CHECKS=$SCRATCH/mx HEAD_BUILD=build/pucch_head TOP_BUILD=build/pucch_top_eco TOP_DB=$SCRATCH/mx_db/final.odb ir-maps-frame

The map step put the partition's heavier south end on the north landings of the MX copies:

.. list-table::
   :header-rows: 1

   * - landing currents, VDD
     - within 30 um of the box's south edge
     - within 30 um of the box's north edge
   * - `u_head2` on the strip (R0)
     - 7.18 mW
     - 4.09 mW
   * - `u_head2` on the copy (MX)
     - 4.09 mW
     - 7.17 mW

The sum on the copy, with the committed scripts and with the change:

.. list-table::
   :header-rows: 1

   * - placement
     - net
     - committed scripts
     - this change
     - worst point, partition
     - worst point, die
   * - `u_head2` (MX)
     - VDD
     - 1.078% at (65.1, 15.7)
     - 1.254%, 1.567%
     - (108.0, 20.0)
     - (514.6, 113.7)
   * - `u_head2` (MX)
     - VSS
     - 1.154% at (105.4, 19.7)
     - 1.017%, 1.271%
     - (65.1, 15.9)
     - (471.8, 117.7)
   * - `u_head3` (MX)
     - VDD
     - 1.614% at (108.0, 20.0)
     - 1.242%, 1.553%
     - (105.5, 20.0)
     - (659.4, 113.7)
   * - `u_head3` (MX)
     - VSS
     - 1.079% at (129.4, 82.2)
     - 1.097%, 1.371%
     - (105.4, 19.7)
     - (659.4, 113.9)
   * - `u_head0` (R0)
     - VDD
     - 1.374% at (8.4, 82.6)
     - 1.374%, 1.718%
     - (8.4, 82.6)
     - (16.4, 94.8)
   * - `u_head0` (R0)
     - VSS
     - 1.146% at (105.4, 19.7)
     - 1.146%, 1.433%
     - (105.4, 19.7)
     - (113.5, 31.9)
   * - `u_head1` (R0)
     - VDD
     - 1.250% at (108.0, 20.0)
     - 1.250%, 1.563%
     - (108.0, 20.0)
     - (263.3, 32.1)
   * - `u_head1` (R0)
     - VSS
     - 1.014% at (129.4, 82.2)
     - 1.014%, 1.267%
     - (129.4, 82.2)
     - (284.8, 94.4)

With the change, all four worst points of the MX copies lie 16 to 20 um below the box's north edge (y = 133.65 um), which is the interface edge and faces the band in the derivative. The committed scripts read the copy as a strip and gave the strip's figures within 0.003% of the supply. In their R0 frame, `u_head3`'s VDD worst point lies at die (661.9, 32.2), 20 um above the south edge. The pictures of `u_head2` and `u_head3` are upside down against the strip's. The frame test gave 0.000% on all eight rows.

The copy's full check estimated the top's own power at 15.37 mW against 15.29 mW on the strip (scale factor 0.1930 against 0.1932), because the placement estimate of the top's wires sees the partitions' pins at their mirrored places. With the strip's power files kept and only the top's map and the sum run again, `u_head0` and `u_head1` give the strip's figures exactly, and the MX rows change by at most 0.001%.

Failing cases
-------------

`sum` on the copy's files with the orientation column of `placements.csv` set to R0 for every placement:

::

   u_head2    R0     VDD 30.842  VSS 62.580
   u_head3    R0     VDD 30.842  VSS 62.580
   FAIL u_head2 VDD: frame R0 puts 30.8% of the partition's power on other landings than the map step did (limit 1.0%)
   FAIL u_head3 VDD: frame R0 puts 30.8% of the partition's power on other landings than the map step did (limit 1.0%)
   FAIL u_head2 VSS: frame R0 puts 62.6% of the partition's power on other landings than the map step did (limit 1.0%)
   FAIL u_head3 VSS: frame R0 puts 62.6% of the partition's power on other landings than the map step did (limit 1.0%)
   ir_maps: FAIL

It exits 1, and `u_head0` and `u_head1` keep 0.000%. In that wrong frame the sum would report `u_head3` VDD 1.370% at die (661.9, 32.1).

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - `ir_frame_test.py` on the strip's and on the copy's IR folders
     - exit 0, given frame 0.000% everywhere, and all 8 rows fail in each of the 3 wrong mirrors (VDD and VSS moved by 51.1% and 22.1% in x, 30.9% and 62.6% in y, 60.4% and 62.2% in both, with 30.8% for VDD in y on the copy)
   * - `ir_frame_test.py` on the copy's folder with R0 everywhere
     - exit 1, the given frame fails on `u_head2` and `u_head3`, and the mirror in y (MX there) is not caught on them
   * - `ir_frame_test.py` on e06's folder, written before this change
     - exit 1, ``placements.csv gives no orientation that the sum handles``
   * - map step on a second copy with `u_head0` set to R90
     - exit 1, ``FAIL u_head0 is placed R90, and the IR map handles R0, MX, MY and R180 only``
   * - `sum` with R90 in `placements.csv`
     - exit 1, the same message for `u_head3`

What was run and what was not
-----------------------------

- Run with `CHECK_THREADS` = 2, two sessions at a time, about 6 min per check: the committed scripts and the change on the 1.1 build, the change on the MX copy (full, and with the strip's power files), the committed scripts on the MX copy, and the cases above.
- MY and R180 went through `sum` only, as the test's wrong mirrors. No database placed MY or R180 went through the map step.
- The near-square derivative itself was not read. Its IR maps need its own routed database and bump map.
- `make ir-maps-frame` is not part of `make own-checks` or `make eco-checks`.
- The map step's inputs changed, so the next `make eco-checks` runs the IR maps again. On this build it gives e06's figures, as above.
- `doc/img/ir/` and the README's figures are unchanged. The strip's pictures are byte for byte e06's.
