r09: release 1.3, both levels and the derivative from the mended framing logic
=============================================================================

Commit 9717dae was cloned into an empty checkout under /work, where the sign-off command finds the locked limits, with `build/` linked to an empty folder under /var/cache. `make -j 3 THREADS=8 SIGNOFF_HEAD_JOBS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release signoff release-square` started there at 22:18:30. CI run c23 shared the machine at low priority for its first 14 minutes. This is not a clean one-make release run: make was stopped once, a flow commit was pulled in, and the partition's records were written by a run of their own before the release bars were applied.

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 22:18:30
     - make started at 9717dae
   * - 22:26
     - partition tree built, with setup -2 ps and hold +7 ps in the flow's estimate, the same as the trial run of the mended RTL through the tree at 28cdaf4 (the framing paths keep over 100 ps)
   * - 23:23
     - partition routed (detailed route 53 min at 8 threads); the func ECO found setup +8.5 ps and hold +0.3 ps and changed nothing
   * - 00:27
     - the shift ECO inserted 94 hold buffers (191 new or changed cells) and routed the partition again in 57 min, to 0 violations
   * - 00:31
     - partition trim: setup +8.1 ps, hold +6.5 ps, nothing to swap. Both tops' ECOs found nothing to change (strip setup +11.0 ps and hold +4.9 ps, derivative +5.4 ps and +2.0 ps in the flow's timing)
   * - 00:40 to 00:57
     - **SIGNOFF FAIL pucch_head** with `--release`: 27 checks passed; `electrical` failed on `u_corr_buf.u_head_gate.u_icg/SE` (324.6 ps against 320 ps at SS), and `record` on `excepted_endpoints` (19,594 against 19,614)
   * - 01:13
     - make stopped during both tops' sign-off. Every check that they had finished had passed, `electrical` and `slack` among them.
   * - 01:18
     - make restarted at a5bfd67 (the trim stage also takes slew misses), with `--record` for the partition alone. Only the partition's finish and trim ran again. The trim swapped `fanout4029` from BUFx2 LVT to SLVT, which cleared the slew miss with setup and hold unchanged, and both tops' ECOs ran again on the partition's new views with nothing to change.
   * - 01:22 to 01:34
     - **SIGNOFF PASS pucch_head** with `--record` (`-j 12`): 28 checks passed, and `record` wrote its 14 figures, committed as 5a688f8
   * - 01:38
     - make started at 5a688f8 with `--release`; nothing was rebuilt
   * - 01:39 to 01:57
     - **SIGNOFF PASS pucch_head** with `--release`: 29 checks passed, `lock` and `record` among them
   * - 01:57 to 02:37
     - **SIGNOFF PASS pucch_top** with `--release` (30 checks, `lock`, `levels` and `record` among them) and **SIGNOFF FAIL pucch_top_square** on `record` alone (29 passed): setup +10.6 ps against 1.2's recorded +43.0 ps, beyond the 20 ps that the command allows
   * - 02:37:50
     - the derivative's sign-off with `--record` on the same build started (`-j 12`)
   * - 02:42:12
     - make ended with status 2, for the derivative's sign-off alone; every project check and all 28 view checks passed
   * - 02:59:26
     - **SIGNOFF PASS pucch_top_square** with `--record`: 29 checks passed, and `record` wrote its 15 figures, committed as 0a8bb76
   * - 02:59:30 to 03:19:40
     - **SIGNOFF PASS pucch_top_square** with `--release` at 0a8bb76 (`-j 14`): 30 checks passed, `lock`, `levels` and `record` among them

The layout of every level comes from a5bfd67, whose design and flow equal those of 5a688f8 and 0a8bb76.

Cause and fix
-------------

The partition's slew miss came from the ECO's second full route, which placed and routed 94 shift hold buffers. One `scan_en` branch buffer, `fanout4029` (BUFx2, LVT), drives 30 scan flops beside the framing logic and the enable of the correlation buffer's head clock gate about 40 um away. After the route that net carried 17.5 fF of wire, and the gate's enable read 324.6 ps at SS, in the flow's timing and in sign-off alike. The ECO judges slew before its route, and no stage judged it after. The trim stage, which already swaps cells on setup-missing paths for a faster flavour of the same cell on the filled database, now first swaps the driver of each slew-missing net the same way. No cell moves and no wire changes. The partition's worst slew is then 314.4 ps at `u_corr.u_scale.u_line_gate.u_icg/SE`.

The mend takes four registers out of the framing logic (`next_slot` and `next_opens`), and the partition's excepted endpoints fell from 19,614 to 19,594 and its timed endpoints from 46,903 to 46,883. The command holds that count to its record, so the partition's records had to be written again. The derivative's setup slack moved from +43.0 ps to +10.6 ps at the same report port, `rpt_ready`, whose path to the report registers runs across the band. Its records must be written again too.

Result
------

::

   SIGNOFF PASS pucch_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_slot_cycles=62312 synth_cells=43385 die_area_um2=16744 core_area_um2=16669 cell_area_um2=7626.2 wire_length_um=2.461e+05 power_mw=28.111 period_ns=1 setup_slack_ns=0.007587 hold_slack_ns=0.00648 timed_endpoints=46883 exceptions=17 excepted_endpoints=19594 max_delays_ns=13.034
   SIGNOFF PASS pucch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL pucch_top_square (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pucch_top_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (at 0a8bb76, after its record run)
   figures: bench_slot_cycles=62312 synth_cells=18421 die_area_um2=92826 core_area_um2=92655 cell_area_um2=2946 wire_length_um=1.4155e+05 power_mw=128.12 period_ns=1 setup_slack_ns=0.010574 hold_slack_ns=0.00493 timed_endpoints=17942 exceptions=18 excepted_endpoints=7620 max_delays_ns=33.035 die_aspect=0.96956

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition r08
     - partition r09
     - strip r08
     - strip r09
     - derivative r08
     - derivative r09
   * - setup, func SS
     - +3.6 ps
     - +7.6 ps
     - +14.1 ps
     - +5.6 ps
     - +43.0 ps
     - +10.6 ps
   * - hold, FF
     - +4.1 ps
     - +6.5 ps
     - +1.2 ps
     - +2.0 ps
     - +2.6 ps
     - +4.9 ps
   * - power (estimate)
     - 28.28 mW
     - 28.11 mW
     - 129.57 mW
     - 128.91 mW
     - 128.78 mW
     - 128.12 mW
   * - static drop
     - 0.212%
     - 0.212%
     - 1.028%
     - 1.022%
     - 0.955%
     - 0.950%

The project's checks (make's `signoff-checks` and `square-checks`; no `build/signoff/own-checks*.failed` file):

::

   check_floorplan: pucch_head matches the plan; check_floorplan: pucch_top matches the plan   (strip and derivative)
   check_gds_cells: build/pucch_top/final.gds: one top cell, every cell defined once and equal to its source
   check_gds_cells: build/pucch_top_square/final.gds: one top cell, every cell defined once and equal to its source
   flat_timing: PASS   strip: func SS setup +42.0 ps, func FF hold +13.6 ps, shift FF hold +12.7 ps (top's paths; flat equal)
   flat_timing: PASS   derivative: +48.2 ps, +12.9 ps, +12.9 ps
   ir_maps: PASS       strip worst u_head3 VDD 1.429%, 1.786% at 1.25 times; partition share 0.441% VDD, 0.396% VSS
   ir_maps: PASS       derivative worst u_head0 VDD 1.230%, 1.538% at 1.25 times; frame 0.000% at every placement
   SCAN PASS: 8 of 8 outputs shift their chain          (partition)
   SCAN FAIL: 7 of 8 outputs shift their chain          (cut chain, required to fail)
   SCAN PASS: 20 of 20 outputs shift their chain        (strip and derivative)
   XSIM PASS: 2 of 2 runs without unknown control outputs   (RTL and netlists)
   BIST PASS: 10 of 10 runs read the expected status
   BIST FAIL: 0 of 1 runs read the expected status      (wrong expected status, required to fail)
   reset_data: pucch_head: 0 violations, PASS; pucch_top: 0 violations, PASS
   views: 14 of 14 checks of the strip, 14 of 14 of the derivative

Mutants
-------

The partition's configuration (1.0 testbench) caught 29 of 30 and 17 of 20, with survivors 18, 92, 98 and 101, as in r08. Both tops' configurations caught 26 of 30 and 17 of 20, with survivors 2, 6, 19, 24, 90, 102 and 104, as CI c23 did at 9717dae. Survivor 90 (control) holds bit 1 of the condition that writes a head's newer slot entry in the sequencer (`held_slot_next`). It was in the 1.1 draw (run e03), where a k-induction proof in a scratch folder showed it unable to change an output; that proof was not run again on 1.3. r08's draw did not include it.

The bench's 12 runs took 49 s in the partition's sign-off, 56 s in the strip's and 50 s in the derivative's, against the command's 40 s, and the check passed with that note.

Not run
-------

- A release run from a clean checkout of the final commit, in one make.
- A record run of the strip top: its records are 1.2's, and its 1.3 figures lie within them.
- `make picture` and `make square-picture` were not run by make. The three routed pictures in `doc/img/` were converted by their rules' `convert` commands from r09's `final.png` files.
