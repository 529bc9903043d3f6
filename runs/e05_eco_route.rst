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

`net5458` is a 1.0 net that the patch does not touch, which the wire-length repair wanted to buffer. The stage now holds every net without a pin on a new cell instead of the cells, and after the repair it gives any start cell that the resizer made wider its 1.0 master back (none was). A cell whose only change is a load moved to a new buffer keeps its other wires: the first version of the stage rerouted every net of such a cell, 767 nets including five clock leaves, where 48 changed.

::

   [INFO RSZ-0038] Inserted 34 buffers in 13 nets.
   [INFO RSZ-0039] Resized 2 instances.
   ECO repair: after repair on estimates, setup 24.2 ps, hold 1.6 ps
