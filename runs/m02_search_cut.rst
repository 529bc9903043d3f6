m02: a core reset inside a search, and the phase search_cut
============================================================

One fault passed every test in CI: the reset of `running` in `rtl/head/lane_ctrl.sv` (line 107) taken out, so that a core reset leaves a head's block search running. No bench run asserted `rst_n` while a search was running. This run finds how the fault can reach the top's ports, adds a bench phase that reaches them, and shows that the phase fails on the fault and passes on the 1.3 RTL.

Scratch runs
------------

The sources of `build/eco/src` were copied twice into a scratch folder under /var/cache, one copy with the fault. Both were built with Verilator 5.046 (`--binary --timing`, `-O0`) beside simple models of the clock-gate cell and the SRAM written for the scratch runs, which are not in the repository. A scratch phase of `reset_core` printed head 0's pair outputs, the top's sum buffer writes and the table writes after the reset. With the fault, the cut search went on after the reset:

- its pairs left head 0 at the end of each round (about every 226 cycles), and the top wrote them into the sum buffer for the cut block. By the RTL, detection reads a block only after a search of it in the same slot, which overwrites them;
- when the next search started within about 25 cycles of the end of one of its rounds, head 0 handed over that round's pairs after the start, so the new search's pairs were numbered from the wrong place and slot 0's first report was wrong.

A sweep of the reset over 280 to 640 cycles after the search start read in STATUS, in steps of 2 cycles with one reset and one checked slot each, failed for resets at 334 to 358 and 560 to 582 cycles and passed for all others. The same sweep of the fault-free copy was not run at 2-cycle steps. An earlier form of the phase with 12 resets 20 cycles apart passed on the fault-free copy and failed on the faulty one.

Reading `sum_buf` shows one more way, which was not run: a `SLOT_CFG` table word for the cut block's bank, written in the same cycle as one of the cut search's sum writes, is lost.

The phase
---------

`eco/bench_search_cut.patch` adds the phase `search_cut` to run `reset_core` and raises the run's watchdog from 200 to 330 µs. The phase asserts `rst_n` 12 times, 300 to 520 cycles after a search start read in STATUS, 20 cycles apart, so the resets span more than one round whatever its phase. The first reset cuts the search of slot 0 of the case `small`, and each later one that of slot 1, once slot 0 has been reported. After each reset, slot 0 is played again at once, so its search starts while the cut search would still run, and its reports must be the model's. A last pass plays slot 0 alone to its reports.

Sign-off runs
-------------

::

   signoff run signoff/pucch_top.toml --only lock,design,bench -j 12 --out .../sig_bench

At commit 0e654bf (its working tree before the commit): PASS lock, design and bench (20 of 20 items). The 12 runs took 93 s in all; `reset_core` ended at 267 µs in 16.4 s, `workload` at 197 µs in 11.2 s.

In a scratch clone with the same changes, after `make bench-src`, line 107 of `build/eco/src/rtl/head/lane_ctrl.sv` was changed from `running <= 1'b0;` to `;`:

::

   signoff run signoff/pucch_top.toml --only design,bench -j 12 --out .../mutdemo_out

   FAIL  bench        19 of 20 items passed, 108 s
           fail run/test=reset_core: BENCH FAIL reset_core/search_cut at 180614500 ps: report 0:
           expected 10014d3da832c51f, got 10014dfd4f22c746

The log shows the fail after the third reset, 340 cycles after the search start. The other 11 runs passed, so no other run catches the fault.

Limits
------

- The phase finds the fault through one window of about 25 cycles in each 226-cycle round. Its 20-cycle steps over 240 cycles hit that window for any phase, but not if a later schedule makes the window shorter than 20 cycles or the round longer than 240.
- The partition's configuration keeps the 1.0 testbench and does not run the phase. The fault lies in partition RTL, which the top's configurations also hold.
- The phase adds about 115 µs of simulated time to `reset_core`, which adds to the bench time that is already over the sign-off command's 40 s.
