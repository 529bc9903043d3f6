t09: the top's own clock tree, routed on the frozen partition's views
======================================================================

The frozen RTL's top ran from synthesis to GDS (flow of commit 919b24b, 5 threads) with the views of the frozen partition, which replaced those of run h12 before the scan stage. The run decided the shape of the top's tree, diagnosed the first pass's shift hold, and showed what the routed top still lacks.

Tree
----

The partition's timing views give its `clk` pin a clock tree path of 206 to 324 ps at SS and 129 to 210 ps at FF (rise, min and max), so `cts_top.tcl` takes 265.1 ps and 169.5 ps as the partition latency. The top's registers are balanced to the partitions' registers, at pin arrival plus that latency, at SS.

The tree was tried three ways on the placed top before this run, each judged on the placement estimate:

- One branch for all channel registers west of the column and one for those east of it left leaves spanning up to 178 um between the stage blocks and the end registers, and the SRAMs 41 um from their leaf. 27 clock pins were over the 60 ps that signoff allows at TT (worst 85.7 ps). Each compact block of registers now has a group and branch of its own, and each SRAM a buffer beside its pin (worst 22.9 ps).
- With every group on its own branch from the root, each register's clock path was about 600 ps of separate buffers, and the 5% derates cost about 60 ps between the top region and the east end at global route (`rpt_data[1]_reg` -76 ps). The top's registers now share a hub, the common delay after it and the drop to the channel, about 250 ps of their path.
- The placer left the report registers as far as 186 um from their pins; the registers at the pins are now placed at the ends of the channel with the channel registers.

Latencies after extraction, mean of each group's early and late arrival of the rising edge:

.. list-table::
   :header-rows: 1

   * - figure
     - t07 (first pass), SS / FF (ps)
     - t09, SS / FF (ps)
   * - partition `clk` pins
     - 198 to 312 / 134 to 244
     - 339 to 353 / 210 to 221
   * - mean of the top's registers on `clk`
     - 597 / 386
     - 587 / 353
   * - partitions' registers (pins plus latency)
     - 471 to 585 / 304 to 414
     - 604 to 618 / 379 to 391
   * - east port registers (168), from the mean
     - -26 to +173 / -23 to +147
     - +13 to +20 / +15 to +21
   * - west port registers (24), from the mean
     - -30 to +56 / -29 to +43
     - +13 / +9 to +10
   * - worst clock pin slew at TT
     - 295 ps (signoff, s02)
     - 22.9 ps (placement estimate)

The port registers at both ends are now within 21 ps of the mean, against the 50 ps bar. The partitions' registers come out 17 to 31 ps after the top's at SS and 26 to 38 ps at FF: the partitions' trunk gained more from extraction than the register tree, which the placement estimate (their registers at 634 to 637 ps, the top's at 631 to 647 ps) did not show.

Shift hold
----------

We read the 82 endpoints that failed shift hold at SS in the first pass (run s02, -191 ps) again on its routed database with its extraction, in the shift constraints. All are on `clk`, the only clock in shift. They fall into three kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - worst (ps)
     - cause
   * - chain hops QN to SI between the top's flops
     - 56
     - -191
     - launch and capture on different leaves, 89 to 145 ps apart; the worst capture leaf sat behind a long-wire buffer on the clock net (`wire3676`, 302 ps slew at `u_nrg_sum.stage_tag[18]_reg`) and arrived 283 ps late
   * - `scan_in` and `scan_en` into the west end and the channel
     - 16
     - -139
     - the scan input stage at the west end was clocked 131 ps after the mean arrival from which the ports' budgets count
   * - `u_head0` outputs into the north stage 0 registers
     - 10
     - -15
     - the top's registers were clocked up to 120 ps after `u_head0`'s registers

::

   Startpoint: u_nrg_sum.stage_tag[30]_reg
   Endpoint: u_nrg_sum.stage_tag[18]_reg
        0.5040 ^ u_nrg_sum.stage_tag[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.7868 ^ u_nrg_sum.stage_tag[18]_reg/CLK (SDFHx1_ASAP7_75t_L)
       -0.1914   slack (VIOLATED)

No failing hop joined two flops on one leaf. The cause is the first pass's tree (skew between its leaves and its late ends), together with the missing repair of hold in shift, which the flow has had since (`hold_shift.tcl`). The stitching is not the cause: a hop between neighbours on different leaves is normal, and it holds once the leaves agree. The top's tree fixes it: after the func hold repair and before its own, shift hold on this run's tree was -10.1 ps at SS on the placement estimate (`north_done[1]_reg` to `north_energy[22]_reg`, a chain hop), and after extraction shift hold is +12.8 ps at SS and -5.5 ps at FF on 2 hops between the column and the west1 and east0 blocks, 61 and 72 ps apart at FF. Shift hold is repaired only after the tree, on the placement estimate, so routing took those 2 hops below zero.

Layout
------

Detailed routing ended with 6 markers, all shorts at the west edge between M6 pins (`scan_in[2]`, `scan_in[6]`, `scan_out[0]`, `scan_out[6]`, `tck`, `tms`) and the grid's M6 straps, which reach the die edge:

::

   violation type: Short
           srcs: net:VSS net:scan_in[6]
           bbox = (0.0000, 7.1680) - (0.1310, 7.2000) on Layer M6

None is at the SRAMs of the top region: the stacked pair stands 2.16 um apart (`u_rpt_queue.u_sram.u_mem` from y 30.24 to 72.24 um, `u_sum_buf.u_sram0.u_mem` from 74.4 um), and the M4 spacing marker of the first pass between them is gone. The end pins are on M4 alone from commit 09ac433.

After extraction eleven pins were over the 320 ps slew limit, all on BUFx2 drivers of the broadcast (`south_cfg_addr`, `south_cfg_data`) towards `u_head2` and `u_head3`, worst 367 ps; repair at global route had left them under the limit on its estimate. The top's repair after global routing now keeps a 20% margin. Legalization never moved a cell more than 6.0 um (reach 27 um), but one net on `rst_n` crossed `u_head2` at placement, because the placer put the port reset synchronizer under `u_head2`; it is placed below the top region from commit 72aa49e.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - hold (ps)
     - notes
   * - placed
     - +30 / 0
     - +8
     - 8 cells over a partition before legalization, deepest 4.7 um
   * - tree, repaired
     - +7 / 0
     - +10 (func), +10 (shift)
     - 602 hold buffers in func, 192 in shift
   * - global route, repaired
     - -34 / -34
     - +10
     - `scan_in[10]` to its chain head in the top region
   * - final, extracted
     - +28 / 0
     - +3
     - 6 markers, 11 slew violations

Not run on this database: the sign-off command, the project's checks other than `check_floorplan.tcl` and `check_bumps.tcl`, and shift timing beyond the hold figures above.
