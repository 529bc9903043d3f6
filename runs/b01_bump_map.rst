b01: bump map on the mesh
=========================

The first bump map put its source points half a strap off the M9 mesh. `bumps.py` took the strap offset as the strap's west edge and VDD as the first rail, while pdngen centres the first strap on the offset and, left to itself, started the pattern with VSS:

::

   VDD {3.8-5.4 y0.0-135.81} {9.2-10.8 y0.0-135.81} ...
   VSS {1.2-2.8 y0.0-135.81} {6.6-8.2 y0.0-135.81} ...

No point lay inside a strap of its own rail (the few that touched a strap touched its edge). Signoff would have fed the grid where it has no metal of that net, or not at all.

The top grid now states `-starts_with POWER` for M8 and M9, the generator centres each rail's straps on the offset, and `check_bumps.tcl` (in `make check-top`) compares every point with the grid's M9 straps. It was seen to fail on a copy of the map with the two rails swapped.

.. list-table::
   :header-rows: 1

   * - map
     - VDD points on VDD straps
     - VSS points on VSS straps
     - check_bumps
   * - rails swapped
     - 0 of 270
     - 0 of 230
     - fail
   * - generated
     - 230 of 230
     - 270 of 270
     - pass

The drop itself was not computed: signoff's ir check needs the routed top and its workload.
