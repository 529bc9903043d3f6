c01: continuous integration from a fresh clone
==============================================

We ran `.ci/run` in a new clone at 8dd7ef5, with an empty HOME and an empty build folder. It took 10 minutes of wall time (72 minutes of CPU), with the two function checks and the partition flow side by side (`make -j 3 ci`).

.. list-table::
   :header-rows: 1

   * - check
     - pucch_top
     - pucch_head
   * - bench (12 runs)
     - pass, 32 s, `slot_cycles` 62,248
     - pass, 31 s, tested as `dut.u_head0` to `dut.u_head3`
   * - mutants, all (of 30)
     - 26 caught
     - 27 caught
   * - mutants, control (of 20)
     - 20 caught, one set aside by rule
     - 19 caught
   * - early: sdc, constrained, exceptions
     - pass (25, 12 and 3 items)
     - pass (21, 19 and 3 items), taps pass
   * - floorplan and design checks
     -
     - check_floorplan and check_design pass in both modes

::

   PASS  mutants      2 of 2 items passed, 599 s
           note: survivor 3 (all): rtl/head/corr_scale.sv:57: u_head0.u_corr.u_scale.accum[12] inverted
           note: survivor 18 (all): rtl/common/sync2_bus.sv:13: u_head0.u_ing_fifo.u_read_sync.meta is never reset
           note: survivor 24 (all): rtl/common/clk_gate.sv:9: ... clk inverted at pin CLK of ... u_word_gate.u_icg
           note: survivor 27 (all): rtl/top/top_regs.sv:59: bit 13 of a constant inverted in 'err_cfg != 16'hFFFF'

The survivors were traced with the bench. The synchronizer stage is cleared by the other domain's reset before it is read, the inverted gate clock writes the same word half a cycle early, the correlator bit's inversions cancel between the clock-gate edges that read it, and the saturation constant needs 57,344 rejected packets (a trial check with 65,536 one-word packets caught it at about 15% more bench time, and was left out). At the partition, two lane groups of two lanes finish together at `LANES` = 5, so `groups_done[1]` is redundant there, and a release in the one cycle between a slot's last write and its report cannot be reached from the ports.
