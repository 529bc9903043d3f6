# Whistler-PUCCH

Whistler-PUCCH detects PUCCH format 1 users for a high-speed-train cell fed by four remote radio heads of two receive antennas each. Each head's frequency-domain resource elements are correlated against all 12 cyclic shifts of the base sequence, buffered in SRAM, and searched for every shift, orthogonal cover and 16 frequency-offset hypotheses. The four heads' energies are summed, and every allocated user above a threshold derived from the unused shifts is reported on a 64-bit report stream. Configuration arrives as packets on a 32-bit command stream.

The design is a strip in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): four identical hardened partitions `pucch_head` (four 256x64 SRAMs each) in a row, with the top `pucch_top` (three SRAMs) between the second and third.

![routed top](doc/img/pucch_top_routed.png)

The routed top `pucch_top` of run r04: four copies of `pucch_head` placed R0 from its abstract, the top region with its three SRAMs between the second and third, the south channel with the east-west buses and their registers, the ingress pins and their buffers along the north margin, command and report at the east end and test at the west. The routed partition is drawn further down.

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
| partition size | 43,400 instances (first estimate 23,000) | 42,887 cells after synthesis at `LANES` = 5 | r04, 5e7df85 |
| partition setup and hold | 0 ps | setup +3.4 ps (`cfg_data[20]` input budget), hold +2.3 ps (shift FF) | r04, 5e7df85 |
| top setup and hold | 0 ps | setup +23.1 ps (report path at the east end), hold +4.3 ps (report queue SRAM, FF) | r04, 5e7df85 |
| port registers against the mean clock arrival | at most 50 ps | 19.2 ps at SS, 0 of 135 over | r04, 5e7df85 |
| power | | partition 28.04 mW; strip 128.3 mW (estimates: the SRAM has only a typical view) | r04, 5e7df85 |
| static IR drop, sign-off | partition 0.6%, top 1.8% | partition 0.212% (1.48 mV); top 1.019% (VSS, 7.14 mV at `u_head1`) | r04, 5e7df85 |
| static IR drop, four placements (own check) | 2.4% at the workload (3% at 1.25 times), partition share 0.6% | worst `u_head3` VDD 1.618% at (108.0, 20.0) um of the partition, 2.023% at 1.25 times; partition share 0.563% | r04, 5e7df85 |
| routing markers | none | 0 at both levels | r04, 5e7df85 |
| outline | 700 x 137.3 to 142.8 um, at most 98,000 um2 | 700 x 139.86 um, 97,902 um2 | r04, 5e7df85 |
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

- Both levels laid out and signed off from a clean checkout by one `make signoff` at the release commit (r05, 5 h 43 min); r04 gave the same layout: 0 router markers at both levels; the partition's ECO (102 func and 19 shift hold buffers) rerouted clean; the top needed no ECO.
- `pucch_head` and `pucch_top` signed off with the release bars (SIGNOFF PASS, `--release`) in r05.
- The project's own checks on r04's databases: floorplan of both levels (plan, chains, Vt mix), flat timing (func SS setup +26.8 ps, func FF hold +15.6 ps, shift FF hold +12.9 ps at the top's own paths, flat equal, margin 10 ps), the IR maps of the four placements (table above), scan shift of the partition's 8 chains and of all 20 outputs of the strip (the cut chain fails at its own output alone, as it must), four-state simulation of the RTL and of the routed netlists (2 of 2 runs each), and BIST of all 19 macros through the TAP on the routed netlists (10 of 10 runs; the run with a wrong expected status fails as it must).
- The views of both levels built and passed all 14 of their checks (`make check-views`).
- `signoff/pending` is empty.

### Open

- The ECO stage costs one full detailed route when it edits anything, about 1.5 to 1.8 hours for the partition, and the partition's ECO is due in every run (shift hold -20.4 ps after the detailed route in r04).
- The bench runs take longer than the 40 s that the sign-off command asks for when the machine is loaded (93 s in r04's partition sign-off and 102 s in the top's second run, beside other runs; about 35 s and 39 s on a quiet machine, run m01), though the bench check passes.
- A head report that arrives after its slot was released counts for slot n + 4 in the frozen RTL (run m01). It needs five slots in flight and is not fixed.
- Mutant survivors: 101 in `head_frame` (not reached by any run) and, at the top, 102 and 104, argued unable to change an output (run m01).
- The top's GDS holds every standard cell that both levels use twice, with identical shapes (run v01).
- The top's global route left -39 ps of setup on a report path at the east end in r04 (-1 ps in r03), which the detailed route recovered (+23.1 ps in sign-off); the margin there is thin before detailed routing.

![routed partition](doc/img/pucch_head_routed.png)

The routed partition of run r04 after its ECO: the four SRAMs in two stacks against the west and east edges, pins facing the lanes, the ingress pins in the middle of the north edge and the interface pins on the south edge. Both pictures are drawn by `make picture` from the levels' final databases, and the IR maps of the four placements by `make ir-maps` (`doc/img/ir/`).

## RTL freeze

The RTL is frozen at commit b12adef, after the first full pass and the second review of the plan (R14 to R20 in doc/design_review.rst). From here on, a change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message. Since the freeze the port checks of `sum_buf` changed (R21), so that they act once the block has seen its reset, and the correlator's stage A register now stores a pair with its parts swapped for stage B, which took the swap out of the stage B adders after run r01 missed setup there by 12.4 ps (commit 6ca991f).

## Use

Tools: the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, ImageMagick, Python 3, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs a level off.

| command | does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): bench, mutants and coverage on both levels, the partition through placement with its floorplan and constraint checks, and `signoff --early` on both levels |
| `make place-head`, `make place-top` | each level through placement into `build/` |
| `make route-head`, `make route-top` | each level through clock tree, routing, the ECO of the last violations, fill and GDS, with its views and picture |
| `make views` | the hand-off views of both levels in `build/views`, each read back and checked (`make check-views`) |
| `make own-checks` | the project's checks on the routed databases: floorplan, flat timing, IR maps, scan shift, four-state simulation and memory BIST |
| `make -j 3 signoff` | every level from RTL to GDS, then the sign-off command on both and the project's checks (outside CI); with `-j 3` the partition's sign-off runs beside the top's layout, the top's sign-off waits for the partition's verdict, and the project's checks run beside both; `SIGNOFF_FLAGS=--release` runs the sign-off command with the release bars |
| `make cases` | regenerates `tests/cases` from the model |
| `signoff run signoff/pucch_top.toml` | the sign-off of the top (`signoff/pucch_head.toml` for the partition) |

`build/` may be a link to a scratch disk. Make reruns a stage when the content of its inputs changes.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and BIST engine, `head/` the partition, `top/` the top |
| `tb/` | the top-level testbench |
| `model/` | the bit-accurate model and the generator of `tests/cases` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill, stream and the project's physical checks |
| `checks/` | scan shift, four-state and memory BIST simulations |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`pending`) |
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote from the last passing run of each level |
