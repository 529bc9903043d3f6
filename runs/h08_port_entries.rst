h08: partition port entries for signoff
=======================================

After h06 the partition's early run failed only on port entries that the configuration lacks. We ran it once more on the h07 layout with a trial copy of the configuration holding the entries below, placed ahead of the existing func entry for `*`, and every judged check passed (``SIGNOFF PARTIAL``: lock, placement, constrained, exceptions and sdc, 21 of 21 sdc items).

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - against
     - input_ns
     - output_ns
     - driver
     - load_ff
   * - `ing_valid`, `ing_first`, `ing_data`
     - func
     - pin
     - [0.0, 0.9]
     -
     - BUFx4_ASAP7_75t_L
     - 4
   * - `ing_ready`
     - func
     - pin
     -
     - [0.0, 0.9]
     - BUFx4_ASAP7_75t_L
     - 4
   * - `*`
     - func
     - mean
     - [0.0, 0.7]
     - [0.0, 0.7]
     - BUFx4_ASAP7_75t_L
     - 10
   * - `ing_ready`
     - shift
     - mean
     -
     - [0.0, 5.0]
     - BUFx4_ASAP7_75t_L
     - 4
   * - `*`
     - shift
     - mean
     - [0.0, 5.0]
     - [0.0, 5.0]
     - BUFx4_ASAP7_75t_L
     - 10

The top's early run on `build/pucch_top/synth.v` did not start at first. Its configuration names no view of `pucch_head`, and with one added it asks for the partition's Liberty at every corner, so the models are now written at TT and FF as well as SS. With a trial entry naming the LEF and the three models, the top failed two shift-mode items:

::

   fail clock/shift: 4 register clock pins have no clock: u_head0/ing_clk, ...
   fail load/shift: ing0_ready, ing1_ready, ing2_ready and 1 more: 4 fF (above 0 and at least 10)

The partitions' model clocks the ingress pins from `ing_clk` in every mode, so the top SDC now creates the ingress clocks in shift as well, at 10 ns, and times the ingress ports against them. The 4 fF load of the locked limits applies to func only, so shift takes the 10 fF of every other port. The top's early run then passed every judged check (``SIGNOFF PARTIAL``, 25 of 25 sdc items).
