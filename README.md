# Whistler-PUCCH

Whistler-PUCCH detects PUCCH format 1 users for a high-speed-train cell fed by four remote radio heads of two receive antennas each. Each head's frequency-domain resource elements are correlated against all 12 cyclic shifts of the base sequence, buffered in SRAM, and searched for every shift, orthogonal cover and 16 frequency-offset hypotheses. The four heads' energies are summed, and every allocated user above a threshold derived from the unused shifts is reported on a 64-bit report stream. Configuration arrives as packets on a 32-bit command stream.

The design is a strip in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): four identical hardened partitions `pucch_head` (four 256x64 SRAMs each) in a row, with the top `pucch_top` (three SRAMs) between the second and third.

![routed top](doc/img/pucch_top_routed.png)

The routed top `pucch_top` of run r04: four copies of `pucch_head` placed R0 from its abstract, the top region with its three SRAMs between the second and third, the south channel with the east-west buses and their registers, the ingress pins and their buffers along the north margin, command and report at the east end and test at the west. The routed partition is drawn further down.

## Release 1.0

Release 1.0 is built at commit 5e7df85. Run r04 built it from a clean checkout with one `make -j 2 THREADS=8 SIGNOFF_TOP_JOBS=8 SIGNOFF_FLAGS=--release signoff`, started at 03:22 with `build/` linked to an empty folder, and every figure below comes from that run unless the table says otherwise. Run record `runs/r04_release.rst`.

- `pucch_head`: `signoff run --release` gave **SIGNOFF PASS** (29 checks, `record` among them: the figures lie within 2% of `runs/signoff.csv`).
- `pucch_top`: its `signoff run --release` was still running when this commit was made (started at 08:15; r03's took 78 minutes). Its layout is routed with 0 markers, and the flow's ECO on the partition's final views found nothing to repair (+7.2 ps setup, +4.3 ps hold on the flow's extraction). Until its verdict is recorded, the top stands signed off on r03's layout only (SIGNOFF PASS with `--record`, 29 checks), and release 1.0 is not complete.
- The project's own checks were still running when this commit was made; see Open.

| target | specification | measured | run, commit |
|---|---|---|---|
| testbench, 12 runs | BENCH PASS | pass at both levels | r04, 5e7df85; CI c08 |
| throughput, `slot_cycles` | at most 71,400 | 62,304 | r04, 5e7df85 |
| mutants caught | 26 of 30 and 14 of 20 | partition 28 and 19; top 26 and 18 (r03) | r04, 5e7df85; top r03, 520e5b8 |
| line and branch coverage | 90% | partition 100% and 100%; top 99.79% and 99.66% (r03) | r04, 5e7df85; top r03 |
| partition size | 43,400 instances (first estimate 23,000) | 42,887 cells after synthesis at `LANES` = 5 | r04, 5e7df85 |
| partition setup and hold | 0 ps | setup +3.4 ps (`cfg_data[20]` input budget), hold +2.3 ps (shift FF) | r04, 5e7df85 |
| top setup and hold | 0 ps | flow +7.2 ps and +4.3 ps (r04); sign-off +21.2 ps and +1.9 ps (r03) | r04 flow; sign-off r03, 520e5b8 |
| power, partition | | 28.04 mW (estimate: the SRAM has only a typical view) | r04, 5e7df85 |
| static IR drop, partition | 0.6% | 0.212% (1.48 mV; 0.386% in r03) | r04, 5e7df85 |
| top power and IR drop | | 128.3 mW for the strip (estimate), top drop 1.019% | r03, 520e5b8 |
| static IR drop, four placements | 2.4% at the workload (3% at 1.25 times) | own check of r04 not finished at this commit; r03: sums pass (worst 2.042%, 2.552% at 1.25 times), partition share failed (1.023%), which the grid of 5e7df85 addresses | r03, 520e5b8 |
| routing markers | none | 0 at both levels | r04, 5e7df85 |
| outline | 700 x 137.3 to 142.8 um, at most 98,000 um2 | 700 x 139.86 um, 97,902 um2 | r03, r04 (same floorplan) |
| shift hold buffers, partition | well under 1,000 | 504 (430 at the tree, 55 at global route, 19 in the ECO; first pass trial 8,957) | r04, 5e7df85 |

Worst paths of the sign-off runs (r04, in sta):

```
partition setup func SS  +0.0034 ns  cfg_data[20] -> cfg_data_q[20]_reg
partition hold  shift FF +0.0023 ns  u_corr_buf.g_macro[0].u_sram.wdata[53]_reg -> u_cfg_bank.g_bank[1].g_block[3].symbols[67]_reg/SI
partition hold  func FF  +0.0060 ns  u_corr_buf.g_macro[0].u_sram.wdata[53]_reg -> u_corr_buf.g_macro[0].u_sram.u_mem/wd_in[53]
```

### Closed

- Both levels laid out from a clean checkout by one `make signoff` (r04): 0 router markers at both levels; the partition's ECO (102 func and 19 shift hold buffers) rerouted clean; the top needed no ECO.
- `pucch_head` signed off with the release bars (SIGNOFF PASS, `--release`), with drop 0.212% after the grid fix of the row rail under the SRAMs.
- The views of both levels built and passed all 14 of their checks (`make check-views`).
- Scan shift of the partition's 8 chains passed on r04, and the chain cut in a copy fails at its own output alone (7 of 8 outputs pass), as it must.
- CI c08 at 5e7df85 passed from a fresh clone with an empty HOME in 25 minutes.

### Open

- The top's `signoff run --release` on r04 had no verdict yet at this commit (see above).
- The project's checks on r04 still running at this commit: the strip's scan shift, the floorplan checks, flat timing, the IR maps of the four placements (whose partition share failed in r03 and is the reason for the grid change), four-state simulation and BIST. They passed on r03, except the IR maps' partition share. `signoff/pending` keeps their rows until r04's results are recorded.
- The ECO stage costs one full detailed route when it edits anything, about 1.5 to 1.8 hours for the partition, and the partition's ECO is due in every run (shift hold -20.4 ps after the detailed route in r04).
- The bench runs take longer than the 40 s that the sign-off command asks for when the machine is loaded (93 s in r04's partition sign-off beside the top's; about 35 s and 39 s on a quiet machine, run m01), though the bench check passes.
- A head report that arrives after its slot was released counts for slot n + 4 in the frozen RTL (run m01). It needs five slots in flight and is not fixed.
- Mutant survivors: 101 in `head_frame` (not reached by any run) and, at the top, 102 and 104, argued unable to change an output (run m01).
- The top's GDS holds every standard cell that both levels use twice, with identical shapes (run v01).
- The top's global route left -39 ps of setup on a report path at the east end in r04 (-1 ps in r03), which the detailed route recovered (+7.2 ps); the margin there is thin.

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
