h03: first placement of the partition
=====================================

The first placement of the complete partition closed at -159 ps with 9.6 ns of negative slack. Every one of the worst paths was a scan hop: a flop's QN to the next flop's SI, launched by one clock and captured by the other where a chain passes from the ingress domain to the core domain.

::

   u_corr.delay_a_im[4]_reg/QN (SDFHx1_ASAP7_75t_L)
   u_ing_fifo.g_entry[5].entry[24]_reg/SI (SDFHx1_ASAP7_75t_L)
                            -159.1   slack (VIOLATED)

`scan_en` is 0 by case analysis in func, but SDFH carries an SI setup check without a `when` condition next to its conditional ones, so the check stays. The SDC took the paths into SI pins out of func timing with a false path (h06 replaced it with a bound). Shift mode still times every hop.

The run also showed that global placement could not meet the 0.60 target density (minimum feasible 0.68 once the macros and keep-outs are taken out), so the target became 0.70.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - h03
     - -159
     - -9,564
     - scan hop, `ing_clk` to `clk`
   * - h04
     - -4
     - -7
     - `u_search.base_cover` to `u_rot_rom.near`, 22 levels

The paths left in h04 are RTL paths in the core clock: the phase sum and rotation table lookup of the lanes in one cycle (22 levels), and the correlator's `b_keep` into `delay_b_re` and `bq_im` (about 25 levels, -7 ps). Both are reported for the RTL.
