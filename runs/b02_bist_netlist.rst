b02: memory BIST of the strip's netlists through the TAP
========================================================

We ran the memory BIST of all 19 macros on the synthesized netlists of both levels, made by `make synth-head synth-top` at commit 70a8b7f, whose `rtl/` is the frozen RTL of b12adef. The routed netlists of the frozen RTL do not exist yet, so the check's default inputs (`$(HEAD)/final.v` and `$(TOP)/final.v`) were not run. The synthesized netlists have no scan chains and no clock tree, which the BIST does not need with `test_mode` low.

::

   make -j 2 bist-sim BIST_HEAD=build/pucch_head/synth.v BIST_TOP=build/pucch_top/synth.v

The target took 4 min 56 s of wall time (14 min of CPU), with three runs side by side and the run of `bist-sim-wrong` beside them, on a machine at a load average of about 10. A single run of the strip takes about a minute and a half. Icarus was used, as in the other netlist checks of the project, with the kit's cell models and the project's flop and SRAM models.

::

   memory BIST of 19 macros in the netlists build/pucch_top/synth.v and build/pucch_head/synth.v (four copies)

   head1        pass    69 s  stuck-at-0 at address 255 bit 63 of u_head1.u_corr_buf.g_macro[1].u_sram.u_mem
     idle       expected 0x000  read 0x000
     done       expected 0x0be  read 0x0be
     9 reads of MBIST_STATUS, done seen 3080 cycles of clk after the start

   abort_head3  pass    96 s  stuck-at-1 at address 0 bit 12 of u_head3.u_corr_buf.g_macro[2].u_sram.u_mem
     running    expected 0x201  read 0x201
     tdo_shift  expected 1      read 1
     tdo_trst   expected 0      read 0
     ctrl       expected 0x00   read 0x00
     abort      expected 0x200  read 0x200
     trst_n asserted 1406 cycles of clk after the start

   BIST PASS: 10 of 10 runs read the expected status

Results
-------

Every run also read MBIST_STATUS as 0x000 before the start. The abort runs list the read after `trst_n`.

.. list-table::
   :header-rows: 1

   * - run
     - faulty macro
     - status expected
     - status read
     - result
     - run time
   * - `clean`
     - none
     - 0x03E
     - 0x03E
     - pass
     - 57 s
   * - `head0`
     - `u_head0`, macro 0, address 0 bit 0 stuck at 1
     - 0x07E
     - 0x07E
     - pass
     - 64 s
   * - `head1`
     - `u_head1`, macro 1, address 255 bit 63 stuck at 0
     - 0x0BE
     - 0x0BE
     - pass
     - 69 s
   * - `head2`
     - `u_head2`, macro 2, address 128 bit 31 stuck at 1
     - 0x13E
     - 0x13E
     - pass
     - 85 s
   * - `head3`
     - `u_head3`, macro 3, address 77 bit 40 stuck at 0
     - 0x23E
     - 0x23E
     - pass
     - 68 s
   * - `top_queue`
     - report queue macro, address 3 bit 17 stuck at 1
     - 0x43E
     - 0x43E
     - pass
     - 84 s
   * - `top_sum0`
     - slot sum macro 0, address 254 bit 5 stuck at 0
     - 0x43E
     - 0x43E
     - pass
     - 54 s
   * - `top_sum1`
     - slot sum macro 1, address 224 bit 60 stuck at 1
     - 0x43E
     - 0x43E
     - pass
     - 82 s
   * - `abort`
     - none
     - 0x001 running, then 0x000, MBIST_CTRL 0, `tdo` low
     - as expected
     - pass
     - 103 s
   * - `abort_head3`
     - `u_head3`, macro 2, address 0 bit 12 stuck at 1
     - 0x201 running, then 0x200, MBIST_CTRL 0, `tdo` low
     - as expected
     - pass
     - 96 s
   * - `head1` against 0x03E (`bist-sim-wrong`)
     - `u_head1`, macro 1, as above
     - 0x03E (wrong on purpose)
     - 0x0BE
     - fails, as the rule requires
     - 59 s

The done bits were seen 3,080 cycles of `clk` after the Update-DR of the start, which is the 2,564 cycles of a run plus the crossings and the spacing of the polls (one read every 320 cycles). `trst_n` fell 1,406 cycles after the start and cleared the done bits, kept head 3's fail bit, cleared MBIST_CTRL and took `tdo` low within 1 ns, and no done bit rose by twice a run's length.

Testbench fault found on the way
--------------------------------

The first version returned each sampled `tdo` bit through an output argument of an automatic task into a bit of another automatic variable. vvp crashed with a segmentation fault on the RTL, and on the netlists every read returned 0, so the fault-free run ran into its poll limit with 0x000. The tasks now sample `tdo` into a testbench variable, and both the RTL and the netlists read as expected.

Routed netlists of the first pass
---------------------------------

The same check ran on the routed netlists of runs h12 and t07, whose RTL predates the freeze. Eight runs passed, at 188 to 222 s each with four side by side. Both abort runs read every status as expected but failed on `tdo`:

::

   abort        FAIL   247 s  no stuck cell
     tdo_trst   expected 0      read 1  MISMATCH

That RTL cleared the TAP and `tdo` only on a `tck` edge. The frozen RTL clears them at once from `trst_n` (commit 0747d05, design review R18), and its synthesized netlist passes, so this is a difference of the older RTL and not of the check.

Not checked
-----------

- The routed netlists of the frozen RTL, which are not built yet. The check should run on them by default once they are.
- Which macro of an engine failed. MBIST_STATUS has one fail bit per engine, so a run shows only that the fault sets its own engine's bit and no other. The head runs place their faults in the four macro positions of the one partition netlist, one in each copy, and the other twelve head macros were not given a fault.
- Faults other than one stuck cell, such as coupling, address decoder or transition faults, which the SRAM model cannot hold.
- Timing. Cells are zero-delay apart from 20 ps clock-to-output on the flops and the macro, so the run shows connectivity and function, and at-speed timing is left to the timing checks.
- A core reset during a run and a start while an engine runs. The bench's `mbist` and `reset_jtag` runs cover these on the RTL only.
- Run times vary by about half with the load of the machine. The first full run on the same netlists took about 100 s for each fault-free or faulty run.
