e05: the 1.1 ECO routes clean
=============================

The ECO stages of `eco/eco.mk` ran with `make eco-views` (8 threads) in a `build/` that held release 1.0's partition and top as run r05 built them, as in run e04.

Cause of e04's markers
----------------------

We first moved the patch out of the south channel. The netlist stage now puts its new cells in a fence over the top region, starting 1.85 um above the region's south edge, and the global placer spreads them there with every start cell fixed (density 0.6). In a trial on e04's netlist, the 2,071 cells then sat between x 320 and 390 um and y 14 and 45 um, none in the channel. Its detailed route still ended at 799 markers after eight iterations (8743 in e04's first iteration, 4836 here), 423 of them on the routed nets, nearly all M2 shorts inside the patch:

::

   violation type: Short
       srcs: net:_16195_ inst:u_seq.held_ok\[3\]_reg
       bbox = (339.7270, 16.6140) - (340.1870, 16.6320) on Layer M2

The second source is an untouched 1.0 net. The new cells stand in the gaps between 1.0 cells, under M2 wires of 1.0 nets, and the router cannot move a net that keeps its wires and has no guide, so a new cell's pins have no free access track. Of the trial's 772 markers with an untouched net as a source, 617 were on one of the 1,333 nets whose M1 or M2 wiring lies over a new cell in the committed placement, which differs a little from the trial's.

Fix
---

- `eco/neighbour_nets.py` lists the untouched nets whose M1 or M2 wires, or vias from those layers, lie over a stage's new or resized cells (0.1 um to either side). Each route stage destroys their wires together with those of the changed nets, so the global router gives them guides and the detailed router lays them out again. For the netlist patch this adds 1,693 nets to the 2,552 changed ones.
- The stage's marker count now also takes markers whose source is a new cell. Those were counted as markers of untouched nets before.

Route
-----

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 16
   * - markers
     - 5002
     - 457
     - 306
     - 148
     - 138

::

   ECO route: 0 router markers on the routed nets, 138 on nets left alone
   ECO route: 4245 nets routed, 48 neighbours moved by the router

The 138 markers left are metal spacing between clock nets with the tree's double-spacing rule and their neighbours, all on nets that the stage did not route. That is the class that e04 found on untouched nets, and the 1.0 top passed sign-off's routing check with the same wires. The stage took 55 min, from 03:30 to 04:24, and the last 12 iterations changed nothing. The repair routes stop after 8 iterations.

Repair
------

After the route, setup was -150 ps and hold +2 ps at the top (`route_summary.txt`), with 328 slew and capacitance violations on the patch's nets. The worst path ran from `u_seq.candidate_bank_reg`, a 1.0 register whose output now has 54 loads (647 ps of slew).

The first repair stopped with RSZ-3006 twice. The resizer cannot insert a buffer in front of a load on a dont_touch cell, and every start cell was held so:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_head0/cfg_data[16]' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net5458

`net5458` is a 1.0 net that the patch does not touch, which the wire-length repair wanted to buffer. The stage now holds every net without a pin on a new cell instead of the cells, and after the repair it gives any start cell that the resizer made wider its 1.0 master back. A cell whose only change is a load moved to a new buffer keeps its other wires: the first version of the stage rerouted every net of such a cell, 767 nets including five clock leaves, where 48 changed. With these changes the repair inserted 34 buffers in 13 nets and reached +24.2 ps of setup on its estimates, and the repair's route of 182 nets (48 and 134 neighbours) left no marker of its own (139 on untouched nets, one more clock-spacing marker against VSS). On the partition's final views the retime stage found nothing to do (setup +23.3 ps, hold +1.6 ps), and fill, stream, LEF and views followed. `eco/check_gds_cells.py` passed on the stream (223 structures, one top cell, 376 cells each defined once and equal to their source).

Sign-off of the first layout
----------------------------

The sign-off command ran on this layout (6 jobs, 67 min) from a separate checkout at 07bb7ad with copies of the build, without `--record`, so its figures are not in `runs/signoff.csv` and its `record` check stopped for want of rows. It passed 26 checks. Outline, ports, pins, pin order, placement and clock tree passed `frozen` with the generated except list, and `equiv`, `rtl`, `structure`, `crossings`, `placement`, `routing`, `lvs`, `drc`, `grid`, `power`, `ir`, `gatesim`, `coverage`, `bench`, `mutants`, `levels` and `goals` passed among them. Three checks failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - electrical
     - 96 pins over the 320 ps slew limit at SS, worst `eco_cell_239/A` at 867 ps
     - the patch's loads on the `test_mode` net from its port buffer at the west end, and the new flops' SE pins on 1.0 scan-enable nets. The SDC holds both ports by case analysis in func, and the resizer leaves a constant net alone
   * - slack
     - hold in shift -1.6 ps at TT and -9.9 ps at FF, `u_mbist.mismatch[64]_reg/QN` to `south_cmd_valid[7]_reg/SI`
     - a scan hop into a new flop, which the func repair does not time because scan_en is held there
   * - clocks
     - clock-pin slew 76.8 ps at TT (at most 60), 19 of 3,303 pins
     - the helper hangs each new flop on the leaf nearest its first place, before the fence moves it; leaves took up to 15 new flops, a median of 26 um from their buffer

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - 1.0 top (r05)
   * - setup slack
     - +23.3 ps
     - +23.1 ps
   * - hold slack
     - -9.9 ps (shift, FF)
     - +4.3 ps
   * - cells added, removed, moved (goal)
     - 2,105 (2,600), 925 (1,000), 0
     -
   * - nets rerouted (goal)
     - 5,187 (10,400)
     -
   * - power, workload at TT
     - 128.6 mW
     - 128.3 mW
   * - static drop VDD, VSS (limit 1.8%)
     - 0.814%, 1.020%
     - 1.019% (worst rail)
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 

Fixes, in the scripts for the next build:

- The design repair runs without the case analysis on `test_mode` and `scan_en`. On this layout's repair input it inserted 44 buffers in 18 nets and left one pin 0.66 ps over the limit on estimates, against 99 before.
- After each repair a session in shift (`eco/hold_shift_eco.tcl`) puts a buffer in front of every scan hop of the patch below the 10 ps hold margin, one a round. The resizer's own hold repair gave up at the first endpoint that it may not touch (a 1.0 path at +1.6 ps). On this layout's repair it added 31 buffers and took the worst shift hold from -9.9 ps to +1.6 ps, that 1.0 path.
- After the fence placement, each new flop moves to the nearest leaf of its tree with at most 11 sinks, the fullest leaf that the start keeps. In a trial of the netlist stage 179 of 186 new flops moved, and the median distance to the leaf buffer fell from 26.2 to 6.3 um (largest 56.6 um, unchanged). Its changed nets rose from 2,552 to 2,606.

These fixes change the netlist stage, so the ECO was laid out again from the start at 444c11c. Its route of 4,261 nets again left no marker of its own (138 on untouched nets, 46 neighbours moved), with setup -144 ps before the repair. An own timing session at TT on that route's extraction (every CLK pin of the top, `slew_max`) gives 0 of 3,303 clock pins over 60 ps, worst 30.1 ps at `south_cmd_valid[7]_reg/CLK`. The same session on the first layout gives 19 pins over and 76.8 ps, as sign-off did. The repair of this build (44 buffers in 18 nets, setup +24.1 ps on estimates) left one pin 0.66 ps over the slew limit on its estimates. It ran before the shift-hold session joined the repair stage, so the next build repairs again from this route. None of the three fixes has been through sign-off yet.

Time
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - netlist patch and fence placement
     - 5
   * - route of 4,245 nets, 17 iterations
     - 55
   * - repair
     - 3
   * - repair's route of 182 nets, 8 iterations
     - 30
   * - retime, fill, stream, LEF and views
     - 40
   * - sign-off of the first layout (6 jobs)
     - 67

The route's last 12 iterations met only the 138 markers that stay, so 8 iterations would have served there as well. The first route keeps 16, since in the release run it runs beside the partition's layout, off the critical path.
