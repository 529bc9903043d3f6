# Whistler-PUCCH

Whistler-PUCCH detects PUCCH format 1 users for a high-speed-train cell fed by four remote radio heads of two receive antennas each. Each head's frequency-domain resource elements are correlated against all 12 cyclic shifts of the base sequence, buffered in SRAM, and searched for every shift, orthogonal cover and 16 frequency-offset hypotheses. The four heads' energies are summed, and every allocated user above a threshold derived from the unused shifts is reported on a 64-bit report stream. Configuration arrives as packets on a 32-bit command stream.

The design is a strip in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): four identical hardened partitions `pucch_head` (four 256x64 SRAMs each) in a row, with the top `pucch_top` (three SRAMs) between the second and third.

![routed top](doc/img/pucch_top_routed.png)

The routed top `pucch_top` of the first full pass (run t07): four copies of `pucch_head` placed R0 from its abstract, the top region with its three SRAMs between the second and third, the south channel with the east-west buses, ingress pins on the north edge, command and report at the east end and test at the west.

![routed partition](doc/img/pucch_head_routed.png)

The routed partition (run h12): the four SRAMs in two stacks against the west and east edges, pins facing the lanes, the ingress pins in the middle of the north edge and the interface pins on the south edge.

## Status

The design is not signed off. RTL freeze is declared at commit b12adef (below). Both levels went once from RTL to routed database and GDS, and the sign-off command ran whole on both (runs s01 and s02). That first pass was built from the RTL before the last review fixes (commit ef7982a with the flow of 89f7fc0), so its layout is not the frozen RTL's, and every layout, timing and deck check of the frozen RTL stays open in `signoff/pending` until its own pass.

| target | specification | measured | run, commit |
|---|---|---|---|
| testbench, 12 runs | BENCH PASS | pass at both levels | c03, f7373f2 |
| throughput, `slot_cycles` | at most 71,400 | 62,304 | c03, f7373f2 |
| mutants caught | 26 of 30 and 14 of 20 | top 26 and 18, partition 27 and 18 | c03, f7373f2 |
| line and branch coverage | 90% | top 99.8% and 99.7%, partition 100% and 100% (in CI) | c03, f7373f2 |
| partition size | 43,400 instances (first estimate 23,000) | 43,379 instances at `LANES` = 5, synthesized | synthesis, f56f7e1 |
| top size (own cells) | about 15,000 instances | 15,896 | t05, 2646170 |
| partition setup and hold, routed and extracted | 0 ps at SS, 0 ps at FF | +1.9 ps setup, +2.9 ps func hold, -487 ps shift hold | s01, 89f7fc0 |
| top setup and hold, routed and extracted | 0 ps at SS, 0 ps at FF | -45 ps setup, -71 ps func hold at FF, -191 ps shift hold | s02, 89f7fc0 |
| flat timing across the hierarchy | within 10 ps of the top's own | equal in all eight mode, corner and check cases | own check, 89f7fc0 |
| static IR drop, partition | 0.6% | 0.223% (sign-off, 29.1 mW) | s01, 89f7fc0 |
| static IR drop, top | 1.8% | 0.989% (sign-off, 131.9 mW, late cells connected) | s03, 89f7fc0 |
| static IR drop, four placements | 2.4% (3% at 1.25 times) | worst 1.458% at `u_head0` VDD (1.82%), top share 1.25% | own check, 89f7fc0 |
| routing markers | none | 2 in the partition, 1 at the top (abutting stacked SRAMs, fixed in the flow) | s01, s02 |
| SLVT share | at most 35% | 6.3% partition, 9.0% top (routed) | own check, 89f7fc0 |
| outline | 5:1 strip, channels at most 12 um | die 700 x 135.81 um (5.15:1), channels 9.456 um, end channels 8.064 and 8.272 um | own check, 89f7fc0 |
| scan chains | every chain shifts | 28 of 28 at both levels (routed), a cut chain fails | own check, 89f7fc0 |
| control outputs after reset | never unknown | RTL passes; the netlist of the frozen RTL is not built | own check, b12adef |
| memory BIST, 19 macros through the TAP | every engine passes, a stuck cell sets its own engine's fail bit alone | 10 of 10 runs pass on the synthesized netlists of the frozen RTL; routed netlists not built | b02, 70a8b7f |

The figures come from the runs recorded in `runs/` (table `runs/runs.csv`). CI (`.ci/run`, `make -j 3 ci`) passed from a fresh clone with an empty HOME in 11.3 minutes (run c03, commit f7373f2). The IR maps of the four placements are in `doc/img/ir/`.

## RTL freeze

The RTL is frozen at commit b12adef, after the first full pass and the second review of the plan (R14 to R20 in doc/design_review.rst). From here on, a change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message.

## Open

- The first pass was built from the RTL before the review fixes. The frozen RTL has no layout yet; its pass needs the flow changes that the first pass called for, which are committed but not yet run: shift hold repair after the tree, stacked SRAMs 2.16 um apart, synthesis with `-nordff`, supplies left out of the untouched nets, TAP budgets from the mean arrival of `tck`, and the partition's crossings listed.
- Shift hold at the partition took 8,957 buffers in a trial of the new repair (4,476 endpoints), because the chains enter the ingress domain many times. The chains should keep the ingress domain's flops together.
- At the top, the stream port registers at the east end are clocked 173 ps after the mean arrival that the port budgets count from (limit 50 ps), which costs both setup and hold there. They need a clock branch of their own.
- 273 top ports meet partition pins with no buffer between, because the 2 um north margin has no rows. The sign-off command wants a buffer at each port.
- One top mutant survives in the ring logic (position 9 always shares its holder with position 8, so the mutant cannot change an output); the even position is now caught. Two partition control mutants in `head_frame` survive since the sequencer ignores reports for slots already searched (a head reporting a released slot); no test looks for such a report yet.
- The saturation of the sequencer's DEADLINE counter (`seq.sv`, line 175) is the one new uncovered branch; no run waits 2^20 cycles. The bench runs take 43 s together, over the 40 s that the sign-off command asks for.
- `signoff run --record` has not been run, since no whole run of the frozen RTL has passed. `make signoff` has not yet been run from a clean checkout.

## Use

Tools: the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, ImageMagick, Python 3, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs a level off.

| command | does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): bench, mutants and coverage on both levels, the partition through placement with its floorplan and constraint checks, and `signoff --early` on both levels |
| `make place-head`, `make place-top` | each level through placement into `build/` |
| `make route-head`, `make route-top` | each level through clock tree, routing, fill and GDS, with its views and picture |
| `make views` | the hand-off views of both levels in `build/views`, each read back and checked (`make check-views`) |
| `make own-checks` | the project's checks on the routed databases: floorplan, flat timing, IR maps, scan shift, four-state simulation and memory BIST |
| `make signoff` | every level from RTL to GDS, then the sign-off command on both and the project's checks (outside CI) |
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
| `runs/` | the table of runs and a record of each run that decided something |
