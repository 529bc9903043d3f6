e07: clock-spacing markers on the 1.0 wires
===========================================

The ECO's detailed routes end with 138 markers (first route) and 140 (the repair's route) on nets that the stage did not route, while the 1.0 top's route ended with none. We read both stages' marker reports and logs in the builds of e06 and r06, compared each marker with the wires of the 1.0 and 1.1 DEF and with the shapes of both GDS files, and ran the router on copies of the 1.0 databases in new sessions (4 threads). The marker sets of e06 and r06 are equal, marker for marker, and r06 lists the repair's in another order.

The markers
-----------

All 140 are of the router's `Metal Spacing` type, 83 on M1 and 57 on M2. Each has a clock net with the tree's non-default rule among its sources. The tree stage writes eight rules, `CTS_NDR_0` to `CTS_NDR_7`, and gives them to 46 clock nets. Each rule keeps the layer's width and doubles its spacing, to 36 nm on M1 to M3 against the LEF's 18 nm. The marker names the layer's spacing constraint, but the spacing asked is the rule's 36 nm.

::

   violation type: Metal Spacing
       srcs: net:VDD net:clk_delay_west14342
       bbox = (207.3460, 4.8690) - (207.3830, 4.8960) on Layer M2

The markers lie on 43 of those 46 nets and on none of the 482 clock nets without a rule:

.. list-table::
   :header-rows: 1

   * - clock nets
     - nets with markers
     - markers
   * - delay chains (`clk_delay_*`)
     - 24 of 26
     - 91
   * - roots of the leaf trees (`clknet_0_*`)
     - 7 of 8
     - 23
   * - branches (`clk_west*`, `clk_east*`)
     - 6 of 6
     - 15
   * - column tree (`clknet_2_*`)
     - 4 of 4
     - 8
   * - `tck_trunk_74322` and `clk_column_14277`
     - 2 of 2
     - 3

.. list-table::
   :header-rows: 1

   * - neighbour
     - M1
     - M2
     - all
   * - VDD and VSS rails
     - 31
     - 49
     - 80
   * - M1 shapes of the cell that the clock net connects to
     - 40
     - 0
     - 40
   * - the clock net itself, beside its pin
     - 12
     - 0
     - 12
   * - signal wires
     - 0
     - 8
     - 8
   * - all
     - 83
     - 57
     - 140

No marker has two clock nets. Seven of the eight signal neighbours are 1.0 nets that no ECO stage routed (`net3252` twice, `net3337`, `net4436`, `_03188_`, `_09206_`, `_10700_`). The eighth is `eco_net_1742`, a net of the patch. At each marker the clock net's shape is a pin end: on M1 the enclosure of a V1 via (18 by 22 nm) over the cell's pin, on M2 a V1 or V2 enclosure together with the router's patch (37 by 18 nm).

Cause
-----

Both sessions read the same rules from the database, and neither route script sets one. The 1.0 top's databases from the tree to the final one (tree, clock-tree repair, global route, routed, final) and the ECO's netlist database all hold the eight rules on the same 46 nets.

Within three pitches of each pin's access point the router tapers a net with a rule to the default width and spacing, and its checker does not hold tapered shapes to the rule. The 1.0 route wrote these pieces as paths without the rule, shown as `TAPER` in the DEF. They make up 441 of the 900 paths of the 46 nets. One of the delay-chain nets in the 1.0 and 1.1 DEF:

::

   1.0   + ROUTED M2 TAPER ( 348921 43659 ) ( 349065 * )
         NEW M1 TAPER ( 349209 43785 ) VIA12
         NEW M2 TAPER ( 349209 43785 ) VIA23
   1.1   + ROUTED M2 ( 348921 43659 ) ( 349065 * )
         NEW M1 ( 349209 43785 ) VIA12
         NEW M2 ( 349209 43785 ) VIA23

When a new session reads the wires back, the router's database reader (`io::Parser::updateNetRouting` in the public OpenROAD source) skips the rule of each path, so all paths come in untapered, and the routing worker holds them to 36 nm. The ECO's route gives guides only to the nets that it lays out, so it cannot lay these again and the markers stay to its last iteration. With the router's default settings the standalone checker tests the rule's spacing only inside a routing worker. We read the public source, not the source of the installed build. The evidence on this layout:

- 117 of the 140 markers touch a shape of their clock net that the 1.0 DEF writes as `TAPER`, and the other 23 lie 3 to 7 nm from one, on the cell pin that the V1 enclosure joins. None is at a shape written with the rule.
- A new router session on a copy of the 1.0 routed database, with no edit of the ECO, found the same spots. One 2-pin signal net (`_02006_`) lost its wire and kept its guides, all other nets lost their guides as in the ECO's route, and four iterations ran. It reported 171 markers, all `Metal Spacing` on M1 and M2, in 140 boxes (31 boxes twice, once with the clock net as the only source). The boxes include all 138 of the first route and 139 of the repair's route. The one missing is the marker against `eco_net_1742`, which 1.0 does not have. The one extra is VDD against `clknet_0_clk_column_14277` at (330.646, 32.904) um, where the ECO's first route moved that net's via stack.

::

   1.0 route:            [INFO DRT-0199]   Number of violations = 0.
   new session on 1.0:   Viol/Layer     M1  M2
                         Metal Spacing 114  57   (iterations 0 to 3)

The ECO writes the wires back with the rule. After its first route, 140 of the 900 paths keep `TAPER`, and 130 in the 1.1 final DEF, while 45 of the 46 nets keep their 1.0 geometry. This is why the first route reports 46 neighbours moved: 45 of them are these clock nets, whose wire data changed and whose geometry did not (the 46th is `net5217`).

The two markers that the repair's route adds both lie on `clknet_0_clk_column_14277`. The first route laid that net again as a neighbour of new cells and tapered it afresh, and its via stacks at (348.309, 42.975) and (369.117, 34.479) um still had `TAPER` after that route. The repair's route read the net back and moved it, found one marker against VSS and one against `eco_net_1742`, and wrote both stacks with the rule. Of the 140, 138 lie on nets that no ECO stage routed, and two on a clock net that the first route laid again.

Layouts and sign-off
--------------------

At each marker we measured in both GDS files the smallest gap under 36 nm between M1 (19/0) or M2 (20/0) polygons that touches the marker's box. The measurement merges touching shapes and does not know nets.

.. list-table::
   :header-rows: 1

   * - layer and neighbour
     - markers
     - gap drawn (nm)
   * - M1, rails
     - 31
     - 18
   * - M1, cell on the same net
     - 40
     - 18 at 24, 24 at 14, 25 at 2
   * - M1, same net
     - 12
     - 18 at 2, 34 at 10 (a notch)
   * - M2, rails
     - 49
     - 27
   * - M2, signal wires
     - 8
     - 18 at 7, 31.5 at 1

All gaps are at least the LEF's 18 nm on M1 and M2 and below the rule's 36 nm. Taking the standard cells' shapes alone, without the top's wires and vias, gives the same 18 nm at all 57 M1 spots of 18 nm, so those gaps lie inside the cells' layout. The router counts them because the V1 enclosure joins the pin. Where the top's V1 enclosures set the gap on M1, it is 24 nm (14 spots) or a 34 nm notch of the same net (10 spots). The gaps at 139 spots are the same in the 1.0 and 1.1 GDS. The spot against `eco_net_1742` exists only in 1.1. A few of them:

.. list-table::
   :header-rows: 1

   * - layer
     - marker box (um)
     - clock net
     - neighbour
     - 1.0 GDS
     - 1.1 GDS
   * - M2
     - (207.346, 4.869) to (207.383, 4.896)
     - `clk_delay_west14342`
     - VDD rail
     - 27 nm
     - 27 nm
   * - M2
     - (332.482, 34.524) to (332.519, 34.551)
     - `clknet_2_1_0_clk_column_14277`
     - VDD rail
     - 27 nm
     - 27 nm
   * - M1
     - (309.870, 7.803) to (309.906, 7.821)
     - `clknet_0_tck_trunk_74322`
     - VSS rail
     - 18 nm
     - 18 nm
   * - M1
     - (348.420, 44.037) to (348.445, 44.066)
     - `clk_delay_column4333`
     - its driver `clk_delay_column4351`
     - 18 nm
     - 18 nm
   * - M2
     - (515.650, 1.980) to (515.687, 1.998)
     - `clknet_0_clk_east1_14309`
     - `net3252`
     - 18 nm
     - 18 nm
   * - M2
     - (369.094, 34.488) to (369.131, 34.506)
     - `clknet_0_clk_column_14277`
     - `eco_net_1742`
     - no wire
     - 18 nm

Both layouts therefore carry the same geometry at these spots, and neither breaks a drawn rule of the LEF. What differs is the record. In 1.0 the pin ends are written as tapered to the default rule, as the router laid them. In 1.1 the same wires are written with the clock rule, which they miss by 2 to 18 nm. The wider spacing is a router constraint on the clock nets, not a drawn rule.

Sign-off agrees. `routing` found 0 violations on the 1.0 top (r05) and on the ECO (e06 and r06), with the note "nets with a non-default rule were held to the LEF's spacing, not to that rule's". `drc` passed on both, with the deck run on 196 of the die's 980 windows.

The router's standalone checker (`drt::check_drc`) on copies of the 1.0 routed and final databases reports 247 markers each, and on the ECO's rerouted database 309. None shares a box with the ECO's markers, and none has a supply net as a source. They are end-of-line, spacing, corner and minimum-width markers on M1 to M5 (two on M1, on a leaf net), which the sign-off command describes as false markers at the checker's tile edges. We did not sort them further.

What was run and read
---------------------

- Read: the ECO's `route_drc.rpt` and `repair_route_drc.rpt`, `route.log` and `repair_route.log` in both builds, the 1.0 top's `routed.log`, the flow's route scripts, the top's tree script and the ECO's route script, the 1.0 and 1.1 final DEF, both GDS files, the tech LEF, and the sign-off reports of r05, e06 and r06.
- Run: the rule and net query on the 1.0 tree to final databases and the ECO's netlist database, the standalone checker on three databases, one new detailed route of the 1.0 routed database (34 min), a DEF of the ECO's first routed database, and the GDS measurements.
- Not run: the kit's DRC deck at the marker spots, or any mapping of the spots to the windows that sign-off's `drc` judged. Its length-dependent spacing rules were not applied by us. The partition was not examined, and its routes report 0 markers.
- Not traced: why the new session lists 31 boxes twice, and the standalone checker's markers.
- Not read: the source of the installed OpenROAD build.
