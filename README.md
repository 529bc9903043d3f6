# Whistler-PUCCH

Whistler-PUCCH detects PUCCH format 1 users for a high-speed-train cell fed by four remote radio heads of two receive antennas each. Each head's frequency-domain resource elements are correlated against all 12 cyclic shifts of the base sequence, buffered in SRAM, and searched for every shift, orthogonal cover and 16 frequency-offset hypotheses. The four heads' energies are summed, and every allocated user above a threshold derived from the unused shifts is reported on a 64-bit report stream. Configuration arrives as packets on a 32-bit command stream.

The design is a strip in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): four identical hardened partitions `pucch_head` (four 256x64 SRAMs each) in a row, with the top `pucch_top` (three SRAMs) between the second and third.

![routed top](doc/img/pucch_top_routed.png)

The routed top `pucch_top` of run r03: four copies of `pucch_head` placed R0 from its abstract, the top region with its three SRAMs between the second and third, the south channel with the east-west buses and their registers, the ingress pins and their buffers along the north margin, command and report at the east end and test at the west.

![routed partition](doc/img/pucch_head_routed.png)

The routed partition of run r03 after its ECO: the four SRAMs in two stacks against the west and east edges, pins facing the lanes, the ingress pins in the middle of the north edge and the interface pins on the south edge. Both pictures are drawn by `make picture` from the levels' final databases.

## Status

Both levels are signed off on the layout of run r03 (layout from commit 520e5b8): `signoff run --record` on r03's build gave SIGNOFF PASS for `pucch_head` (28 checks) and for `pucch_top` (29 checks, `levels` included), and `runs/signoff.csv` holds the recorded figures. Run r03 built both levels from a clean checkout with `make -j 2 signoff` in about four hours; its own sign-off runs passed every layout check and failed only on stale rows of `signoff/pending`, which were removed before the recorded runs. The top was routed on the partition's views from before its ECO and needed no ECO on the final views. The commits after 520e5b8 change the partition's power grid (see Open), so release 1.0 is not made: the release run must lay both levels out again at the release commit. Run record `runs/r03_signoff.rst`. The figures below are sign-off figures unless the table says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| testbench, 12 runs | BENCH PASS | pass at both levels | r03, 520e5b8; CI c06, c31a9b6 |
| throughput, `slot_cycles` | at most 71,400 | 62,304 | r03, 520e5b8 |
| mutants caught | 26 of 30 and 14 of 20 | partition 28 and 19, top 26 and 18 | r03, 520e5b8 |
| line and branch coverage | 90% | partition 100% and 100%, top 99.79% and 99.66% | r03, 520e5b8 |
| partition size | 43,400 instances (first estimate 23,000) | 42,887 cells after synthesis at `LANES` = 5 | r03, 520e5b8 |
| partition setup and hold | 0 ps | setup +2.3 ps (`cfg_data[20]` input budget), hold +3.5 ps (shift FF) | r03, 520e5b8 |
| top setup and hold | 0 ps | +21.2 ps and +1.9 ps (sign-off, every mode and corner) | r03, 520e5b8 |
| top power and IR drop | | 128.3 mW for the strip (estimate), top drop 1.019% | r03, 520e5b8 |
| power, partition | | 28.04 mW (estimate: the SRAM has only a typical view) | r03, 520e5b8 |
| static IR drop, partition | 0.6% | 0.386% | r03, 520e5b8 |
| static IR drop, four placements | 2.4% at the workload (3% at 1.25 times) | worst u_head3 VDD 2.042% (2.552% at 1.25 times), own check; the partition's share fails, 1.023% against 0.6% | r03, 520e5b8 |
| routing markers | none | 0 at both levels | r03, 520e5b8 |
| outline | 700 x 137.3 to 142.8 um, at most 98,000 um2 | 700 x 139.86 um, 97,902 um2 | r03, 520e5b8 |
| shift hold buffers, partition | well under 1,000 | 505 (430 at the tree, 55 at global route, 20 in the ECO; first pass trial 8,957) | r03, 520e5b8 |

Worst paths of the partition's sign-off run (r03, SS setup and FF hold in sta):

```
setup func SS  +0.0023 ns  cfg_data[20] -> cfg_data_q[20]_reg
hold  shift FF +0.0035 ns  u_corr_buf.g_macro[0].u_sram.wdata[53]_reg -> u_cfg_bank.g_bank[1].g_block[3].symbols[67]_reg
hold  func FF  +0.0076 ns  u_corr_buf.g_macro[0].u_sram.wdata[53]_reg -> u_corr_buf.g_macro[0].u_sram.u_mem
```

The figures come from the runs recorded in `runs/` (table `runs/runs.csv`). CI (`.ci/run`, `make -j 3 ci`) passed from a fresh clone with an empty HOME in 29 minutes beside the sign-off runs (run c07, commit 2bc5ddc, which holds the new power grid of the partition); the commits after it change only the records and documents. The IR maps of the four placements are in `doc/img/ir/`.

## RTL freeze

The RTL is frozen at commit b12adef, after the first full pass and the second review of the plan (R14 to R20 in doc/design_review.rst). From here on, a change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message. Since the freeze the port checks of `sum_buf` changed (R21), so that they act once the block has seen its reset, and the correlator's stage A register now stores a pair with its parts swapped for stage B, which took the swap out of the stage B adders after run r01 missed setup there by 12.4 ps (commit 6ca991f).

## Open

- The BIST netlist simulation passed on r03's routed netlists (10 of 10 runs); its run with a wrong expected status failed as it must. Flat timing, the floorplan checks, the scan shift of every chain and the four-state simulation passed on r03.
- The IR maps fail on the partition's share of the drop: VDD 1.023% against 0.6%, on one row rail under an SRAM that lies on the macro grid's halo edge and gets no via from the core straps (run r03). The partition's grid now reaches that rail (`flow/pdn_head.tcl`), which the next run has yet to judge. The sums of the four placements pass (worst 2.042%, 2.552% at 1.25 times, against 2.4% and 3%).
- `signoff run --release` has not been run. Release 1.0 is not made: it needs one `make -j 2 signoff` from a clean checkout at the release commit, which now includes the partition's new grid.
- The ECO stage costs one full detailed route when it edits anything (run e02), about 1.5 hours for the partition, and the partition's ECO is due in every run so far (shift hold -20.5 ps after the detailed route).
- The bench runs take longer than the 40 s that the sign-off command asks for when the machine is loaded (85 to 89 s beside a layout run; about 35 s and 39 s on a quiet machine, run m01), though the bench check passes.
- A head report that arrives after its slot was released counts for slot n + 4 in the frozen RTL (run m01). It needs five slots in flight and is not fixed.
- Mutant survivors: 101 in `head_frame` (not reached by any run) and, at the top, 102 and 104, argued unable to change an output (run m01).
- The top's GDS holds every standard cell that both levels use twice, with identical shapes (run v01).

## Use

Tools: the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, ImageMagick, Python 3, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs a level off.

| command | does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): bench, mutants and coverage on both levels, the partition through placement with its floorplan and constraint checks, and `signoff --early` on both levels |
| `make place-head`, `make place-top` | each level through placement into `build/` |
| `make route-head`, `make route-top` | each level through clock tree, routing, the ECO of the last violations, fill and GDS, with its views and picture |
| `make views` | the hand-off views of both levels in `build/views`, each read back and checked (`make check-views`) |
| `make own-checks` | the project's checks on the routed databases: floorplan, flat timing, IR maps, scan shift, four-state simulation and memory BIST |
| `make -j 2 signoff` | every level from RTL to GDS, then the sign-off command on both and the project's checks (outside CI); with `-j 2` the partition's sign-off runs beside the top's layout, and the project's checks beside the top's sign-off; `SIGNOFF_FLAGS=--release` runs the sign-off command with the release bars |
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
