Whistler-PUCCH integration notes
================================

Whistler-PUCCH is delivered as one hard block, the strip `pucch_top`, which holds four copies of the hardened partition `pucch_head` and the shared top logic with its three SRAMs. The chip places the strip between the uplink FFT and demapper to the north and the PUSCH equalizer to the south. It connects the four ingress streams on the north edge, the command and report streams on the east end, JTAG and scan on the west end, and supply through the bumps over the strip. Release 1.0 and release 1.1, which changes only the top's logic, are signed off (see Release 1.1 and Sign-off status). Release 1.2 and the near-square derivative with its function are signed off on the build of run r08 (see Release 1.2). The derivative with the function of 1.1 is released (see Near-square derivative). Each figure below names its run in `runs/`.

Outline
-------

The strip is placed R0. Its outline and the places of the partitions are those of `flow/settings.mk` at the commit of this note.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 700 x 139.86 (length over height 5.005, 97,902 um2)
   * - partition outline
     - 137.808 x 121.5
   * - `u_head0` to `u_head3`, lower left corner
     - x 8.064, 155.328, 406.656 and 553.92, all at y 12.15, R0
   * - top region, with the three SRAMs
     - x 302.592 to 397.2, y 12.15 to 133.65
   * - south channel
     - 12.15 high, along the whole die
   * - north margin
     - 6.21 high (23 rows), holding the buffers of the ingress ports
   * - channels between partitions and the top region
     - 9.456 wide
   * - end channels
     - 8.064 west, 8.272 east

Pins
----

Signal pins sit on the die edge. None is on the south edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - `ingN_clk`, `ingN_rst_n`, `ingN_valid`, `ingN_ready`, `ingN_first`, `ingN_data[63:0]` (69 pins per head)
     - north
     - M5
     - within 14 um of the middle of `u_headN` (x 76.968, 224.232, 475.56 and 622.824)
   * - `clk`, `rst_n`
     - north
     - M5
     - above the top region
   * - `cmd_valid`, `cmd_ready`, `cmd_last`, `cmd_data[31:0]`, `rpt_valid`, `rpt_ready`, `rpt_last`, `rpt_data[63:0]`
     - east
     - M4
     - any
   * - `tck`, `tms`, `tdi`, `tdo`, `trst_n`, `test_mode`, `scan_en`, `scan_in[11:0]`, `scan_out[19:0]`
     - west
     - M4
     - any

The LEF of the release run (run r01) has 278 pins on the north edge, all on M5, 102 on the east end and 39 on the west end, all on M4. The head ingress groups span x 65.05 to 71.58, 212.32 to 218.84, 463.64 to 470.17 and 610.91 to 617.44, `clk` is at x 306.59 and `rst_n` at x 349.98, and the end pins lie between y 1.2 and 10.9 on the east end and 7.3 and 10.9 on the west end, within the south channel. Pin positions are not fixed by the plan beyond the rules in the table, so they can move from pass to pass.

The supply pins VDD and VSS of the LEF are the M9 straps where they meet the die edge, with the ends of the M1, M2, M6 and M8 rails. The strip takes its supply only from the bumps (see Power).

Keep-outs
---------

- The strip's LEF obstructs M1 to M9 over the whole die. The chip routes no wire over the strip on any layer, and reaches the strip only at its pins and its bumps.
- M8 and M9 over the strip carry the strip's own supply mesh, which joins every bump.
- Inside the strip each SRAM has a hard halo of 1.08 um and a soft keep-out of 4 um beside its pin edge. These concern only the strip's own layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - source
     - func
     - shift
     - setup / hold uncertainty
   * - `clk`
     - `clk`, north above the top region
     - the chip's core clock
     - 1.0 ns
     - 10 ns
     - 30 / 10 ps
   * - `ing0_clk` to `ing3_clk`
     - north, above each head
     - the ingress interface of each radio head's stream, asynchronous to `clk` and to each other
     - 2.0345 ns (491.52 MHz)
     - not used
     - 60 / 10 ps
   * - `tck`
     - west
     - the JTAG controller or tester
     - 20 ns
     - 20 ns
     - 30 / 10 ps

In test mode a clock mux in each partition hands the ingress domain to `clk`, so shift has one scan clock. The ingress clocks may then run or stop. The SDC keeps them at 10 ns in shift only because the partition's timing model clocks its ingress pins from `ing_clk` in every mode.

The core clock's tree starts at the `clk` pin and reaches the partitions' `clk` pins through the south channel. The release run r04's sign-off of the top measured a mean `clk` arrival of 567.5 ps at the top's registers at SS (425.3 ps at TT, 342.9 ps at FF), a skew of 50.6 ps among them, and its 135 port registers within 19.2 ps of the mean; and the SS model of run v01 gives 177 to 765 ps from the `clk` pin to the registers of the strip, partitions included. The chip's clock tree should balance the strip against its neighbours with these figures in mind.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what it clears
   * - `rst_n`
     - `clk`
     - the top and the core domain of every head
   * - `ingN_rst_n`
     - `ingN_clk`
     - the ingress side of head N's FIFO and, through a synchronizer, its core side
   * - `trst_n`
     - `tck`
     - the TAP and MBIST_CTRL, and through a second synchronizer every running BIST engine

Every reset is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears. It must be held low for at least 20 ns with the clocks of its domains running, also at power-up. No order of release is required, because each reset alone is specified (interface note, Resets). At power-up we assert all resets together with every clock running, release them in any order, and send a NOP on the command stream first, since after `rst_n` the receiver discards words up to the first `cmd_last`. A port's `ready` or `valid` falls at the edges that the interface note gives and rises a few cycles after release. In scan test every reset is held high, because the synchronizers are bypassed in test mode.

Port timing
-----------

The strip's SDC gives each port the budget below. The budget is the time left outside the strip, so the chip must launch an input to arrive within it after the clock edge and capture an output no earlier than it before the next edge. Budgets against the mean arrival count from the mean clock arrival at the strip's registers, which the hand-off SDC names as a reference register of this layout.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay, max / min
     - load
   * - ingress streams
     - func
     - `ingN_clk` at the pin
     - 900 / 0 ps
     - 4 fF on `ingN_ready`
   * - command and report streams
     - func
     - `clk` at the mean arrival
     - 550 / 0 ps
     - 10 fF
   * - `scan_in`, `scan_out` (held by `scan_en` in func)
     - func
     - `clk` at the mean arrival
     - 500 / 0 ps
     - 10 fF
   * - `tdi`, `tms`, `tdo`
     - both
     - `tck` at the mean arrival
     - 6 / 0 ns
     - 10 fF
   * - every data port, `scan_en` included
     - shift
     - `clk` at the mean arrival, ingress ports against `ingN_clk`
     - 3 / 0 ns
     - 10 fF

Inputs are driven by BUFx4_ASAP7_75t_L in the SDC. `test_mode` is static, and `scan_en` is 0 in func. Resets are bounded to one period of the clock they release into and have no hold check. In the first pass the east stream ports missed their budgets (setup -45 ps, hold -71 ps at FF, run s02), because their registers sit at the far end of the tree. In the release run r04 they meet them: the top's worst setup is +23.1 ps, on `rpt_data[6]_reg` at the east end, and its worst hold +4.3 ps, on the report queue's SRAM data pin at FF.

Power
-----

Bump map
~~~~~~~~

Supply enters only through 28 landing pads of 20 um on M9, in two rows 50 um apart about the die's centre line. Along a row the pads are 50 um apart and alternate VDD and VSS, and the second row is offset by 25 um and starts with the other rail. `flow/pucch_top_bumps.toml` holds the map as sign-off uses it, written by `flow/bumps.py` from the die size, and its rows move with the die height.

.. list-table:: Pad centres for the die of 700 x 139.86 um
   :header-rows: 1

   * - row
     - y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - south
     - 44.93
     - 12.5, 112.5, 212.5, 312.5, 412.5, 512.5, 612.5
     - 62.5, 162.5, 262.5, 362.5, 462.5, 562.5, 662.5
   * - north
     - 94.93
     - 87.5, 187.5, 287.5, 387.5, 487.5, 587.5, 687.5
     - 37.5, 137.5, 237.5, 337.5, 437.5, 537.5, 637.5

M8 and M9 mesh
~~~~~~~~~~~~~~

M8 runs east and west and M9 north and south, both over the whole die. Each rail has a strap of 1.6 um every 5.4 um, 1.0 um from the other rail's strap, with the first VDD strap centred 2.0 um from the die's west edge (M9) and south edge (M8), so each layer is 29.6% metal per rail. An M9 strap of each rail runs under every pad of that rail. M8 lands on the partitions' M7 straps (0.544 um at a pitch of 10.8 um) and on the top's own M7 straps through V7, and V8 joins M8 and M9 at every crossing.

Power and drop
~~~~~~~~~~~~~~

The macros have only a typical Liberty view, so every power and drop figure here is an estimate. The limit is 3% per rail at 1.25 times the peak workload's power, which is 2.4% at the workload itself, shared out as 0.6% to a partition from its M7 pins and 1.8% to the top from the bumps.

.. list-table::
   :header-rows: 1

   * - figure
     - at the workload
     - at 1.25 times
     - run
   * - strip, sign-off power with each partition at its own run's power
     - 128.3 mW (estimate)
     - 160.4 mW (estimate)
     - r04
   * - one partition, sign-off power, four SRAMs 11.5 mW of it
     - 28.0 mW (estimate)
     - 35.1 mW (estimate)
     - r04
   * - strip, the plan's workload used by the IR maps
     - 160 mW, 229 mA at 0.70 V, 16.3 mA per VDD pad
     - 200 mW, 286 mA, 20.4 mA per VDD pad
     - plan
   * - static drop of the top from the bumps, sign-off
     - VDD 0.814%, VSS 1.019% (estimate)
     -
     - r04
   * - static drop of the partition from its pins, sign-off
     - VDD 0.205%, VSS 0.212% (estimate)
     -
     - r04
   * - worst placement, partition and top summed (`u_head3` VDD)
     - 1.618% (estimate)
     - 2.023% (estimate)
     - own check on r04's databases

.. list-table:: Summed drop of each placement at 160 mW and 0.70 V, in percent (own check on r04's databases, estimates); the partition's own share is 0.563% on VDD and 0.514% on VSS in every placement (limit 0.6%)
   :header-rows: 1

   * - placement
     - VDD
     - VDD at 1.25 times
     - VSS
     - VSS at 1.25 times
   * - `u_head0`
     - 1.376
     - 1.720
     - 1.150
     - 1.437
   * - `u_head1`
     - 1.253
     - 1.566
     - 1.014
     - 1.268
   * - `u_head2`
     - 1.077
     - 1.346
     - 1.155
     - 1.443
   * - `u_head3`
     - 1.618
     - 2.023
     - 1.079
     - 1.349

The pictures of the four maps are in `doc/img/ir/`.

Test
----

JTAG
~~~~

The controller, the instruction capture, the `tdo` timing and the test reset follow IEEE 1149.1. The TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented, and a code meant for either selects BYPASS like every other code not listed. The 4-bit instruction register captures 0b0001. `tdo` is driven from a falling-edge flop and is 0 outside Shift-IR and Shift-DR. `trst_n` resets the TAP at once, without a `tck` edge, and may be held low whenever JTAG is unused.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0x1
     - 32 bits, 0x15A70001
   * - MBIST_CTRL
     - 0x8
     - 5 bits, the engine mask: bits 3:0 heads 0 to 3, bit 4 the top. Update-DR stores it and a non-zero mask starts those engines.
   * - MBIST_STATUS
     - 0x9
     - 11 bits, captured: bit 0 busy, bits 5:1 done and bits 10:6 fail, one bit per engine in mask order
   * - BYPASS
     - 0xF and every other code
     - 1 bit

BIST procedure
~~~~~~~~~~~~~~

Each engine runs March C- on its SRAMs at the speed of `clk`, and takes the SRAMs from the function while it runs. We run it on an idle detector:

1. Keep `clk` running and `rst_n` high, and bring the TAP to Run-Test/Idle with `trst_n` released.
2. Load MBIST_CTRL (0x8) into the instruction register, then shift the mask 0x1F (every engine) through the data register. Update-DR starts the engines.
3. Wait at least 2,564 `clk` cycles, the length of one run, plus a few `tck` cycles for the start and the status to cross between the clocks.
4. Load MBIST_STATUS (0x9) and read its 11 bits. A pass reads busy 0, done 0b11111 and fail 0 (0x03E).
5. Write both configuration banks again before traffic, because the top's engine overwrites the block tables in the sum buffer.

A start while any engine runs is dropped. `trst_n` stops every engine and clears the done bits, and keeps the fail bits. In the release run r04 this procedure passed on the routed netlists of the strip (the top's and four copies of the partition's, with the SRAM models): a clean run read 0x03E, its done bits were seen 3,080 `clk` cycles after Update-DR with one poll every 320 cycles, a stuck cell in one macro of each partition and in each top macro set that engine's fail bit alone, and two runs aborted by `trst_n` read the expected status (10 of 10 runs, `make bist-sim`).

Scan
~~~~

The four partitions shift identical data from one set of scan inputs, and the top compacts their outputs. The broadcast and the compacted outputs pass one register stage at the west end, which is not in any chain.

.. list-table::
   :header-rows: 1

   * - top port
     - carries
     - chains and length
   * - `scan_in[7:0]`
     - broadcast to `scan_in[7:0]` of all four heads
     - 8 partition chains of 1,147 and 1,148 flops (run r04)
   * - `scan_out[7:0]`
     - the XOR of heads 0 to 2, chain by chain
     - partition length + 2 cycles
   * - `scan_out[15:8]`
     - head 3 alone
     - partition length + 2 cycles
   * - `scan_in[11:8]` to `scan_out[19:16]`
     - the top's own 4 chains
     - 761 and 762 flops (run r04)

Every hop of a chain is an SDFH, whose QN inverts, so an output repeats its input inverted when the chain's flop count is odd. With three identical copies the XOR of heads 0 to 2 equals one copy's response, so a fault in any one of them shows on `scan_out[7:0]`. A fault present at the same bit in exactly two of them cancels, and head 3 alone on `scan_out[15:8]` shows a fault common to every copy.

Shift procedure:

1. Hold `test_mode` at 1 for the whole test, `rst_n` and `ing0_rst_n` to `ing3_rst_n` at 1, and `trst_n` at 0.
2. Run `clk` at 10 ns and set `scan_en` to 1.
3. Shift 1,150 cycles to load or unload every chain, the longest partition chain plus the two stages at the west end.
4. Set `scan_en` to 0 for the capture cycles, with `test_mode` still at 1.

In the release run r04 the scan shift simulation shifted all 20 outputs of the strip's routed netlists (1,406 cycles) and the partition's 8 chains alone, and a chain cut in a copy of the partition failed at its own output alone, as it must. Capture has not been simulated and no test patterns have been generated. The chains are reordered along the clock tree in each run, so their lengths are taken from each level's `reports/scan_chains.txt`.

Hand-off views
--------------

`make views` builds both levels to GDS and writes the views into `build/views` (`flow/views.mk`). `make check-views` reads every view back before it writes `manifest.sha256`, which holds the SHA-256 of each view file. `VIEW_HEAD` and `VIEW_TOP` can point the views at another pass's databases without rerunning any stage.

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - corners and modes
     - use
   * - `pucch_top.gds`
     - the strip's layout, with the partition's layout placed four times
     - 
     - chip assembly, DRC and LVS
   * - `pucch_top.lef`
     - the strip's abstract
     - 
     - chip floorplan and routing
   * - `pucch_top_ss.lib`, `_tt.lib`, `_ff.lib`
     - the strip's timing model
     - SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold, TT (0.70 V, 25 C) for power and typical timing, all in func
     - timing of the chip with the strip as one cell
   * - `pucch_top.v`, `pucch_top_pg.v`
     - the top's netlist, without and with supply pins
     - 
     - timing, simulation and LVS of the strip
   * - `pucch_top.spef`
     - the top's extracted parasitics
     - every corner
     - timing with `pucch_top.v`
   * - `pucch_top_func.sdc`, `pucch_top_shift.sdc`
     - the top's constraints of each mode
     - func, shift
     - timing the strip on its own netlist
   * - `pucch_head.gds`, `.lef`, `_ss.lib`, `_tt.lib`, `_ff.lib`, `.v`, `_pg.v`, `.spef`, `_func.sdc`, `_shift.sdc`
     - the same views of the partition, with the models that the top was built with
     - as for the top
     - flat timing of the strip and work inside it

For flat timing we read both netlists, link `pucch_top`, and read `pucch_top.spef` and `pucch_head.spef` once per copy with `-path u_head0` to `-path u_head3`. ASAP7 has one set of extraction rules, so one SPEF serves every corner.

Each SDC file is written by `write_sdc` after the level's own SDC has been read with the mode set, on the routed database with both corners and the extracted parasitics. A file per mode that sets the mode and sources the level's SDC would be shorter, but that SDC sources the sign-off command's own Tcl for the mean clock arrival, which the chip team does not have, and it would pick its reference registers anew in every tool. The written file carries the resolved exceptions, case analysis and derates, and names the reference registers of this layout. It belongs to this netlist alone.

Points to note in these views:

- The timing models are written in func and carry no derates on the paths inside the level, because write_timing_model sets them aside. At the level above the SDC's 5% derate reaches the model's delay arcs but not its setup and hold arcs. Shift, and the derated inner paths, are timed on the netlists (the flat timing check).
- A model holds only the late clock-to-output, so hold at the level above is judged against the late arrival. In run v01 this made hold at the partition's outputs 14 to 21 ps optimistic at SS and 8 to 12 ps at FF, and at the strip's outputs up to 36 ps at SS. The chip should time hold at the strip's outputs on the netlist, or add that margin.
- The SRAM `fakeram_256x64` has no layout in the kit. Its cell is empty in both GDS files, and the chip must place the SRAM's own layout there before tape-out.
- The top's GDS holds every standard cell that both levels use twice over, with identical shapes, because the stream reads the partition's GDS after the kit's. The geometry is the same as the partition's own stream (run v01), and the file is larger than it needs to be.
- In func the top's SDC loses the bounds on `ing0_rst_n` to `ing3_rst_n`. Its scan chain section reuses the variable `heads` for the chain head pins, so the reset section's loop over the heads names no port (warning STA-0366), and those resets are left without a bound in `pucch_top_func.sdc`.

.. list-table:: Checks of the views (run v01, first pass's databases)
   :header-rows: 1

   * - check
     - reads
     - result
   * - LEF
     - each LEF with the technology LEF in OpenROAD, against the level's netlist and `flow/settings.mk`
     - both pass: outline, every port's pin on its edge and layer, VDD and VSS on M7 (partition) and M9 (top)
   * - GDS
     - each GDS in KLayout
     - both pass: one top cell of the right name, the outline's extent, only the SRAM empty, the four partitions at their places R0 and equal in geometry to the partition's own stream
   * - timing models
     - each model in a wrapper against the routed netlist and SPEF at its corner in sta, func, no derates, clock drivers off
     - pass at SS, TT and FF: 590 partition and 1,436 top port checks (setup and hold, rising and falling), largest difference 0.93 ps and 1.32 ps against a 3 ps margin
   * - SDC
     - each SDC on the hand-off netlist and SPEF at SS and FF in sta
     - all four repeat the setup and hold WNS, TNS and endpoint count of the level's own SDC exactly

Near-square derivative
----------------------

`pucch_top_square` is the same detector with the function of release 1.1 in a near-square outline, for a floorplan with no room for the strip. The chip sees the same ports, clocks, budgets, test access and behaviour as release 1.1. What differs is the outline, the places of the pins and the bump map. It is released at commit 655aecd: the release run r07 built it from a clean checkout with the release bars, SIGNOFF PASS for the partition and the derivative, every project check and all 14 view checks passed, and its figures equal those of run q02 given below. With release 1.2 it takes the 1.2 RTL, laid out and signed off in run r08 (see Release 1.2).

.. list-table:: Outline and partitions (`square/square.mk`)
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 300 x 309.42 (aspect 0.970, 92,826 um2)
   * - `u_head0`, `u_head1`, lower left corner, R0
     - x 7.488 and 154.752, y 181.71
   * - `u_head2`, `u_head3`, lower left corner, MX
     - x 7.488 and 154.752, y 6.21
   * - band, with the top's logic and three SRAMs
     - y 127.71 to 181.71, the whole width
   * - channel between the partitions of a row
     - 9.456 wide
   * - north and south margins
     - 6.21 high (23 rows), holding the ingress port buffers

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - `ing0_*`, `ing1_*` (69 pins per head)
     - north
     - M5
     - within 14 um of the middle of `u_head0` (x 76.392) and `u_head1` (x 223.656)
   * - `ing2_*`, `ing3_*`
     - south
     - M5
     - within 14 um of the middle of `u_head2` (x 76.392) and `u_head3` (x 223.656)
   * - `clk`, `rst_n`
     - north
     - M5
     - in the channel between `u_head0` and `u_head1`
   * - `cmd_*`, `rpt_*`
     - east
     - M4
     - within the band
   * - `tck`, `tms`, `tdi`, `tdo`, `trst_n`, `test_mode`, `scan_en`, `scan_in[11:0]`, `scan_out[19:0]`
     - west
     - M4
     - within the band

The LEF of run q02 has 140 signal pins on the north edge, 138 on the south, 102 on the east and 39 on the west. The head ingress groups span x 64.48 to 71.00 (heads 0 and 2) and 211.74 to 218.27 (heads 1 and 3), `clk` is at x 153.18 and `rst_n` at x 150.01, and the end pins lie between y 149.8 and 159.5 on the east end and 153.2 and 179.5 on the west end. Pin positions can move from pass to pass within the rules of the table. Supply enters only through 36 pads of 20 um on M9 in six rows 50 um apart (y 29.71 to 279.71), each row offset by 25 um from the one below and starting with the other rail (`square/pucch_top_square_bumps.toml`, from `square/bumps.py`). Each partition lies under three pads of each rail, as in the strip. The M8 and M9 mesh is the strip's.

.. list-table:: Power and drop (run q02, estimates: the SRAM has only a typical view)
   :header-rows: 1

   * - figure
     - value
   * - sign-off power at the workload, each partition at its own run's power
     - 127.8 mW
   * - static drop of the top from the bumps, sign-off
     - 0.948% (6.63 mV)
   * - worst placement, partition and top summed at the plan's 160 mW (`u_head0` VDD)
     - 1.220%, 1.524% at 1.25 times

`make square-views` writes the derivative's hand-off views into `build/pucch_top_square/views`: the same files as the strip's (see Hand-off views), with `pucch_top.gds`, `.lef`, `.v`, `_pg.v`, `.spef`, the models at SS, TT and FF and the SDC of both modes of the derivative, and the partition's views. All 14 checks of the views passed in q02. In the GDS the south partitions are placed mirrored (KLayout's m0), with their origin at the top of their outline.

Release 1.3
-----------

Release 1.3 mends one fault of release 1.2 (design review, R37). It keeps every port, budget and bump of 1.2. Both levels and the derivative are laid out afresh from the mended RTL, so every view changes. Run r09 built them (run record r09; the README gives its sign-off state). The figures in the sections above are those of 1.1 unless they name a later run. What changes for the chip team:

- The partition's input ports keep their budgets, with setup +7.6 ps at SS on `cfg_data[16]`, and its worst hold is +6.5 ps at FF, into an SRAM's write data. One `scan_en` branch buffer is SLVT, which keeps a clock gate's enable under the slew limit.
- The strip top's worst setup is +5.6 ps at SS (`rpt_ready` to the report skid register) and its worst hold +2.0 ps at FF, on the north bus. The derivative's are +10.6 ps and +4.9 ps.
- Power at the workload (estimates): partition 28.11 mW, strip 128.91 mW, derivative 128.12 mW. Sign-off drop: partition 0.212%, strip 1.022%, derivative 0.950%. The own check's worst summed drop is 1.429% (strip, `u_head3` VDD, 1.786% at 1.25 times) and 1.230% (derivative, `u_head0` VDD, 1.538%).
- The views of both tops passed all 14 of their checks. The flat timing of each top with four partition copies passed, with hold +13.6 ps (strip) and +12.9 ps (derivative) at FF.

Release notes of 1.3:

- A head whose slot start falls in the cycle after the sequencer's count steps joins the slot that another head has just opened, instead of opening the next number.

Release 1.2
-----------

Release 1.2 mends four faults of release 1.1 (design review, R31 to R34). It keeps every port, budget and bump of 1.1. Both levels and the derivative are laid out afresh from the mended RTL, so every view changes. Run r08 built them and signed them off, with the sign-off command's records written first and the release bars applied after, on the same build (run record r08; the README says how r08 differs from a clean one-make release run). The figures in the sections above are those of 1.1 unless they name r08. What changes for the chip team:

- The partition's hold buffers and cell flavours differ from 1.1's. Its input ports keep their budgets, with setup +3.6 ps at SS, the thinnest margin of the partition, on `cfg_data[13]`.
- The strip top's worst setup is +14.1 ps at SS (`rpt_ready` to the report register) and its worst hold +1.2 ps at FF, into the sum buffer's SRAM. The derivative's are +43.0 ps and +2.6 ps.
- Power at the workload (estimates): partition 28.28 mW, strip 129.57 mW, derivative 128.78 mW. Sign-off drop: partition 0.212%, strip 1.028%, derivative 0.955%. The own check's worst summed drop is 1.508% (strip, `u_head3` VDD, 1.885% at 1.25 times) and 1.238% (derivative, `u_head0` VDD, 1.548%).
- The views of both tops passed all 14 of their checks. The flat timing of each top with four partition copies passed, with hold +13.6 ps (strip) and +12.5 ps (derivative) at FF.

Release notes of 1.2:

- A head that returns after a core reset, or after an outage that loses whole slots, joins the slot that the other heads opened less than `SLOT_SKEW` cycles earlier, also when its number modulo 8 equals the head's last one.
- A head starts a slot only in a bank with room for it, also in the cycle after the slot number steps.
- `ingN_rst_n` stops head N's framing logic at one `clk` edge, and the FIFO's core side a cycle later, so a slot cut by the reset is always reported invalid.
- A fall of `trst_n` stops every running BIST engine within ten `clk` cycles.

Release 1.1
-----------

Release 1.1 corrects the sequencer at the top (interface note, Slot numbers and Correlation buffer; design review, R22 to R24). The chip sees the same strip with the same outline, pins, bumps, partitions and clock tree, and the same behaviour at every port while no head misses a slot. Release 1.1 is commit cc6f204, which the release run r06 built from a clean checkout with one `make signoff` and the release bars (SIGNOFF PASS for the partition and for the top's ECO, and every project check passed). What changes for the chip team:

- The partition `pucch_head` is the 1.0 layout, and its views are unchanged (SHA-256 in run records e04 and r06). In r06 its GDS differed from 1.0's only in the stream's dates, and its SS and FF models only in the order of their groups.
- The top's netlist, SPEF, GDS and timing models are those of the ECO in `build/pucch_top_eco`, and `make eco-views` writes them in `build/pucch_top_eco/views`, one corner a session as in 1.0. In runs e06 and r06 they passed all 14 checks of the views. Their timing models and SPEF come out with groups and names in another order from run to run, so a checksum of the top's views changes between two builds of the same layout. The LEF keeps the pins of 1.0. The top's worst setup and hold at its ports and inside are those of 1.0 within 0.2 ps (setup +23.3 ps at SS, hold +4.1 ps at FF, both on 1.0 paths).
- The top's four scan chains take the new flops: 798, 798, 797 and 797 flops after the netlist patch (762, 761, 762 and 762 in 1.0). The partition chains are unchanged, so a full shift still takes 1,150 cycles. In shift, the patch's scan hops that miss the hold margin get a buffer each (35 in run e06). The scan shift simulation of all 20 outputs of the strip passes on the ECO's netlists (run e06), the top's four chains at 798, 798, 797 and 797 cycles.
- The new flops hang on existing leaves of the top's register tree, at most 11 sinks a leaf as in 1.0, so the tree keeps the buffers and places of 1.0, less one leaf buffer whose every flop the patch removed.
- The top's GDS defines each standard cell once. In 1.0 it held every cell that both levels use twice.
- Release notes of 1.1: slots that a head missed no longer confuse the sequencer. Up to 16 slots can be open at once, each is searched in order with its own reports, a late report is ignored, and a release reaches only the heads that hold the slot. A search command leaves one cycle later than in 1.0, which adds one cycle per block to a slot's search (62,312 against 62,304 cycles of `slot_cycles` in the bench).

Sign-off status
---------------

The sign-off command (`signoff run`) is the only sign-off; `signoff/pending` lists every item that is still open, each with its reason and figure, and the README gives the state of the latest run. Release 1.0 is commit f142333. Its design and every input of the flow are those of commit 5e7df85, which the release run r04 built from a clean checkout with the release bars; f142333 changes only make's order of the two levels' sign-off runs. In r04 `pucch_head` passed `signoff run --release` with 29 checks (worst setup +3.4 ps, hold +2.3 ps, 28.04 mW, drop 0.212%). The top's first release run started before the partition's had written its verdict, so its check `levels` failed and its power left the partitions out; run again on the same build after the partition's run, it passed with 30 checks (setup +23.1 ps, hold +4.3 ps, 128.3 mW for the strip, drop 1.019%). Every project check passed on r04's databases: the floorplan of both levels, flat timing, the IR maps of the four placements, scan shift, four-state simulation and BIST. Run r05 then built f142333 from a clean checkout with one `make signoff` and the release bars: SIGNOFF PASS at both levels with the same figures, r04's routed netlists byte for byte, and every project check passed. Release 1.1 is commit cc6f204, signed off by the release run r06 in the same way (run record r06). Release 1.2 and its derivative were signed off on the build of run r08 (see Release 1.2), and release 1.3 is the build of run r09 (see Release 1.3).

The power and drop figures of this note that rest on the SRAM's typical-only model are estimates. The figures of the views' checks above come from the first pass (run v01). The views of runs r03 and r04 were built by `make views` and passed all 14 of their checks (`make check-views`: LEF and GDS of both levels, the timing models at SS, TT and FF, and the SDC of both modes), with their checksum manifest in `build/views/manifest.sha256`.
