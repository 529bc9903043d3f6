v01: hand-off views of the first pass, read back and checked
============================================================

We built the hand-off views from the first pass's routed databases (the partition of run h12 and the top of run t07, with the supplies of s03 connected) and ran every view check on them, with the flow of commit ebcfa8a. The databases stay where the first pass left them. `build/h12` links to them, and holds the partition's LEF copied and its three models written again by the current `timing_model.tcl` and SDC:

::

   make check-views VIEW_HEAD=build/h12/pucch_head VIEW_TOP=build/h12/pucch_top

The whole target took 11.3 minutes at 2 threads, and the second run, after the timing check began to compare rising and falling edges apart, 8.4 minutes of which the three partition corners were rerun at a load average near 20. The 20 views take 297 MB, and the manifest was written over exactly those files.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - result
   * - LEF
     - `pucch_head.lef` and `pucch_top.lef` with the technology LEF in OpenROAD, the level's netlist and `flow/settings.mk`
     - pass, 179 partition pins (110 south, 69 north) and 419 top pins (278 north, 102 east, 39 west), each on its edge and layer
   * - GDS
     - `pucch_head.gds` and `pucch_top.gds` in KLayout
     - pass, one top cell each, the outline's extent, only `fakeram_256x64` empty, the four partitions at their places R0 with the partition's geometry
   * - timing models
     - each model in a wrapper, against the hand-off netlist and SPEF at the same corner in sta (func, no derates, clock drivers off)
     - pass, 590 partition and 1,436 top port checks at each of SS, TT and FF, largest difference 0.93 ps (partition) and 1.32 ps (top) against 3 ps
   * - SDC
     - each hand-off SDC on the hand-off netlist and SPEF at SS and FF in sta
     - pass, all four files repeat the level's setup and hold WNS and TNS and its endpoint count

::

   port               check      routed      slack model       slack     diff
   ing0_data[0]       setup rise check      781.87 check      781.87     0.00
   rpt_data[0]        setup rise output    -545.50 output    -544.80     0.70
   rpt_data[0]        hold rise  output     919.78 output     954.80    35.02
   pucch_top ss: 1436 port checks within 3 ps, largest difference 1.32 ps

   figure      level's SDC hand-off SDC
   setup_wns        -45.37       -45.37
   hold_wns        -137.66      -137.66

The slack figures come from the first pass's layout under the current SDC, and they are not sign-off figures. The top's func hold of -137.66 ps is worse than the -71 ps of run s02. Its worst endpoints are the scan pipeline registers at the west end (`scan_pipe_in[1]_reg/D` and its neighbours), which the current SDC times against the `scan_in` budget in func. The worst hold endpoint of s02 was `rpt_data[51]_reg`, fed from `rpt_ready`. We did not look further into the difference.

Models of the first pass
------------------------

The partition's models that run h12 wrote fail the timing check. They have no arcs on `scan_in[7:0]`, because the SDC of that run cut `scan_in` with a false path, and the current SDC gives the chain heads the port's budget:

::

   FAIL scan_in[7] setup rise: check in the routed netlist, none in the model
   pucch_head ss: 32 failures

Written again from the same database, the models equal those of h12 line for line, with the `scan_in` arcs added, and pass.

.. list-table::
   :header-rows: 1

   * - partition model at SS
     - failures
     - largest difference
   * - written in run h12
     - 32, all on `scan_in[7:0]`
     - 0.93 ps on the other ports
   * - written again in this run
     - 0
     - 0.93 ps

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - LEF
     - `ing_valid` moved to the south edge in a copy of `pucch_head.lef`
     - FAIL ingress pin ing_valid on the south edge at x 63.42, not in the middle of the north edge
   * - LEF
     - `cmd_data[0]` moved to the west end in a copy of `pucch_top.lef`
     - FAIL stream pin cmd_data[0] on the west edge, not the east end
   * - GDS
     - top cell of a copy of `pucch_head.gds` renamed
     - FAIL top cell pucch_head_old, expected pucch_head alone
   * - GDS
     - `u_head2` moved 0.216 um east in a copy of `pucch_top.gds`
     - FAIL pucch_head placed at ... 406.872 ...
   * - GDS
     - one shape of layer 30/0 taken out of the partition's cell in a copy of `pucch_top.gds`
     - FAIL pucch_head differs from build/views/pucch_head.gds in 1 cells
   * - timing models
     - the rise constraint of `cfg_valid`'s setup arc raised by 10 ps in a copy of `pucch_head_ss.lib`
     - FAIL cfg_valid setup rise: model slack 361.30 ps, routed netlist 371.30 ps
   * - timing models
     - the SS model against the FF netlist
     - 561 failures
   * - SDC
     - `pucch_head_func.sdc` without its 30 ps setup uncertainty on `clk`
     - FAIL setup_wns 31.87 from pucch_head_func.sdc, 1.87 from the level's SDC
   * - manifest
     - a stray `build/views/pucch_head.sdc`
     - FAIL build/views holds files that are no view: pucch_head.sdc

The first version of the timing check compared each port's worst edge only, and the 10 ps shift of the rise constraint went unseen behind the fall edge. It now compares rising and falling edges apart.

Found and left as they are
--------------------------

- In func the top's SDC puts no bound on `ing0_rst_n` to `ing3_rst_n`. Its scan chain section sets `heads` to the chain head pins, and the reset section then loops over those names, so every `get_ports ing${head}_rst_n` matches nothing (STA-0366, "port 'ingscan_pipe_in[7]_reg/D_rst_n' not found"). The early run never shows it, because the synthesized netlist has no SI pins. The hand-off `pucch_top_func.sdc` inherits the gap.
- The top's GDS holds each shape of the 185 standard cells that both levels use twice (AND2x2_ASAP7_75t_L with 160 shapes against 80 in the partition's stream), because `gds.py` reads the partition's GDS after the kit's and KLayout adds the second copy to the cell of the same name. The merged geometry is the same, so the GDS check prints a note.
- The models hold only the late clock-to-output, so output hold in the model is optimistic: 14 to 21 ps at SS and 8 to 12 ps at FF on the partition's outputs, and up to 36 ps on the top's (`rpt_data`). It is listed in every report and not judged.
- With a failing view check `make views` stops, and with it `make signoff`, which depends on it, before the sign-off command runs.

Not checked
-----------

- The timing models in shift, which they are not written for, and any figure with the SDC's derates, which write_timing_model sets aside.
- Ports bounded by an exception (`rst_n`, `trst_n`, and at the partition `ing_rst_n`) and ports with no timed path in func (`test_mode`, `scan_en`, and at the top the ingress resets, for the reason above).
- Whether a GDS is its database's, whether a netlist matches its RTL, and whether the SPEF covers every net, which the sign-off command judges (drc, equiv, parasitics).
- The views of the frozen RTL, which has no layout yet.
