h13: the frozen partition, with chains kept to their clock tree
================================================================

The partition of the frozen RTL (b12adef, `LANES` = 5) ran from synthesis to GDS and views with the flow of commit 09ce189, and the sign-off command ran whole on it as s04. Synthesis gave 43,379 instances and 9,198 flops. The layout closed setup and func hold, routed with no marker, and missed hold in shift on two chain hops by 17 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - hold (ps)
     - utilization
     - instances
   * - placed
     - -7 / -52
     - +9
     - 0.591
     - 
   * - tree, repaired (func)
     - -6 / -6
     - +9
     - 0.630
     - 51,710
   * - shift hold repaired
     - 
     - +10
     - 0.633
     - 52,290
   * - global route, repaired
     - -7 / -33
     - +10
     - 0.634
     - 52,592
   * - final, extracted (flow)
     - +3 / 0
     - +5
     - 0.634
     - 
   * - sign-off s04
     - +5.9 (func SS)
     - +4.6 func FF, -16.9 shift FF
     - 63.4%
     - 50,726 placed cells

Detailed routing ended with no violation after its fifth pass, and the sign-off `routing` and `drc` checks found no marker, so the 2.16 um gap between the stacked SRAMs clears the two M4 spacing markers of the first pass (h12).

Shift hold
----------

In the first pass the chains were cut by location and missed hold in shift by 487 ps on 1,031 hops, and a trial repair took 8,957 buffers. Two causes were found in the paths.

- The tree builder padded the clk leg of the ingress clock mux with 20 delay buffers (``delaybuf_4`` to ``delaybuf_23``, about 250 ps), so in shift the ingress flops were clocked 314 ps after the core's at FF. `cts.tcl` now removes delay buffers that lead into clock logic other than buffers, gates and flops, and the stitch takes each strip's ingress flops together at the chain's turn. Each chain then enters and leaves the ingress tree once (10 domain changes in all).
- A hop has no logic, so it misses hold wherever its capture flop is clocked a little later than its launch flop, and the 5% derate counts against the part of the tree that the two flops do not share. With the domains kept together, the location walk still crossed between leaves at most hops, and the repair took 6,184 buffers at 4,063 endpoints. `scan_order.tcl` now reorders every chain after the tree, in bands of 300 flops along its walk: leaf by leaf, sibling leaves together, the latest branch first. Chain ends and lengths stay.

.. list-table:: Shift hold repair of the partition
   :header-rows: 1

   * - chains
     - endpoints repaired
     - buffers
   * - first pass, by location (trial)
     - 4,476
     - 8,957
   * - domains together, padding removed
     - 4,063
     - 6,184
   * - and ordered by leaf, bands of 150
     - 856
     - 1,039
   * - and sibling leaves together, bands of 300 (this run)
     - 528
     - 580

The order added about 1,100 um of placement wire. Func hold after the tree took 4,182 buffers at 1,841 endpoints, most of them on the ingress inputs, which arrive at 0 ps against `ing_clk` at the pin.

After routing two hops still missed hold in shift at sign-off, by 15.4 ps at SS and 16.9 ps at FF (``elem_data[29]_reg/QN`` to ``u_search.g_energy[1].u_lane_energy.best[0][20]_reg/SI``). The shift repair runs on placement estimates after the tree, and no shift repair follows global routing.

The scan shift simulation passes all eight chains of this database (`make scan-sim-head`), and the chain cut in a copy fails at its own output only.

Sign-off s04
------------

Every check of the layout passed except these:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - shift hold -16.9 ps at FF on 2 of 27,997 endpoints
     - as above
   * - rtl
     - 200 of 9,289 registers' next states differ, ``product[0][19]`` to ``[34]`` and ``q[0]`` of every lane
     - under investigation; `equiv` (final against synthesized netlist) passes, so the difference comes from synthesis or from how the RTL is read
   * - gatesim
     - every run fails at the first edges on an assertion of `sum_buf`
     - the bench leaves `rst_n` undriven until its first test task, and the gate-level runs start every variable at random or at ones, so the assertion acts before reset
   * - record
     - no row yet
     - the level has not passed whole

Figures of s04: 28.4 mW at the workload, IR drop 0.526% against 0.6%, 242,193 um of wire, clock latency 308 ps, mutants 90% and control mutants 90% (survivors 14 and 17), coverage 100%, crossings listed and passing under the frozen RTL's names.
