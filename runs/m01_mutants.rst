m01: surviving mutants, bench time and the BIST fail flag
=========================================================

We ran the function group of the sign-off command on both levels at commit 70a8b7f (the frozen RTL) to list the surviving mutants, then answered each survivor of the control draw with a test or with the reason it cannot change an output. The same checks were repeated at the end with `make coverage-top coverage-head function-top function-head` on the new bench, with the tree on main at 6a42d06 (the limits that the lock comparison asks for, and `make bist-sim`), held to three cores with `taskset`.

::

   signoff run signoff/pucch_head.toml --only function -j 2 --out .../out_head
   signoff run signoff/pucch_top.toml --only function -j 1 --out .../out_top

   after, pucch_head.function:
   PASS  mutants      2 of 2 items passed, 596 s
           note: survivor 14 (all): rtl/head/nrg_out.sv:34: u_search.u_nrg_out.groups_done[1] inverted ...
           note: survivor 17 (all): rtl/common/sync2_bus.sv:13: u_ing_fifo.u_read_sync.meta is never reset
           note: survivor 101 (control): rtl/head/head_frame.sv:327: u_frame.kill stuck at 0 in '~kill' ...

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level, draw
     - mutant
     - answer
   * - partition, control
     - 98: `slot_owned` reads `mode == DISCARD` for `mode == RECEIVE` in `head_frame`, so a release does not stop a slot that is still being received
     - caught by the new late release scenario of `backpressure`
   * - partition, control
     - 101: `~kill` stuck at 0 in the `sts_done` term of `head_frame`
     - not reached, see below
   * - partition, all
     - 20: the select of the ingress clock mux held at the functional clock
     - caught by a new check in `reset_ing`
   * - top, control
     - 104: `wr_position == 9` inverted in the `ring_held` logic of `u_head0.u_frame`
     - cannot change an output, see below
   * - top, control
     - 102: bit 6 of `quotient_pos` inverted in the noise sum branch of `detect`
     - cannot change an output, see below

The other survivors of the full draw are the ones traced in run c01. At the partition they are `groups_done[1]` of `nrg_out`, which is redundant at `LANES` = 5 (14), and a synchronizer stage that the other domain's reset clears before it is read (17). At the top they are a correlator bit whose inversions cancel (2), the same synchronizer stage (18), an inverted gate clock that writes the same word half a cycle early (24), and the saturation constant of `ERR_CFG` (27), which needs 57,344 rejected packets.

Late release
~~~~~~~~~~~~

A head that reports a slot already released sends its report to the sequencer's record of that slot. The record is cleared when the search starts, so the report is ignored unless four later slots are open, in which case the record belongs to slot n + 4. The `backpressure` run now builds that case after a core reset. Heads 0 and 1 send slot 0, head 2 stops in the middle of it, and head 3 waits. Once the search of slot 0 has started (STATUS bit 4), head 3 opens slots 1 to 4 with one unit each and stops inside slot 4. Head 2 resumes once the slot-end report of slot 0 has arrived, so its slot was released while it was still receiving. No head reports slot 4, which must therefore never end. The expected reports of slot 0 come from the new model case `small_h23_out` (heads 2 and 3 invalid), and slots 1 to 3 end unconfigured on DEADLINE (0x400).

With mutant 98 put into a copy of the RTL, head 2 goes on receiving the released slot and reports it complete, the report counts for slot 4, and the run fails:

::

   BENCH FAIL backpressure at 43676500 ps: report 5 is beyond the 5 expected: got 2040001000000000

Mutant 101 only changes `sts_done` in the one cycle in which a head is in FINISH with an empty write queue, and that cycle is the one in which the head reports. A release must reach the head in exactly that cycle, after the last write and before the report, to make a difference. The release follows the search by a fixed number of cycles, but the head's last write depends on the phase of its ingress clock and on the grant period, so no bench run can place the release there except by trying every cycle, one search (about 8,000 cycles) per try. A release one cycle late would also fail the frozen RTL, as the next paragraph shows. We left it as a survivor.

While building the scenario we found a weakness of the frozen RTL. If head 2 resumes as soon as the search of slot 0 has started, it finishes slot 0 before the release, and its report, which the interface says must be ignored, counts for slot 4. Slot 4 is then searched and ends with a slot-end report although no head reported it:

::

   BENCH FAIL backpressure at 43661500 ps: report 5 is beyond the 5 expected: got 2040001000000000

This needs five slots in flight, which a head can only reach by cutting slots short, and the run therefore holds head 2 until slot 0 has ended. It is not fixed, since the RTL is frozen.

Mutants that cannot change an output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 104 marks position 9 as held by the slot of every write to another position, and not by a write to position 9 itself. Position 9 matters only when a write to it checks `held`. The ring base of every slot is even, so position 9 is always the symbol after position 8 in the same slot, and every write to position 9 comes right after that slot's writes to position 8, since the queue holds words of one slot at a time and in order. With the mutant the last writer is therefore the writing slot, and the write never waits. Without it, position 9 and position 8 are always held by the same slot (both are written by it and freed by the same tag), so the write to position 8 has already waited for that holder, and the write to position 9 never waits either. The sign-off command's proofs of 102 and 104 stopped at their CPU limit without a verdict on the top, which is why both stay survivors.

Mutant 102 inverts bit 6 of `quotient_pos` in each cycle in which `value_valid` is high, which happens only while the noise of a block is summed (SCAN and SCAN_WAIT). `quotient_pos` is set to 84 in the last step of MULTIPLY before it is read, by `div_skip` in DIVIDE and by the threshold compare in TEST, and MULTIPLY is entered only once `value_valid` is low. Its value during the sum is never used.

Ingress reset in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

`reset_ing` asserts `rst_n`, stops the ingress clocks and raises `test_mode`, which clocks the ingress side from `clk`. It only checked that every `ingN_ready` was high 8 cycles after the release. A ready left high from before the reset passed that check, so a mux stuck at the functional clock survived. The run now also checks that every ready is low after 8 cycles of `rst_n` in test mode. With the select held at the functional clock in a copy of `clk_mux` it fails:

::

   BENCH FAIL reset_ing at 48211500 ps: ing0_ready high after 8 cycles of rst_n in test mode with ing0_clk stopped

Bench time
----------

The runs spent about a sixth of their time evaluating the triggers of the bench's own `wait` statements. Verilator computes the expression of every wait statement at every step of the model, whether or not a process waits on it, and tasks such as `play_case` are inlined at each call, each with its own copy. Every wait now polls at the falling edge of `clk`, which keeps 345 trigger values instead of 418. Nothing else changed, so every run makes the same checks on the same traffic. The report sequences and `slot_cycles` (62,304) are unchanged, and reports arrive up to one cycle later.

The time of a run depends on the load of the machine, so we compared the old and new bench in pairs of sign-off runs started side by side (`--only design,bench -j 1`), one pair for each level, and counted the instructions of one run with callgrind:

.. list-table::
   :header-rows: 1

   * - measure
     - before (70a8b7f)
     - after
   * - the 12 runs, CPU time, side by side, top
     - 39.6 s
     - 34.8 s (with the new scenario)
   * - the 12 runs, CPU time, side by side, partition
     - 46.8 s
     - 39.3 s
   * - `readback`, instructions
     - 4.57 G
     - 3.95 G
   * - `backpressure`, simulated time
     - 31 us
     - 44 us
   * - `slot_cycles`
     - 62,304
     - 62,304

The old bench measured 44.6 s (partition) and 48.7 s (top) in the first function runs, which shared the machine with the coverage builds of both levels, and 43 s in CI (run c03). In the final `make` run, whose function targets start six runs at a time and which we held to three cores, the new bench measured 32.6 s at the top and 42 s at the partition, with the same `workload` run taking 6.4 s and 10.7 s. Under that load the partition's runs went over the 40 s that the sign-off command asks for (note: the runs took 42 s in all).

BIST fail flag
--------------

The bench and coverage runs of the sign-off command both build the kit's behavioural `fakeram_256x64` (`platforms/asap7/verilog`), copied by the command with its writes corrected to whole words and with coverage off. It has no define or plusarg that injects a fault. Its only option, `corrupt_mem_on_X_p`, corrupts the array on an unknown control, which a two-state run never has, and the bench may not set parameters or reach inside the design. The fail flag of `mbist` therefore stays excluded at both levels, with a reason that says so. It is reached by the netlist BIST simulation (`make bist-sim`, run b02), whose SRAM model plants a stuck cell from plusargs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (70a8b7f)
     - after
   * - partition mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - top mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (102 and 104 cannot change an output)
   * - bench, the 12 runs, side by side
     - 46.8 s partition, 39.6 s top
     - 39.3 s partition, 34.8 s top
   * - partition line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - top line and branch coverage
     - 99.79%, 99.65%
     - 99.79%, 99.65%

The top's uncovered points are the same three as before: two exponent branches of the leakage test in `detect` (lines 428 and 447) and the saturation of the DEADLINE counter in `seq` (line 175).

Not checked
-----------

- Mutant 101 is not caught, for the reason given above.
- The mutants of the partition were put into a copy of the RTL by hand to see the new checks fail. The sign-off command's own draw was not rerun with a different seed.
- The bench time was measured on a machine shared with layout runs. Side by side the new bench is 12% (top) and 16% (partition) faster, but under a heavy load its runs can still take over 40 s, as the partition's did in the final `make` run.
