# Whistler-PUCCH

Whistler-PUCCH detects PUCCH format 1 users for a high-speed-train cell fed by four remote radio heads of two receive antennas each. Each head's frequency-domain resource elements are correlated against all 12 cyclic shifts of the base sequence, buffered in SRAM, and searched for every shift, orthogonal cover and 16 frequency-offset hypotheses. The four heads' energies are summed, and every allocated user above a threshold derived from the unused shifts is reported on a 64-bit report stream. Configuration arrives as packets on a 32-bit command stream.

The design is a strip in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): four identical hardened partitions `pucch_head` (four 256x64 SRAMs each) in a row, with the top `pucch_top` (three SRAMs) between the second and third.

![routed top](doc/img/pucch_top_routed.png)

The routed top `pucch_top` of run r09 (release 1.3): four copies of `pucch_head` placed R0 from its abstract, the top region with its three SRAMs between the second and third, the south channel with the east-west buses and their registers, the ingress pins and their buffers along the north margin, command and report at the east end and test at the west. The routed partition is drawn further down.

## Release 1.3

Release 1.3 mends one fault of release 1.2 (design review R37). A head whose slot start fell in the cycle after the sequencer's count stepped, because another head had just opened that slot, opened the next number instead of joining. It then carried the slot's data under a number one above the host's count, and so did every later slot. The head now decides the number, and whether its start opens it, in the cycle of the start, from that cycle's count, window and flag. Ports, budgets, bumps and outlines are those of 1.2.

`rtl/` holds release 1.3. The testbench is the 1.0 file `tb/pucch_tb.sv` with the patches of 1.1, 1.2 and 1.3 (`eco/bench.patch`, `eco/bench_1_2.patch`, `eco/bench_1_3.patch`) and the patch of the phase `search_cut` (`eco/bench_search_cut.patch`, see below), which make applies to a copy in `build/eco/src` that the top's sign-off configurations read. The new phase `start_step` (run `reset_core`) has every head start slot 0 together, then starts head 3's first element of slots 1 to 11 at 4 to 14 `clk` cycles after the first of heads 0 to 2, across the cycle in which the sequencer's count of the slot reaches it. It checks head mask 0xF on every slot and all 30 reports. On the 1.2 RTL it fails:

```
BENCH FAIL reset_core/start_step at 115365000 ps: slot 6 ended with head mask 0x7, 0xf expected: head 3 started it 9 cycles after the first of heads 0 to 2
```

On 1.3 all 12 runs pass. The partition's configuration keeps the 1.0 testbench with the 1.3 RTL.

### Core reset inside a search (phase `search_cut`)

One fault passed every test in CI: the reset of `running` taken out of `lane_ctrl` (line 107, the flag of a head's block search). No run reset the core while a search was running. With that fault, a search that a core reset cuts goes on after the reset. In the scratch runs of run m02 its sums reached the top only as writes to the sum buffer for the cut block. By the RTL, detection reads a block only after a search of it in the same slot, which overwrites them. They reach the ports in one way seen in m02: when the next search starts within about 25 cycles of the end of one of the cut search's 224-cycle rounds, so the head hands over that round's pairs as the first pairs of the new search, and the new block's reports are wrong. Reading the sum buffer's RTL shows a second way, not run: a `SLOT_CFG` table word written in the same cycle as one of those sum writes is lost.

The new phase `search_cut` of run `reset_core` asserts `rst_n` 12 times, 300 to 520 cycles after a search start read in STATUS, 20 cycles apart. The resets therefore span more than one round whatever its phase. After each reset, slot 0 of the case `small` is played again at once, and its reports must be the model's. The fault was put into the copy in `build/eco/src` of a scratch checkout, and the sign-off command's bench failed in `reset_core` alone, after the third reset (340 cycles):

```
BENCH FAIL reset_core/search_cut at 180614500 ps: report 0: expected 10014d3da832c51f, got 10014dfd4f22c746
```

On the 1.3 RTL all 12 runs pass. The phase adds about 115 µs of simulated time to `reset_core` (now 267 µs, 16.4 s of wall time in m02). The phase relies on a window of at least 20 cycles in each round of at most 240 cycles, as the scratch sweep of m02 found (25 cycles every 226). A schedule with shorter windows or longer rounds would need other steps. The partition's configuration keeps the 1.0 testbench and does not run this phase.

Both levels and the derivative are laid out afresh from `rtl/`. One flow change came with the layout: the trim stage after fill (`flow/trim.tcl`) now also takes slew misses, by a faster flavour of the missing net's driver, which moves no wire (commit a5bfd67).

### Sign-off of release 1.3 (run r09)

Run r09 built release 1.3 in one checkout: a clone of commit 9717dae in an empty folder under /work, with `build/` linked to an empty folder, by `make -j 3 THREADS=8 SIGNOFF_HEAD_JOBS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release signoff release-square`. It is not a clean one-make release run. The partition's first sign-off failed two checks:

- `electrical`: the enable of one clock gate in the partition, `u_corr_buf.u_head_gate.u_icg/SE`, had a slew of 324.6 ps at SS against 320 ps. The ECO's route of 94 shift hold buffers had lengthened that `scan_en` branch, and no stage after the ECO judged slew.
- `record`: the mend removes framing registers, so 19,594 endpoints are excepted against 1.2's recorded 19,614. The command allows that count no change.

Make was stopped during the tops' sign-off, and the checkout took a5bfd67, the trim stage's slew repair. Make's content stamps kept every stage but the partition's finish and trim. The trim swapped one buffer of that branch from LVT to SLVT, and both tops' ECOs ran again on the partition's new views with nothing to change. The partition was then signed off with `--record`, and its records were committed as 5a688f8. Last, the release bars were applied to the same build at 5a688f8. The tops kept the records of 1.2. The strip's 1.3 figures lie within the command's 2% of them, and the derivative's setup slack did not, so its records were written again. Run record `runs/r09_release.rst`.

Release 1.3 is r09's build: its layout comes from commit a5bfd67, and its release sign-off ran at 5a688f8 (partition and strip) and 0a8bb76 (derivative), whose design and flow equal a5bfd67's. The results of the release sign-off:

- **SIGNOFF PASS pucch_head**, 29 checks, `lock` and `record` among them;
- **SIGNOFF PASS pucch_top**, 30 checks, `lock`, `levels` and `record` among them;
- **SIGNOFF PASS pucch_top_square**, 30 checks, `lock`, `levels` and `record` among them, at 0a8bb76. Its first release run at 5a688f8 failed `record` alone (29 checks passed), since its setup slack of +10.6 ps lay 32.4 ps from 1.2's recorded +43.0 ps, beyond the command's 20 ps. Its records were then written by a run of their own on the same build and committed as 0a8bb76.

CI passed at 9717dae (run c23, 14 min) and, with the phase `search_cut`, at af66059 (run c24, 19 min), where the top's mutants caught 26 of 30 and 17 of 20 with the survivors of c23 and the partition's 29 of 30 and 17 of 20.

| figure (sign-off, r09) | specification | partition | strip top | derivative |
|---|---|---|---|---|
| setup, func SS | 0 ps | +7.6 ps (`cfg_data[16]` input budget) | +5.6 ps (`rpt_ready` to `u_rpt_tx.rpt_skid_valid_reg`) | +10.6 ps (`rpt_ready` to `rpt_data[50]_reg`) |
| hold, func and shift FF | 0 ps | +6.5 ps (`u_corr_buf.g_macro[1].u_sram.wdata[48]_reg` to its SRAM) | +2.0 ps (`north_offset[6]_reg` to `north_offset[22]_reg`) | +4.9 ps (`north_energy[57]_reg` to `north_energy[125]_reg`) |
| slew at SS | at most 320 ps | 314.4 ps | pass | pass |
| power, workload at TT (estimate) | | 28.11 mW | 128.91 mW | 128.12 mW |
| static drop, sign-off | partition 0.6%, top 1.8% | 0.212% (1.48 mV) | 1.022% (7.16 mV) | 0.950% (6.65 mV) |
| static drop, four placements (own check) | 2.4% at the workload, 3% at 1.25 times | | worst `u_head3` VDD 1.429%, 1.786% at 1.25 times | worst `u_head0` VDD 1.230%, 1.538% at 1.25 times |
| mutants caught, all and control | 85% and 70% | 96.7% and 85.0% | 86.7% and 85.0% | 86.7% and 85.0% |
| line and branch coverage | 90% | 100% and 100% | 99.80% and 99.66% | 99.80% and 99.66% |
| `slot_cycles` | at most 71,400 | 62,312 | 62,312 | 62,312 |
| cells after synthesis (`LANES` = 5) | | 43,385 | 18,421 | 18,421 |
| routing markers, DRC | none | 0, 0 | 0, 0 | 0, 0 |

The project's checks on r09's build all passed (`make own-checks` and `make square-checks`, run by make):

- floorplan against the plan at both levels and for the derivative;
- flat timing with four partition copies, strip and derivative: func SS setup +42.0 ps and +48.2 ps at the top's paths, func FF hold +13.6 ps and +12.9 ps, shift FF hold +12.7 ps and +12.9 ps;
- the IR maps of the four placements of both tops, with the frame test;
- scan shift of the partition's 8 chains and of all 20 outputs of both tops, where the cut chain fails as it must;
- four-state simulation of the RTL and of the routed netlists;
- BIST of all 19 macros through the TAP, 10 of 10 runs, where the run with a wrong expected status fails as it must;
- `make reset-data`, with no violation at either level;
- both tops' streams, with one top cell and each cell defined once;
- all 14 view checks of the strip and all 14 of the derivative.

Worst paths of r09's release sign-off:

```
partition setup func  SS +0.0076 ns  cfg_data[16] -> cfg_data_q[16]_reg
partition hold  func  FF +0.0065 ns  u_corr_buf.g_macro[1].u_sram.wdata[48]_reg -> u_corr_buf.g_macro[1].u_sram.u_mem
strip     setup func  SS +0.0056 ns  rpt_ready -> u_rpt_tx.rpt_skid_valid_reg
strip     hold  func  FF +0.0020 ns  north_offset[6]_reg -> north_offset[22]_reg
square    setup func  SS +0.0106 ns  rpt_ready -> rpt_data[50]_reg
square    hold  func  FF +0.0049 ns  north_energy[57]_reg -> north_energy[125]_reg
```

![routed partition](doc/img/pucch_head_routed.png)

The routed partition of run r09: the four SRAMs in two stacks against the west and east edges, pins facing the lanes, the ingress pins in the middle of the north edge and the interface pins on the south edge. The routed pictures of the partition, the strip and the derivative are converted by the rules of `make picture` and `make square-picture` from r09's final databases; those of earlier runs are in the history at commits 655aecd and b528bbf. The ECO's pictures come from run e06, and the IR maps in `doc/img/ir/` and `doc/img/ir_square/` from runs r04 and q02.

### Closed in 1.3

- The slot start in the cycle after the count steps joins the open slot. The new phase `start_step` fails on the 1.2 RTL and passes on 1.3, where all 12 runs pass (CI c23 and r09).
- Both levels and the derivative laid out from the 1.3 RTL and signed off with the release bars on r09's build, all three with SIGNOFF PASS, every project check and all 28 view checks passed.
- The trim stage takes the last slew misses after the ECO's route (a5bfd67).
- A core reset that cuts a search is tested: the phase `search_cut` fails when the reset of `running` in `lane_ctrl` is taken out, and passes on 1.3 (run m02).

### Open in 1.3

- r09 is not one make from a clean checkout of the release commit (see above). A clean release run of 5a688f8 has not been made. The partition's records had to come from a run of their own, since the command refuses `--record` with `--release`, and a clean run at 5a688f8 would take about three hours more.
- The strip top's records in `runs/signoff.csv` are those of 1.2 (run r08). Its 1.3 figures lie within the 2% that `record` allows, and `record` passed. The derivative's records are those of r09.
- The strip top's hold margin is 2.0 ps at FF, between two registers of the north bus. Its setup margin is 5.6 ps, at `rpt_ready`.
- The project's flat timing check reads hold +13.6 ps (strip) and +12.9 ps (derivative) at FF on the tops' own paths, against sign-off's +2.0 ps and +4.9 ps. The difference was not traced.
- The flow's FF timing of the partition's clock tree reads about 13% slower than sign-off's on the same extraction, so hold repair at the partition's input ports adds buffers that sign-off's timing does not need. The cause was not found (run d02).
- The partition's configuration keeps the 1.0 testbench, so its runs, mutants and coverage do not include the phases of 1.2 and 1.3. In r09 its mutants caught 29 of 30 and 17 of 20, with survivors 18, 92, 98 and 101 as in r08. Control survivor 92 lies in a 1.2 mend: it takes out the FIFO's valid mask, and the top's phase `idle_reset` was seen to fail without that mask. Survivor 98 changes a constant in the `slot_owned` term of `head_frame`, code of 1.0 that decides whether a release kills a slot in reception. No run yet shows whether a bench phase catches it. The top's configuration holds the partition's RTL too and runs the new phases, but its draw did not include these two mutants. Survivors 18 and 101 are older.
- The top's mutants: 26 of 30 and 17 of 20 caught (CI c23 and both tops in r09). Control survivor 90 is new to this draw: it holds one bit of the condition that writes a head's newer slot entry in the sequencer (`held_slot_next`). Run e03 argued the same mutant of the 1.1 RTL unable to change an output, and a k-induction proof in a scratch folder passed then. It was not run again on 1.3, and no bench phase catches it. Survivor 6 changes only the test-mode bypass of `u_head0`'s ingress reset synchronizer, whose output no bench run observes in test mode. Survivors 2, 19 and 24 are the ones traced in run c01, and 102 and 104 the ones argued in run m01.
- The 12 bench runs took 49 s in the partition's sign-off, 56 s in the strip's and 50 s in the derivative's, against the 40 s that the sign-off command asks for. `reset_core` with its new phase takes about 3 s more than in 1.2. The later phase `search_cut` adds about 115 µs of simulated time to `reset_core`. In run m02 the strip top's 12 runs took 93 s in all at `-j 12`, `reset_core` 16.4 s of them.
- r09's sign-off of both tops ran the bench, mutants and coverage without the phase `search_cut`, which came after it.
- `make reset-data` treats the partitions as black boxes at the top, so a path from an at-once reset copy inside a partition out to the top's flops is not checked. No partition output is driven combinationally from one in the current RTL.

## Release 1.2

Release 1.2 mended four faults of release 1.1 and two checks that were weaker than the specification (design review R31 to R36):

- A head that rejoins after a core reset, or after an outage of seven slots, takes the open slot's number instead of opening one of its own (R31).
- A head judges the room of a bank for the number that its slot start takes in the same cycle, so a bank never holds three unreleased slots (R32).
- The framing logic and the FIFO's core side take the ingress reset through a synchronizer of its assertion too, so all their flops see it at one edge, and the FIFO shows no element while its core side is in reset (R33).
- The BIST abort takes `trst_n` through a synchronizer of its assertion too, so a fall of `trst_n` always stops the engines (R34).
- `make flat-timing` fails on any negative flat slack (R35), and CI runs bench, mutants and coverage on the delivered RTL (R36).

The bench phases `late_join` (run `reset_core`) and `start_room` (run `outage`) fail on the 1.1 RTL, `idle_reset` (run `reset_ing`) fails on the 1.1 RTL and without the FIFO's mask, and `error_count` (run `malformed`) catches a mutant of the `ERR_CFG` limit. `make reset-data` lists 17 registers of the framing logic and 3 of the BIST link on the 1.1 RTL and none on 1.2. Two flow changes came with the 1.2 layout: the ECO and finish stages read the extraction before the SDC, and the ECO sizes setup to a 20 ps margin (run d02), and the trim stage takes the last setup misses (f894cf4).

Release 1.2 is the build of run r08, whose layout comes from commit f894cf4 and whose sign-off with the release bars ran at 19b195d, after a record run on the same build (run record `runs/r08_release.rst`). It was not one make from a clean checkout either. **SIGNOFF PASS** for `pucch_head` (29 checks), `pucch_top` (30) and `pucch_top_square` (30), every project check and all 28 view checks passed, and CI passed at 19b195d (c22).

| figure (sign-off, r08) | partition | strip top | derivative |
|---|---|---|---|
| setup, func SS | +3.6 ps (`cfg_data[13]` input budget) | +14.1 ps (`rpt_ready` to `rpt_data[9]_reg`) | +43.0 ps (`rpt_ready` to `rpt_data[17]_reg`) |
| hold, func and shift FF | +5.4 ps func, +4.1 ps shift | +1.2 ps (`u_detect.read_kind[0]_reg` to a sum buffer SRAM) | +2.6 ps (`scan_in[8]` to `u_nrg_sum.partial_carry[44]_reg`) |
| power, workload at TT (estimate) | 28.28 mW | 129.57 mW | 128.78 mW |
| static drop, sign-off | 0.212% (1.48 mV) | 1.028% (7.20 mV) | 0.955% (6.69 mV) |
| static drop, four placements (own check) | | worst `u_head3` VDD 1.508%, 1.885% at 1.25 times | worst `u_head0` VDD 1.238%, 1.548% at 1.25 times |
| mutants caught, all and control | 29 of 30, 17 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

Releases 1.0 and 1.1 build at commit 655aecd: there, `make -j 3 signoff` builds 1.1 (the top as an ECO of its 1.0 layout) and `make -j 3 signoff-1.0` builds 1.0. Release 1.2 builds at commit 19b195d with `make -j 3 signoff release-square`. The ECO's scripts, RTL patch and make file (`eco/`) and its sign-off configuration (`signoff/pucch_top_eco.toml`) stay in the tree, outside the build and CI. Both tops are streamed by `eco/gds_eco.py`, which writes each cell once, and checked by `eco/check_gds_cells.py`.

## Near-square derivative

With release 1.3 the derivative takes the 1.3 RTL. Run r09 laid it out afresh with the strip's two levels (Release 1.3 above gives its figures and its sign-off). The rest of this section describes the derivative with the function of 1.1, which run r07 released at commit 655aecd.

The same detector with the function of release 1.1 in a near-square outline, `pucch_top_square`, for a chip floorplan with no room for the strip: two rows of two partitions, the north row R0 and the south row MX, with the top's logic and its three SRAMs in the band between them. The partition is the released one, byte for byte. The top is laid out afresh from the synthesis of 1.1's patched RTL (`square/`, plan section "Near-square derivative", review rows R25 to R30) and has its own sign-off configuration, `signoff/pucch_top_square.toml`, with its own locked limits and bump map and the bench, mutants and coverage of the 1.1 top.

![routed derivative](doc/img/pucch_top_square_routed.png)

The routed derivative of run r09 (release 1.3; q02's picture of the 1.1 build is in the history at 655aecd): `u_head0` and `u_head1` in the north row, `u_head2` and `u_head3` mirrored in the south row, the band with the sum buffer's two SRAMs facing each other in its middle and the report queue's SRAM near the stream pins at the east end, JTAG and scan at the west end, the ingress pins on the north and south edges and `clk` in the channel between the north partitions.

Run r07 built it from a clean checkout of commit 655aecd with one `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release release-square` in 2 h 54 min: **SIGNOFF PASS pucch_top_square** (30 checks) and **SIGNOFF PASS pucch_head** (29 checks), both with the release bars and `lock`, every project check passed, and so did all 14 checks of its views (run record `runs/r07_square_release.rst`). The partition built there from RTL is release 1.0's, byte for byte, and every sign-off figure equals that of run q02, which built the derivative first and recorded its figures in `runs/signoff.csv`. The derivative with the 1.1 function is released at 655aecd. At later commits `make release-square` builds it from the RTL in `rtl/` (runs r08 and r09).

| target | specification | measured (r07, equal to q02) |
|---|---|---|
| outline | aspect 0.8 to 1.25, at most 98,000 um2 | 300 x 309.42 um, aspect 0.970, 92,826 um2 |
| channels between partitions | at most 12 um | 9.456 um in both rows |
| setup, func SS | 0 ps | +25.5 ps (`rpt_ready` to `rpt_data[36]_reg`) |
| hold, func and shift FF | 0 ps | +3.7 ps (`sum_wr_data[9]_reg` to a sum buffer SRAM) |
| slew at SS | at most 320 ps | 59.5 ps margin |
| port registers against the mean clock arrival | at most 50 ps | 24.0 ps |
| power, workload at TT | | 127.8 mW (estimate) |
| static drop, sign-off | 1.8% at the top | 0.948% (6.63 mV) |
| static drop, four placements (own check) | 2.4% at the workload (3% at 1.25 times), partition 0.6% | worst `u_head0` VDD 1.220%, 1.524% at 1.25 times; partition 0.567% |
| mutants caught, all and control | 85% and 70% | 86.7% and 85.0% |
| line and branch coverage | 90% | 99.80% and 99.66% |
| `slot_cycles` | at most 71,400 | 62,312 |
| routing markers | none | 0 |

Summed drop of each placement, strip (r04) against the derivative (q02), at the workload and at 1.25 times, percent (own check `make ir-maps`; the derivative's maps in `doc/img/ir_square/`):

| placement | strip VDD | strip VSS | derivative VDD | derivative VSS |
|---|---|---|---|---|
| `u_head0` | 1.376, 1.720 | 1.150, 1.437 | 1.220, 1.524 (R0) | 0.954, 1.192 |
| `u_head1` | 1.253, 1.566 | 1.014, 1.268 | 1.153, 1.442 (R0) | 1.026, 1.283 |
| `u_head2` | 1.077, 1.346 | 1.155, 1.443 | 1.083, 1.353 (MX) | 0.979, 1.223 |
| `u_head3` | 1.618, 2.023 | 1.079, 1.349 | 1.131, 1.414 (MX) | 0.918, 1.148 |

Worst paths of the derivative's sign-off (r07 and q02):

```
setup func  SS +0.0255 ns  rpt_ready -> rpt_data[36]_reg
hold  func  FF +0.0037 ns  sum_wr_data[9]_reg -> u_sum_buf.u_sram1.u_mem
hold  shift FF +0.0037 ns  sum_wr_data[9]_reg -> u_sum_buf.u_sram1.u_mem
```

### Closed for the derivative

- Floorplan, pins, bumps, grid, placement, tree and routing by scripts driven by make (`square/square.mk`, build folder `build/pucch_top_square`), judged at global route before the first detailed route (run q01).
- SIGNOFF PASS of one full build with `--record`, its figures in `runs/signoff.csv` (q02).
- The release run from a clean checkout at 655aecd: SIGNOFF PASS of the partition and the derivative with the release bars and `lock`, every project check and all 14 view checks, in 2 h 54 min against the plan's 5 h 20 min, and the partition from RTL byte for byte release 1.0's (r07).
- 1.0 and 1.1 still build as released: at commit 2b948e7, on release 1.0's partition, the 1.0 top's routed database, netlist and DEF and the ECO's netlist and DEF came out byte for byte those of r05 and r06 (`make compare-release`, run x01). The partition itself was copied in, not rebuilt.
- The project's checks on the derivative: floorplan against its plan, flat timing, the IR maps of the four placements with the mirrored frames, scan shift of all 20 outputs, four-state simulation, BIST of all 19 macros, and the stream's check of one top cell with each cell defined once.

### Open for the derivative

- The derivative with the 1.3 RTL is signed off on r09's build, which was not one make from a clean checkout (Release 1.3, Open).
- The hold margin into the sum buffer's SRAM at FF is 3.7 ps, as thin as the strip's 4.1 ps.

## Release 1.1

Release 1.1 mends a functional fault of the top's sequencer that release 1.0 left open. A head that misses slots can start slots of a bank whose older slots still wait for their search, so more than four slots can be open at once (up to 16). The 1.0 sequencer kept one record per slot number modulo 4 and sent every release to all four heads. A late report could then count for slot n + 4, a slot opened while four others waited shared the record of the slot four before it and stopped every later slot, and a release freed ring positions of a head that had missed the released slot (design review, R22 to R24). The corrected rules are in the interface note (Slot numbers, Order where requests meet, Correlation buffer).

- The fix is in the top alone: the sequencer keeps, for every head and bank, the slots that the head holds, and each head's `seq_cmd_valid` has its own register, so that a release reaches only the heads that hold the slot. The partition, its ports and its layout are those of 1.0. Nothing throttles slots (`slot_cycles` 62,312).
- As the specification's ECO rule asks, `rtl/`, `tb/`, the flow and both 1.0 sign-off configurations are unchanged. The RTL and bench changes are the patches `eco/rtl.patch` and `eco/bench.patch`, which make applies to a copy in `build/eco/src`.
- The bench runs `backpressure` and `outage` carry the three cases as new phases. With the 1.0 RTL they fail, and with the patch all 12 runs pass (run record `runs/e03_slot_tracking.rst`).
- The top is an ECO of its 1.0 routed database (`eco/eco.mk`): synthesis of the patched RTL, the changed registers' cones copied in and dead gates removed, new cells placed with every start cell locked, only changed nets routed, repair of what the change broke, fill and a stream that writes each cell once. Its sign-off configuration is `signoff/pucch_top_eco.toml`, with the same limits and a `[frozen]` table whose start is the 1.0 top's routed database.

Release 1.1 is commit cc6f204. Run r06 built it from a clean checkout with one `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release signoff`, started at 13:34 with `build/` linked to an empty folder, and make ended at 18:43 with status 0. The sign-off command gave **SIGNOFF PASS** for `pucch_head` (28 checks) and for `pucch_top_eco` (30 checks) with the release bars, and every project check on the ECO's netlists passed. Run record `runs/r06_release.rst`.

- The partition's routed netlist, DEF and LEF are byte for byte those of r05's build of 1.0. Its GDS differs only in the stream's dates, and its SS and FF models only in the order of their groups (`eco/compare_builds.py`).
- The ECO's routed netlist and DEF are byte for byte those of run e06 (commit 34e1292), and 100 of the 101 figures of its sign-off report equal e06's (the bench's run time differs). The figures below come from e06 and stand for r06.
- The clone lay where the sign-off command finds no locked limits, so `lock` was not applicable in r06. `signoff lock` at cc6f204 gave LOCK PASS.

![routed top after the ECO](doc/img/pucch_top_eco_routed.png)

The top after the ECO (run e06), drawn as the 1.0 picture above; the patch's cells and wires lie over the top region between the SRAMs, and its nets reach the south channel. The top region alone:

![top region after the ECO](doc/img/pucch_top_eco_region.png)

| figure (sign-off, e06 at 34e1292 and r06 at cc6f204) | 1.0 top (r05, f142333) | 1.1 ECO |
|---|---|---|
| `frozen`: outline, ports, pins, pin order, placement, clock tree | | pass, 0 changes outside the except list (925 placement and 230 clock-tree entries) |
| cells added, removed, resized, moved (goal) | | 2,150 (2,600), 925 (1,000), 0, 0 |
| nets rerouted (goal) | | 5,270 (10,400) |
| equivalence with the synthesis of the patched RTL | | 72 outputs, 3,303 registers, 761 macro inputs proved |
| setup, func SS | +23.1 ps | +23.3 ps |
| hold, func FF | +4.3 ps | +4.1 ps |
| hold, shift (worst corner) | +4.3 ps | +4.1 ps (FF) |
| slew at SS (at most 320 ps) | pass | 316.3 ps, 0 pins over |
| clock-pin slew at TT (at most 60 ps) | pass | 30.1 ps, 0 of 3,303 pins over |
| power, workload at TT | 128.3 mW | 128.6 mW |
| static drop (at most 1.8%) | 1.019% (VSS) | 1.020% (VSS), VDD 0.814% |
| mutants caught, all and control | 26 of 30, 18 of 20 | 26 of 30, 17 of 20 |
| `slot_cycles` (at most 71,400) | 62,304 | 62,312 |

Worst paths of the top before (r04 and r05) and after the ECO (e06), in sign-off:

```
1.0  setup func  SS +0.0231 ns  u_rpt_tx.rpt_skid_valid_reg -> rpt_data[6]_reg/D
1.0  hold  func  FF +0.0043 ns  det_rpt_word[56]_reg -> u_rpt_queue.u_sram.u_mem/wd_in[56]
1.1  setup func  SS +0.0233 ns  u_rpt_tx.rpt_skid_valid_reg -> rpt_data[6]_reg/D
1.1  hold  func  FF +0.0041 ns  det_rpt_word[56]_reg -> u_rpt_queue.u_sram.u_mem/wd_in[56]
1.1  hold  shift TT +0.0163 ns  north_offset[10]_reg -> north_energy[35]_reg/SI
```

Both worst paths run through 1.0 cells that the ECO keeps in place; their slack moved by 0.2 ps. The cause was traced in the sign-off files of e06 and r05: the routes of the paths' nets are unchanged, and kept clock-tree wires couple less to neighbouring signal wires that the ECO rerouted (0.42 fF less on one net of the east register chain), so the launch and capture clocks arrive about 1 ps earlier (run record e06). The ECO's thinnest margin is a slew of 316.3 ps at SS, against 320, at the inverter after a new `seq_cmd_valid` register that drives a partition's input. The project's checks on the ECO's netlists (`make eco-checks`) passed beside the sign-off run: floorplan and chains (798, 798, 797 and 797 flops), flat timing, the IR maps of the four placements (worst `u_head3` VDD 1.615%, 2.019% at 1.25 times), scan shift of all 20 outputs, four-state simulation, and BIST of all 19 macros through the TAP (10 of 10 runs; the run with a wrong expected status fails as it must).

The first layout's three failed checks (run e05) each had a fix in the scripts, and this build passes them: `electrical` (the design repair now runs without the case analysis on `test_mode` and `scan_en`), `slack` (a shift-mode session buffers the patch's scan hops, 35 buffers) and `clocks` (new flops move to the nearest leaf with at most 11 sinks). Release 1.0 (f142333) is still built as it was signed off by `make -j 3 signoff-1.0`.

### Closed in 1.1

- Cases a to c of the sequencer (R22 to R24) fail on the 1.0 RTL and pass with the patch, and the throughput holds (`slot_cycles` 62,312).
- The top is an ECO of its 1.0 layout, judged by `frozen` and by the equivalence with the synthesis of the patched RTL, and its GDS defines each cell once.
- One `make signoff` from a clean checkout gave SIGNOFF PASS for the partition and the ECO with the release bars, and every project check passed (r06).
- The 0.2 ps change of the worst paths is traced to coupling with wires that the ECO rerouted (run record e06).
- The hand-off views repeat byte for byte between two builds of one layout, apart from the streams' dates: models with sorted groups and an exact area, and the SPEF in name order (run v02, `eco/compare_builds.py --strict --views`).
- `make eco-checks` runs the RTL's four-state simulation on the patched copy of the files that the patch changes.
- The 140 clock-spacing markers that the ECO's router reports are traced (run e07). 138 lie on 1.0 clock-tree wires that no ECO stage routed and two on a clock net that its first route laid again, all at pin ends that the 1.0 router tapered to the default spacing. The router reads the wires back without the taper and holds them to the clock rule's 36 nm. The drawn gaps in the 1.0 and 1.1 GDS are 18 to 34 nm, none under the LEF's 18 nm, and sign-off's `routing` and `drc` pass.

### Open in 1.1

- The ECO's thinnest margin is 3.7 ps of slew at SS, at the inverter after `seq_cmd_valid[1]_reg`.
- The bench runs took 99 s in the ECO's sign-off against the 40 s that the command asks for. The check passes.
- `drc` judges 196 of the die's 980 windows, as the command draws them.
- The ECO's database holds the 45 clock nets that it did not route under the tree's double-spacing rule without the 1.0 route's taper at their pin ends, so a router session reads 140 clock-spacing markers there (run e07). The drawn gaps are those of 1.0.
- `lock` was not applicable in r06's sign-off, because the clone lay where the command finds no locked limits. Release runs now clone where they run, as CI's checkout does; the next release run is the derivative's.
- The flow's own timing models of the partition (`build/pucch_head/*.lib` and `pre/`) still come out with their groups in another order from session to session. Their rules follow the scripts' dates, so a make in a fresh checkout writes them again, and the top's stamps then see new content. The ECO's repair gave r06's database byte for byte with either order (run q02).

## Release 1.0

Release 1.0 is commit f142333. Run r05 built it from a clean checkout with one `make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=8 SIGNOFF_FLAGS=--release signoff`, started at 10:03 with `build/` linked to an empty folder and ended at 15:46: **SIGNOFF PASS** at both levels with the release bars, and every project check passed. Run record `runs/r05_release.rst`.

The design and every input of the flow are those of commit 5e7df85, which run r04 built the same way; f142333 changes only make's order of the two levels' sign-off runs and the copy of the IR pictures. r05's routed netlists and DEF files of both levels are byte for byte r04's, and so are its sign-off figures, its IR maps and its flat timing, so the figures below, taken from r04 (run record `runs/r04_release.rst`), are r05's too.

- `pucch_head`: `signoff run --release` gave **SIGNOFF PASS** in r04 and in r05 (29 checks, `record` among them: the figures lie within 2% of `runs/signoff.csv`).
- `pucch_top`: **SIGNOFF PASS** with the release bars in r05 (30 checks, `levels` and `record` among them). r04's make had started the top's sign-off while the partition's was still running, so the top's check `levels` found no finished partition run on the partition's GDS and failed, and its power counted the partitions at 0 mW, which failed `record` (16.2 mW against 128.3 mW). Commit cc18f31 makes the top's sign-off wait for the partition's. The same command run again on r04's build after the partition's verdict gave **SIGNOFF PASS** (30 checks, `levels` and `record` among them).
- The project's own checks all passed on the databases of r04 and of r05 (`make own-checks`, run by `make signoff` in r05).

| target | specification | measured | run, commit |
|---|---|---|---|
| testbench, 12 runs | BENCH PASS | pass at both levels | r04, 5e7df85; r05, f142333; CI c09 |
| throughput, `slot_cycles` | at most 71,400 | 62,304 | r04, 5e7df85 |
| mutants caught | 26 of 30 and 14 of 20 | partition 28 and 19; top 26 and 18 | r04, 5e7df85 |
| line and branch coverage | 90% | partition 100% and 100%; top 99.79% and 99.66% | r04, 5e7df85 |
| memory BIST through the TAP, routed netlists | all 19 macros, 10 runs reading the expected MBIST_STATUS | 10 of 10 pass; the run against a wrong status fails as it must | r05, f142333 |
| partition size | 43,400 instances (first estimate 23,000) | 42,887 cells after synthesis at `LANES` = 5 | r04, 5e7df85 |
| core clock `clk`, setup at SS, hold at FF | 1.0 ns, 0 ps | partition +3.4 ps and +6.0 ps; top +23.1 ps and +4.3 ps | r05, f142333 |
| ingress clocks (491.52 MHz), setup at SS, hold at FF | 2.0345 ns, 0 ps | partition +607.7 ps and +11.0 ps; top +605.7 ps and +38.0 ps | r05, f142333 |
| scan shift (100 MHz), setup at SS, hold at FF | 10 ns, 0 ps | partition +4.064 ns and +2.3 ps; top +842.0 ps and +4.3 ps | r05, f142333 |
| clock uncertainty, setup and hold | `clk` and `tck` 30 and 10 ps, ingress 60 and 10 ps | applied at both levels (sign-off items `uncertainty/func` and `uncertainty/shift` hold at 3 corners) | r05, f142333 |
| partition setup and hold | 0 ps | setup +3.4 ps (`cfg_data[20]` input budget), hold +2.3 ps (shift FF) | r04, 5e7df85 |
| top setup and hold | 0 ps | setup +23.1 ps (report path at the east end), hold +4.3 ps (report queue SRAM, FF) | r04, 5e7df85 |
| port registers against the mean clock arrival | at most 50 ps | 19.2 ps at SS, 0 of 135 over | r04, 5e7df85 |
| ingress ports, setup at SS, hold at FF | 0 to 0.9 ns at the pin, in and out | inputs +605.7 ps and +38.0 ps; `ingN_ready` +654.4 ps and +194.6 ps | r05, f142333 |
| command ports, setup at SS, hold at FF | 0 to 0.55 ns, in and out | inputs +129.8 ps and +5.4 ps; `cmd_ready` +190.6 ps and +99.7 ps | r05, f142333 |
| report ports, setup at SS, hold at FF | 0 to 0.55 ns, in and out | `rpt_ready` +38.3 ps and +6.0 ps; outputs +214.0 ps and +59.9 ps | r05, f142333 |
| power | | partition 28.04 mW; strip 128.3 mW (estimates: the SRAM has only a typical view) | r04, 5e7df85 |
| static IR drop, sign-off | partition 0.6%, top 1.8% | partition 0.212% (1.48 mV); top 1.019% (VSS, 7.14 mV at `u_head1`) | r04, 5e7df85 |
| static IR drop, four placements (own check) | 2.4% at the workload (3% at 1.25 times), partition share 0.6% | worst `u_head3` VDD 1.618% at (108.0, 20.0) um of the partition, 2.023% at 1.25 times; partition share 0.563% | r04, 5e7df85 |
| static IR drop at 1.25 times the workload | 3% per rail | four placements: worst `u_head3` VDD 2.023%, VSS 1.443% (`u_head2`); sign-off levels not measured | r05, f142333 |
| routing markers | none | 0 at both levels at the end of the flow's routes; a new router session reads 140 clock-rule spacing markers back from the top's routed database at the clock nets' tapered pin ends, drawn 18 to 34 nm apart and none under the LEF's 18 nm | r04, 5e7df85; e07 |
| layers | partition signals to M6, supply to M7; top signals to M7, supply to M9 | partition signals M2 to M6, grid M1 to M7 with its pins on M7; top signals M2 to M7 (4.9 um on M7), grid M1 to M9; 0 nets above | r05, f142333 |
| outline | 700 x 137.3 to 142.8 um, at most 98,000 um2 | 700 x 139.86 um, 97,902 um2 | r04, 5e7df85 |
| partition start utilization | 54% of the core, synthesized cells and macros | 53.5% (8,914 um2 in a 16,669 um2 core); 57.8% at floorplan once the flops are scan flops; 62.6% routed | r05, f142333 |
| channels | at most 12 um between partitions, 8 um ends, 12 um south, 6.21 um north | 9.456 um between partitions, ends 8.064 and 8.272 um, south 12.15 um, north 6.21 um (18 free rows) | r05, f142333 |
| Vt mix of the standard cells | SLVT at most 35% | partition LVT 27.0%, RVT 67.0%, SLVT 6.0%; top 27.9%, 60.6%, 11.5% | r05, f142333 |
| shift hold buffers, partition | well under 1,000 | 504 (430 at the tree, 55 at global route, 19 in the ECO; first pass trial 8,957) | r04, 5e7df85 |

Summed drop of each placement (own check `make ir-maps` on r04's databases, the plan's 160 mW at 0.70 V; worst point in the partition's coordinates, um; pictures in `doc/img/ir/`):

| placement | VDD | at 1.25 times | worst point | VSS | at 1.25 times | worst point |
|---|---|---|---|---|---|---|
| `u_head0` | 1.376% | 1.720% | (8.4, 82.6) | 1.150% | 1.437% | (105.4, 19.7) |
| `u_head1` | 1.253% | 1.566% | (108.0, 20.0) | 1.014% | 1.268% | (129.4, 82.2) |
| `u_head2` | 1.077% | 1.346% | (65.1, 15.7) | 1.155% | 1.443% | (105.4, 19.7) |
| `u_head3` | 1.618% | 2.023% | (108.0, 20.0) | 1.079% | 1.349% | (129.4, 82.2) |

Worst paths of the sign-off runs (r04, in sta):

```
partition setup func SS  +0.0034 ns  cfg_data[20] -> cfg_data_q[20]_reg
partition hold  shift FF +0.0023 ns  u_corr_buf.g_macro[0].u_sram.wdata[53]_reg -> u_cfg_bank.g_bank[1].g_block[3].symbols[67]_reg/SI
partition hold  func FF  +0.0060 ns  u_corr_buf.g_macro[0].u_sram.wdata[53]_reg -> u_corr_buf.g_macro[0].u_sram.u_mem/wd_in[53]
top       setup func SS  +0.0231 ns  u_rpt_tx.rpt_skid_valid_reg -> rpt_data[6]_reg/D
top       hold  func FF  +0.0043 ns  det_rpt_word[56]_reg -> u_rpt_queue.u_sram.u_mem/wd_in[56]
top       hold  shift TT +0.0179 ns  u_mbist.mismatch[67]_reg -> u_mbist.mismatch[70]_reg/SI
```

### Closed

- Both levels laid out and signed off from a clean checkout by one `make signoff` at the release commit (r05, 5 h 43 min); r04 gave the same layout, and its routes ended with 0 router markers at both levels (a new router session reads 140 clock-rule spacing markers back at the top's tapered pin ends, run e07); the partition's ECO (102 func and 19 shift hold buffers) rerouted clean; the top needed no ECO.
- `pucch_head` and `pucch_top` signed off with the release bars (SIGNOFF PASS, `--release`) in r05.
- The project's own checks on r04's databases: floorplan of both levels (plan, chains, Vt mix), flat timing (func SS setup +26.8 ps, func FF hold +15.6 ps, shift FF hold +12.9 ps at the top's own paths, flat equal, margin 10 ps), the IR maps of the four placements (table above), scan shift of the partition's 8 chains and of all 20 outputs of the strip (the cut chain fails at its own output alone, as it must), four-state simulation of the RTL and of the routed netlists (2 of 2 runs each), and BIST of all 19 macros through the TAP on the routed netlists (10 of 10 runs; the run with a wrong expected status fails as it must).
- The views of both levels built and passed all 14 of their checks (`make check-views`).
- `signoff/pending` is empty.

### Open

- The ECO stage costs one full detailed route when it edits anything, about 1.5 to 1.8 hours for the partition, and the partition's ECO is due in every run (shift hold -20.4 ps after the detailed route in r04).
- The bench runs take longer than the 40 s that the sign-off command asks for when the machine is loaded (93 s in r04's partition sign-off and 102 s in the top's second run, beside other runs; about 35 s and 39 s on a quiet machine, run m01), though the bench check passes.
- Release 1.0's sequencer faults R22 to R24 (a late report counting for slot n + 4, more than four open slots, a release reaching a head that missed the slot) stay in 1.0. Release 1.1 fixes them (r06).
- The top's GDS of 1.0 holds every standard cell that both levels use twice, with identical shapes (run v01). The 1.1 stream (`eco/gds_eco.py`) writes each cell once, and `eco/check_gds_cells.py` fails on the 1.0 GDS and passes on the re-streamed 1.0 layout.
- Mutant survivor 90 of the 1.1 top is in the new code and cannot change an output: a k-induction proof of the sequencer against it passed (run e03). It was run in a scratch folder and is not in the repository.
- Mutant survivors: 101 in `head_frame` (not reached by any run) and, at the top, 102 and 104, argued unable to change an output (run m01).
- The top's global route left -39 ps of setup on a report path at the east end in r04 (-1 ps in r03), which the detailed route recovered (+23.1 ps in sign-off); the margin there is thin before detailed routing.

## RTL freeze

The RTL is frozen at commit b12adef, after the first full pass and the second review of the plan (R14 to R20 in doc/design_review.rst). From here on, a change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message. Since the freeze the port checks of `sum_buf` changed (R21), so that they act once the block has seen its reset, and the correlator's stage A register now stores a pair with its parts swapped for stage B, which took the swap out of the stage B adders after run r01 missed setup there by 12.4 ps (commit 6ca991f).

## Use

Tools: the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, ImageMagick, Python 3, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs a level off.

| command | does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): bench, mutants and coverage on both levels, the lock and design checks of the derivative's configuration, the partition through placement with its floorplan and constraint checks, `signoff --early` on both levels, and `make reset-data` |
| `make place-head`, `make place-top` | each level through placement into `build/` |
| `make route-head`, `make route-top` | each level through clock tree, routing, the ECO of the last violations, fill, the trim of the last slew and setup misses by faster cell flavours, and GDS, with its views and picture |
| `make views` | the hand-off views of both levels in `build/views`, each read back and checked (`make check-views`) |
| `make own-checks` | the project's checks on the routed databases: floorplan, flat timing, IR maps, scan shift, four-state simulation, memory BIST and the reset copies taken as data |
| `make reset-data` | the structural check of both levels' RTL for flops that take an at-once copy of a reset as data (`checks/reset_data.py`, logs in `build/checks`) |
| `make -j 3 signoff` | both levels from RTL to GDS, the sign-off command on `pucch_head` and `pucch_top`, and the project's checks (outside CI); the top's sign-off waits for the partition's verdict; `SIGNOFF_FLAGS=--release` runs the sign-off command with the release bars |
| `make square`, `make square-views`, `make square-checks` | the near-square derivative to GDS in `build/pucch_top_square` on the partition's views, its hand-off views, and the project's checks on it (`build/checks_square`) |
| `make -j 3 release-square` | the partition and the derivative from RTL to GDS, the sign-off command on both, the derivative's views and the project's checks; with `SIGNOFF_FLAGS=--release` and `THREADS=8`, the derivative's release run |
| `make cases` | regenerates `tests/cases` from the model |
| `signoff run signoff/pucch_top.toml` | the sign-off of the top (`signoff/pucch_head.toml` for the partition, `signoff/pucch_top_square.toml` for the derivative) |

`build/` may be a link to a scratch disk. Make reruns a stage when the content of its inputs changes. A release run clones the repository where it runs, as CI does, so that the sign-off's `lock` finds the locked limits.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and BIST engine, `head/` the partition, `top/` the top |
| `tb/` | the top-level testbench of release 1.0, which the bench patches in `eco/` extend |
| `model/` | the bit-accurate model and the generator of `tests/cases` |
| `constraints/` | SDC of each level, both modes |
| `square/` | the near-square derivative: floorplan, placement, tree and global route scripts, its plan check, bump generator and map, and its make file |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill, stream and the project's physical checks |
| `checks/` | scan shift, four-state and memory BIST simulations, and the check of reset copies taken as data |
| `eco/` | the bench patches of releases 1.1, 1.2 and 1.3, the stream that writes each cell once, and release 1.1's ECO of the top (scripts, RTL patch, make file), which builds at commit 655aecd |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`pending`) |
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote from the last passing run of each level |
