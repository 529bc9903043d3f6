Whistler-PUCCH plan
===================

Whistler-PUCCH is the PUCCH format 1 energy detector of a high-speed-train cell with four remote radio heads of two receive antennas each. It is one strip in ASAP7 with a 1.0 GHz core clock at the SS corner (0.63 V, 100 C). Four identical hardened partitions `pucch_head`, one per head, sit in a row with the shared top logic of `pucch_top` between the second and the third. The ports, registers and packets are specified in the interface note. This plan gives the arithmetic, the schedule, the clocking, the floorplan and the power grid, with the sizes and margins derived from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size
   * - hardened partition, four copies placed R0
     - `pucch_head`
     - `u_head0` to `u_head3`, west to east
     - 43,400 instances, four `sram_256x64` (first estimate 23,000)
   * - top
     - `pucch_top`
     - one
     - 15,000 instances of its own, three `sram_256x64`

The lane count is the parameter `LANES` of `pucch_head`, which accepts 5 to 12. We set it from the first synthesis to bring the partition nearest its planned size, which gives the smallest count, 5 (see Sizes). The partition's planned size is now the measured one at that count, since the first estimate of 23,000 instances left out most of the flops that the function needs.

Data path arithmetic
--------------------

All arithmetic is on exact integers. `>>>` is an arithmetic shift right (floor), and `a mod b` is in 0..b-1.

Correlator
~~~~~~~~~~

For one antenna, one resource block b and one symbol l, the 12 subcarriers x[n] = (xi, xq) are multiplied by the conjugate of the base sequence. The sequence group u of (b, l) comes from the slot's configuration bank, and φ(n) is the phase of TS 38.211, section 5.2.2.2 (table for sequences of length 12), so that the sequence is exp(jπφ(n)/4). With sign bits a = +1 for φ in {1, -1} (else -1) and c = +1 for φ in {1, 3} (else -1), the product, scaled by √2, is

   y[n] = (a·xi + c·xq, a·xq - c·xi)

The 12-point transform over n gives all 12 cyclic shifts α:

   Y[α] = Σ_n y[n]·T[(α·n) mod 12],  T[k] = C[k] - j·S[k]

with C[k] = round(256·cos(2πk/12)) and S[k] = round(256·sin(2πk/12)), so every twiddle is one of 0, ±128, ±222 and ±256. The transform can be computed in any order (a 4 x 3 prime-factor form needs no twiddles beyond the 3-point ones), since the sum is exact.

Each antenna's 12 results of one (block, symbol) share one exponent e, the smallest value in 0..15 for which every component satisfies -512 ≤ Y >>> (8 + e) ≤ 511. The stored values are v[α] = Y[α] >>> (8 + e), 10-bit I and Q. With 16-bit inputs e is at most 11.

Groups 30 and 31 give φ(n) = 1 for every n. SLOT_CFG rejects them, so they only reach the correlator from group words never written since power-up.

The correlator takes one element every two cycles, one antenna per cycle, which keeps up with the ingress rate. Its pipeline moves only when an element enters, so a unit's words leave it about 50 cycles after the unit's last element while the stream runs. At the end of a slot the head feeds dummy elements to push the last units out.

Correlation buffer
~~~~~~~~~~~~~~~~~~

Macro m (0 to 3) holds shifts 3m to 3m+2. Its word at address {b[2:0], antenna, position[3:0]} is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - shift 3m: I in 19:10, Q in 9:0
   * - 39:20
     - shift 3m+1
   * - 59:40
     - shift 3m+2
   * - 63:60
     - exponent e

The position of symbol s of the head's slot k is (14k + s) mod 16.

Lanes
~~~~~

A block's search has 168 units, one for each pair (shift m, cover c) and half h of the 16 frequency offsets: unit u = 2·(7m + c) + h covers offsets o = 8h to 8h + 7. Unit u runs in lane u mod `LANES` in round u div `LANES`. A round lasts 224 cycles: for each of the lane's eight offsets in turn, 28 steps of (antenna, symbol), antenna 0 symbols 0 to 13, then antenna 1 symbols 0 to 13. In every step all lanes read the same address from all four macros and each lane takes its own shift, (m + h_l) mod 12, where h_l is the cyclic-shift hop of symbol l.

For symbol l, with i = l >>> 1, the rotation phase in 1/256 of a turn is

   θ = (-K[(c·i) mod 7] - (2o - 15)·i) mod 256,  K = 0, 37, 73, 110, 146, 183, 219

(K[k] = round(256·k/7)). The rotation is w = (round(127·cos(2πθ/256)), round(127·sin(2πθ/256))), two 8-bit values. With v the lane's 10-bit correlation and e its exponent:

   p = v·w  (complex, 18 bits)
   q = (p << e) >>> 7

q is exact for every e up to 13. It is added to the pilot sum P for even symbols and to the data sum D for odd symbols. At the end of each antenna the lane adds Pi² + Pq² + Di² + Dq² to the energy E of the offset and clears P and D. Each unit keeps the largest E over its eight offsets, with its offset (the lowest offset on a tie). `nrg_out` merges the two halves of a pair in the same way (half 0 on a tie) and sends F17(E) with the offset. E stays below 2^55.

At 5 lanes a block has 34 rounds, and the last round holds units 165 to 167 only. Lanes 3 and 4 run through it with the others and their results are not used.

Offset and cover ambiguity
~~~~~~~~~~~~~~~~~~~~~~~~~~

Pilots are two symbols apart, 71.4 us at 30 kHz subcarrier spacing. Cover c turns pair i by c/7 of a turn, which is exactly what a frequency offset of c x 2.0 kHz does (1/(7 x 71.4 us)). A user on cover c at offset f therefore gives the same pilot and data sums, apart from a constant phase of the data sum, as a user on cover c + 1 at f - 2.0 kHz. Covers of one shift can only be told apart for offsets inside ±1 kHz, and the offset grid is placed inside that window.

Hypothesis o (0 to 15) turns by (2o - 15)/256 of a turn per pilot period, which is (2o - 15) x 54.7 Hz, from -820 Hz to +820 Hz in steps of 109.4 Hz. Both symbols of a pair take the rotation of the pair, because the half step that the data symbol would add is a constant phase of D and does not change its energy. Half a step costs at most 0.003 dB, and a user at ±1 kHz loses 0.1 dB against the outer hypothesis.

With Δ the phase error per pilot period in turns, a hypothesis collects (sin 7πΔ / (7 sin πΔ))² of a user's energy. Seen from the next cover the user sits 2.0 kHz further out, beyond the grid, and the nearest outer hypothesis picks up the leak. The bit-accurate model gives these shares for a noise-free user (largest over the trials):

.. list-table::
   :header-rows: 1

   * - user offset
     - next cover
     - two covers away
     - three covers away
   * - 0
     - 0.28
     - 0.044
     - 0.023
   * - ±500 Hz
     - 0.68
     - 0.054
     - 0.026
   * - ±820 Hz
     - 0.90
     - 0.054
     - 0.025
   * - ±875 Hz
     - 0.93
     - 0.054
     - 0.025
   * - ±1 kHz
     - 1.00
     - 0.056
     - 0.026

The four heads see different Doppler shifts and their sum keeps only the strongest head's offset, so detection cannot work out the leak from the offset. It takes the worst case instead. An allocated pair is masked by another allocated cover of its shift at cyclic distance d (covers 6 and 0 are neighbours) when 2^k x S is below that cover's sum, with k = 0, 3 and 4 for d = 1, 2 and 3. Two and three covers away this leaves 3.5 dB and 3.8 dB of margin over the leak. Next to a user within ±875 Hz the idle cover holds at most 0.93 of the user's energy, so noise must lift it by 8% before it is reported.

We measured the residual rate with the model, four heads at one offset, an idle allocated cover next to the user, in 1,000 trials per point (400 at -3 dB and above):

.. list-table::
   :header-rows: 1

   * - SNR per element and antenna
     - idle cover reported, user at ±875 Hz
     - at ±800 Hz and ±600 Hz
   * - -12 dB
     - 9.0%
     - not run
   * - -9 dB
     - 2.7%
     - 0 of 400
   * - -6 dB
     - 0.2%
     - 0 of 400
   * - -3 dB and above
     - 0 of 400
     - 0 of 400

Idle pairs can still be reported in these cases:

- a user between ±875 Hz and ±1 kHz, where the margin falls to nothing, and any user beyond ±1 kHz, which looks like a user on the next cover
- two users of one shift whose leaks add up in the same idle cover, for example on covers c - 1 and c + 1

The test costs detections, and the scheduler should plan for it:

- Of two users on neighbouring covers of one shift only the stronger is reported (both on equal codes), whatever their offsets. In practice a shift carries at most three users, on covers two or three apart.
- Two covers apart the weaker user is reported only within 9 dB of the stronger, three covers apart within 12 dB.
- A user whose neighbouring covers are not allocated is never masked. It is found up to about ±1.75 kHz, with a loss of 1.7 dB at ±1.5 kHz and 3.3 dB at ±1.75 kHz.

Shifts stay separate, because the transform separates them within each symbol.

Sum and detection
~~~~~~~~~~~~~~~~~

`nrg_sum` adds the exact values of the valid heads' F17 energies and stores the F17 of the sum in `sum_buf`, three sums to a word (pair k at word 28b + k div 3, bits 21(k mod 3) + 20 : 21(k mod 3), with the energy in the upper 17 bits and the offset in the lower 4). A sum beyond the largest F17 value is stored as 0x1FFFF. The strongest head is found by comparing F17 codes, which order as their values do.

Words 224 to 255 of each bank's sum buffer macro hold that bank's block table. Word 224 + 4b + k holds allocation word k of block b (k = 0 to 2), and word 224 + 4b + 3 its factor. The command receiver writes them as the SLOT_CFG arrives, which never meets a sum write or a detection read, because a bank is written only while it is not in use. The top's BIST overwrites these words, which is why starting it makes both banks free.

Detection walks a slot block by block. It reads the block table, adds the 7N unused pairs into Σ exactly, and forms T = floor(F x Σ / 112N) with an eight-step shift-add multiply and a bit-serial divide of F x Σ / 16 by 7N. An allocated pair is reported when its F17 code is greater than F17(T). Because S is an F17 value and F17 truncates, this is equivalent to the rule 112 x N x S > F x Σ of the interface note, which also gives the report formats.

The leakage test needs every allocated cover of a shift at once. The walk reads the allocated pairs of each shift twice: the first pass loads their codes into seven registers, and the second compares each pair with the others of its shift. The codes of 8S and 16S are formed from S before the compare. With a normalized mantissa only the exponent moves, and below 2048 the value is renormalized, so the scaled codes are exact and compare as their values do.

Schedule and cycle counts
-------------------------

- One block costs ceil(168 / `LANES`) x 224 cycles plus one cycle per write slot. At 5 lanes that is 34 x 224 = 7,616 cycles, and eight blocks take 60,928.
- From the command at a head's pins to its last result at the pins takes R x 224 + 26 + n cycles without pauses, with R = ceil(168 / `LANES`) rounds and n = 168 - (R - 1) x `LANES` units in the last round, whose results are read out one per cycle. That is 7,645 cycles at 5 lanes and 3,174 at 12. The search's busy flag rises in the cycle after the command and falls in the cycle after the last result.
- A slot of eight blocks has 8 x 2 x 14 = 224 correlation addresses per head, so four heads need 896 write slots, one every 16 cycles. Under back-to-back unaligned ingress they can take one cycle in 16 of the search, so eight blocks cost 60,928 x 16 / 15 = 64,990 cycles in the worst case.
- Detection reads each pair of the unused shifts once and each allocated pair twice, one per cycle, and spends about 50 more cycles per block on the table, the multiply, the divide and the pipeline. With 77 allocated pairs a block takes about 210 cycles, and no slot takes more than about 1,700.
- The buffer wraps after two symbol periods, 71,400 cycles, which bounds `slot_cycles`. The testbench's workload run measures 62,304.

The channel registers between the top and the heads set these latencies:

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - command word accepted at `cmd_data` to the input register of each head
     - 5
   * - edge that accepts a READ_REG at `cmd_data` to the edge that raises `rpt_valid` with the first readback word, stream idle
     - 3
   * - sequencer command to the input register of each head
     - 3
   * - head output pins to `nrg_sum` and the sequencer
     - 3

Every head gets each command, grant and configuration word in the same cycle. The command and report pins are at the east end, about 300 um from their logic, so the command word, `cmd_ready`, the report word and `rpt_ready` each have a register at the pins that does nothing else (a capture stage on the command side and a skid buffer on the report side). The scan broadcast to the heads and the compacted scan outputs pass one register stage at the west end, which the flow keeps out of the scan chains.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - setup / hold uncertainty
   * - `clk`
     - 1.0 ns
     - 10 ns
     - 30 / 10 ps
   * - `ing_clk` (partition), `ing0_clk` to `ing3_clk` (top)
     - 2.0345 ns
     - 10 ns
     - 60 / 10 ps
   * - `tck` (top)
     - 20 ns
     - 20 ns
     - 30 / 10 ps

The ingress clocks and `tck` are asynchronous to `clk`. In test mode a clock mux behind a wrapper clocks each head's ingress domain from `clk`, so shift has one scan clock. Crossings use two-stage synchronizers behind wrappers: Gray pointers of the ingress FIFO, the reset of each domain into the other, and the BIST start, abort, done and fail bits between `tck` and `clk`.

Control flops take a synchronous reset from their domain's synchronizer. The port handshake flops take it from a synchronizer that also synchronizes assertion, a cycle ahead of the logic behind them, so `ready` and `valid` change only at an edge of their own clock. The TAP clears asynchronously from `trst_n`, because `tck` may be stopped (see the interface note, Resets). Datapath and port-data flops have no reset. `test_mode` and `scan_en` are not registered, because they drive the clock-gate test enables, the ingress clock mux and the reset synchronizer bypass.

Floorplan
---------

The strip is five times as long as it is high, because the uplink FFT and demapper sit to the north and the PUSCH equalizer to the south. Each head's stream enters on the north edge above its partition, the command and report streams use the east end, and JTAG and scan the west end.

West to east the die holds an 8 um end channel for the JTAG and scan pins, `u_head0`, a channel, `u_head1`, a channel, the top region, a channel, `u_head2`, a channel, `u_head3`, and an 8 um end channel for the command and report pins. Channels between partitions are at most 12 um wide. A plain 12 um channel runs along the whole south edge and carries the top's east-west buses (configuration, sequencer, write slots, energies, clock and reset, scan and test) with their pipeline registers and repeaters. A 6.21 um margin (23 rows) runs along the north edge and holds the buffers of the ingress ports, which keeps the die at 700 x 139.86 um (5.005:1) and 97,902 um2.

Inside a partition the ingress pins sit in the middle of the north edge, with the FIFO and the correlator below them. The four macros stand in two stacks of two, flush with the west and east edges, with their pin edges facing the lanes in the middle (MY on the west, R0 on the east). Lane control and `nrg_out` sit at the south, next to the interface pins, which include `clk` and `rst_n`. The west and east edges carry no pins, because the neighbouring partitions and channels leave no room to route to them. Every copy is placed R0, so one abstract and one grid pattern serve all four placements.

The top region holds the three macros and the top logic. The core clock enters on the north edge above it, and its tree reaches the partitions' `clk` pins through the south channel.

Power grid
----------

Supply enters only through bumps on M9. The landing pads are 20 um square in two rows 50 um apart, centred on the die. Along a row the pads are 50 um apart and alternate VDD and VSS, so each rail has a pad every 100 um in a row. The second row is offset by 25 um, so no column holds both rails and an M9 strap runs the full height of the die under each pad column. The first and last columns are 12.5 um inside the die ends. With an even number of columns each end then has a pad of each rail within 40 um, so the die length is a multiple of 50 um. An odd multiple of 25 um gives an odd column count, and one end is left 62.5 um from its nearest pad of one rail. The die is 700 x 139.86 um, with 28 pads. The partition pitch is not a multiple of 100 um, so each copy sits under a different stretch of the array, and the partition grid must meet its share of the limit in all four placements.

- The top owns M8 (horizontal) and M9 (vertical), which carry only power, as a mesh over the whole die that joins every bump. Straps are 1.6 um wide with 1 um spacing, about 30% of each layer per rail. Via stacks at every crossing reach the partitions' M7 pins and the top's own grid.
- The partition owns M1 to M7: M1 and M2 follow-pins, M5 and M6 straps, and M7 straps that are its power pins. Over the macros the M5 and M6 straps are spaced to leave the lanes' read buses their tracks, and they reach the macros' M4 rails.
- The limit is 3% per rail at 1.25 times the peak workload's power, so 2.4% at the workload's own power, which is what sign-off measures. The partition gets 0.6% from its M7 pins and the top 1.8% from the bumps to the partitions' pins and its own cells. A project script adds the top's drop at each partition to the partition's own map, for each of the four placements. The end partitions are the worst placements.
- At about 160 mW for the peak workload, 19 x 2.8 mW of it in the macros at their Liberty power, the strip draws about 2.4 W/mm2, or about 20 mA per bump.

Sizes
-----

The first synthesis gave 43,750 instances for `pucch_head` at `LANES` = 5 and 56,923 at `LANES` = 8, against the first estimate of 23,000. The frozen RTL synthesizes to 43,379 instances at `LANES` = 5, 9,198 of them flops, and this is the partition's planned size. With its function complete no smaller lane count exists. The top synthesizes to 15,347 cells, 2,773 of them flops.

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - cells
   * - `detect`
     - 5,188
   * - `nrg_sum`
     - 3,913
   * - `rpt_queue`
     - 1,123
   * - `sum_buf`
     - 1,058
   * - `cmd_rx`
     - 944
   * - `seq`
     - 607
   * - `mbist`
     - 580
   * - `top_regs`
     - 480
   * - `rpt_tx`
     - 464
   * - channel registers
     - 422
   * - `tap`
     - 315
   * - `cfg_store`
     - 118
   * - `bist_link`
     - 107
   * - `scan_compact`
     - 16

.. list-table:: Partition units at LANES = 5
   :header-rows: 1

   * - unit
     - cells
   * - `search`
     - about 21,400
   * - each `lane`
     - about 2,570
   * - each `lane_energy` (up to three lanes)
     - 3,150 to 3,360
   * - `lane_ctrl`
     - 1,238
   * - `nrg_out`
     - 1,076
   * - `corr`
     - 2,579
   * - `corr_scale`
     - 2,479
   * - `corr_dft3`
     - 1,875
   * - `cfg_bank`
     - 2,130
   * - `ing_fifo`
     - 1,025
   * - `mbist`
     - 707
   * - `corr_buf`
     - 619
   * - BIST muxes of the SRAM wrappers
     - 4 x 223
   * - `head_frame` and phase table
     - 695
   * - port registers and synchronizers
     - 317

The lane, `lane_energy`, `lane_ctrl` and `nrg_out` rows are parts of `search`. The partition's unit figures come from a quick synthesis against the typical Liberty, so they add up to less than the flow's 43,750.

Near-square derivative
----------------------

A second chip floorplan has no room for the strip's 700 um. For it we build the same detector in a near-square outline, `pucch_top_square`, with the strip's function and two rows of two partitions. The partition is the strip's, byte for byte. Only the top is laid out again, from the strip top's synthesis, and signed off as its own level (`signoff/pucch_top_square.toml`).

Outline
~~~~~~~

The outline follows from the partition's 137.808 x 121.5 um and the 50 um bump pitch.

.. list-table::
   :header-rows: 1

   * - across, west to east
     - um
     - up, south to north
     - um
   * - end channel
     - 7.488
     - south margin (23 rows)
     - 6.21
   * - `u_head2` below `u_head0`
     - 137.808
     - south row, `u_head2` and `u_head3` placed MX
     - 121.5
   * - channel
     - 9.456
     - band (200 rows)
     - 54.0
   * - `u_head3` below `u_head1`
     - 137.808
     - north row, `u_head0` and `u_head1` placed R0
     - 121.5
   * - end channel
     - 7.44
     - north margin (23 rows)
     - 6.21
   * - die
     - 300.0
     - die
     - 309.42

The die is 300 x 309.42 um, 92,826 um2, with an aspect of 0.970 (limits 0.8 to 1.25 and 98,000 um2). The width is the smallest whole number of 50 um bump steps that holds two partitions, a channel and two end channels. The channels between partitions are the strip's 9.456 um, which keep every partition's x a multiple of 0.192 um, so that its M5 pins and M7 straps stay on the top's tracks. The margins are the strip's north margin, 18 free rows outside the halos for the ingress port buffers, here on both edges.

Each partition's interface edge (its south edge, which holds `clk`, `rst_n` and the 112 other interface pins) faces the band: the north row is placed R0 and the south row MX. The ingress pins then face the die's north and south edges.

Band
~~~~

The band holds the top's logic and its three SRAMs. The sum buffer's two macros face each other across the middle of the band, `u_sum_buf.u_sram0` MY with its pins east and `u_sum_buf.u_sram1` R0 with its pins west, 24.4 um apart, and the report queue's macro stands MY near the east end, facing the stream pins. The macros are 42 um high, and with their halos they leave 3.84 um of rows above and below. Their x is the strip's phase of the 2.7 um M5 pitch (2.352 um for MY, 0.32 um for R0), since at other phases an M5 strap fell on a macro's edge and pdngen dropped its vias onto the M4 rails (run q01).

The band's rows cover 51.84 um of height by 300 um, 15,550 um2, against about 3,550 um2 of placed cells and 2,110 um2 of macros. Global placement keeps the top's cells in the band, and only legalization puts port buffers and repeaters into the margins and channels. The energy path keeps the architecture's four cycles from each partition's output register to the four-way sum: the RTL, with its two channel stages, is the strip's.

Bumps
~~~~~

The bumps are the strip's staggered VDD/VSS array at 50 um pitch on M9, here in six rows 50 um apart that cover the whole height, centred on the die (y = 29.71 to 279.71 um). Along a row the pads alternate VDD and VSS, and each row is offset 25 um from the one below and starts with the other rail. `square/bumps.py` writes `square/pucch_top_square_bumps.toml` from the die size. M8 and M9 carry only the mesh, as in the strip (`flow/pdn_top.tcl` with the same settings).

.. list-table::
   :header-rows: 1

   * - layout
     - pads
     - pads over each partition, VDD and VSS
   * - strip, 700 x 139.86 um
     - 28 in 2 rows
     - 3 and 3
   * - derivative, 300 x 309.42 um
     - 36 in 6 rows
     - 3 and 3

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - place
   * - `ing0_*`, `ing1_*`
     - north, M5
     - within 14 um of the middle of their partition
   * - `ing2_*`, `ing3_*`
     - south, M5
     - within 14 um of the middle of their partition
   * - `clk`, `rst_n`
     - north, M5
     - in the channel between `u_head0` and `u_head1`, above the middle of the band
   * - `cmd_*`, `rpt_*`
     - east, M4
     - within the band's height
   * - JTAG, `test_mode`, `scan_en`, `scan_in[*]`, `scan_out[*]`
     - west, M4
     - within the band's height

The budgets are the strip's: 900 ps for the ingress ports against the pin, 550 ps for the streams and 6 ns for JTAG against the registers' mean clock arrival.

Clock tree
~~~~~~~~~~

`square/cts.tcl` builds the top's tree. The root sits under the `clk` pin on the north edge, and its drop runs down the channel between `u_head0` and `u_head1` to the middle of the band, about 150 um, with a buffer every 60 um. There the partitions' tree and the registers' hub part. The partitions' pins are clocked 251.8 ps (SS) ahead of their registers, the middle of the clock tree paths of the partition's model. Their tree is a branch along the band's middle to each column of partitions (`u_head0` over `u_head2`, `u_head1` over `u_head3`), and one buffer beside each pin. The tree builder clusters the top's registers under the hub, and the SRAMs join the nearest leaf through a buffer of their own, as in the strip. Delay buffers bring the top's registers and each partition's registers to the latest of them at SS.

Scan is the strip's: four chains of the top's flops, stitched after placement, ordered by clock leaf after the tree (`flow/scan_stitch.tcl`, `flow/scan_order.tcl`), beside the partitions' eight chains on the compacted outputs.

Release run
~~~~~~~~~~~

One make (`make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release release-square`) builds the partition and the derivative from a clean checkout cloned where it runs. The plan below is r06's timeline for the partition with the derivative's stage times of its first build.

.. list-table::
   :header-rows: 1

   * - step
     - planned
   * - partition, synthesis to the end of the detailed route
     - 0:00 to 2:00
   * - partition, ECO and its route, views
     - 2:00 to 3:40
   * - derivative, the strip top's synthesis and scan, beside the partition
     - 0:00 to 0:15
   * - derivative, floorplan to the end of the detailed route on the partition's routed views
     - 2:00 to 3:00
   * - derivative, ECO on the partition's final views, fill, stream
     - 3:40 to 4:00
   * - partition sign-off (`-j 4`)
     - 3:40 to 4:30
   * - derivative's project checks, three at a time
     - 4:00 to 4:50
   * - derivative sign-off (`-j 10`), after the partition's verdict
     - 4:30 to 5:20

Verification
------------

The top-level testbench plays the case files that the model generates and checks every report word against them, in order. It computes the expected `ERR_PKT` and `ERR_CFG` counts with its own receiver model, written from the interface note rather than taken from the model. A run is selected with `+test`:

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - `workload`
     - the peak workload with unaligned heads, and `slot_cycles`
   * - `reset_core`
     - `rst_n` inside a packet and a slot, just before a transfer edge, with head 0 streaming on
   * - `reset_ing`
     - `ing1_rst_n` inside a slot, just before a transfer edge, then held across the start of the next slot so that head 1 must take its next slot's number from the sequencer as the first head to start it, and the ingress ports leaving reset on `clk` in test mode
   * - `reset_jtag`
     - power-up and traffic with `trst_n` low and `tck` idle, `trst_n` with `tck` stopped in Shift-DR, during BIST and just after the Update-DR of a start, then `trst_n` inside a scan, during BIST and during traffic
   * - `backpressure`
     - gaps on every stream and a random `rpt_ready`, and a late head released while it still receives its slot
   * - `malformed`
     - rejected SLOT_CFGs and every framing error, with the counters read back, then slots whose list was truncated, rejected, late or for another slot number, each reported unconfigured
   * - `overflow`
     - a full report queue, `RPT_DROP` and STATUS while full
   * - `outage`
     - head 2 absent, every search started by `DEADLINE`
   * - `cfgchange`
     - block counts 3, 8 and 1 with new groups and hops, a slot on a bank never loaded (framed as eight blocks and reported unconfigured), and nine two-block slots back to back in which every head must write the first two symbols of slot n while slot n - 1 is still held
   * - `readback`
     - reset values, unknown addresses, bank states and readback ahead of reports
   * - `mbist`
     - IDCODE, BYPASS, paused scans and scans without a shift, full and partial BIST runs never done before one March C- run, then traffic in which one head cuts a slot short and starts the next while the slot before is still searched (that slot has no list and is reported unconfigured), and after a core reset slot 5 reached during the search of slot 1 by three heads that skipped slot 3 and by one that cut slots 2 and 3 short, each of which must wait in the FIFO until slot 1 is released. The run then waits for the slot-end reports of slots 2 to 5, which must come in slot order with their own numbers, all unconfigured
   * - `random`
     - random users and allocations with gaps on every stream, then the `covers` case, in which idle covers next to users near the edge of the offset range are checked against the pairs that carry a user
   * - `make flat-timing`
     - the top with its four partitions flat in sta, each copy with its own SPEF, in both modes at SS and FF. Paths inside one copy are left out, and setup or hold WNS more than 10 ps below the top's own timing on the partition's views fails
   * - `make ir-maps`
     - static drop of the partition from its M7 pins and of the top from the bump map at each of the four placements, summed per placement, with a picture of each. The workload is 160 mW at TT (0.70 V), the 19 macros at their Liberty power and one factor on every standard cell's propagated power. The limits are 0.6% for the partition, 1.8% for the top and 2.4% for each sum
   * - `make check-floorplan`
     - both levels against the floorplan: the outline of flow/settings.mk, a length within one 25 um bump step of five heights, channels between partitions of at most 12 um, end channels of at least 8 um, pin sides and SLVT at most 35% of the standard cells
   * - scan shift simulation (`make scan-sim`)
     - every chain of both levels in shift, from the netlist of each database, and a cut chain that must fail
   * - four-state simulation (`make xsim`)
     - control outputs known from reset on, on the RTL and on the netlists
   * - memory BIST simulation (`make bist-sim`)
     - all 19 macros through the TAP on the netlists of both levels, fault-free, with a stuck cell and stopped by `trst_n`

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

`checks/scan_sim.py` writes the netlist of a level from its database (`final.odb`, or `placed.odb` until the flow routes) and shifts a random pattern through every chain in Icarus at the 10 ns shift period, with `test_mode` and `scan_en` high, `rst_n` and the ingress resets high and `trst_n` low. Each output must repeat its input exactly after the chain's flop count from `reports/scan_chains.txt`, inverted when that count is odd, because every SDFH hop inverts:

.. list-table::
   :header-rows: 1

   * - level
     - output
     - input
     - delay (cycles)
   * - partition
     - `scan_out[i]`
     - `scan_in[i]`
     - n\ :sub:`i`
   * - top
     - `scan_out[i]` and `scan_out[8+i]`
     - `scan_in[i]`
     - n\ :sub:`i` + 2
   * - top
     - `scan_out[16+j]`
     - `scan_in[8+j]`
     - m\ :sub:`j`

Here n\ :sub:`i` is the length of partition chain i and m\ :sub:`j` that of top chain j. The two extra cycles at the top are the input and output stages at the west end, and the XOR of heads 0 to 2 carries one copy of the chain. The cells are the kit's RVT models for every flavour, with a 20 ps clock-to-output delay on the flops (`checks/models/asap7_flops.v`) so that a flop behind more clock buffers or a clock gate cannot take its neighbour's new value. `make scan-sim-cut` ties SI of the middle flop of partition chain 3 low in a copy of the netlist and passes only when `scan_out[3]` fails and the other seven outputs pass.

.. list-table:: Results on the placed databases
   :header-rows: 1

   * - run
     - chains
     - shift cycles
     - simulation
     - result
   * - partition
     - 8, 1,150 and 1,151 flops
     - 1,407
     - 148 s
     - 8 of 8 pass
   * - top with four partitions
     - 8 + 4, the top's 698 and 699 flops
     - 1,409
     - 880 s
     - 20 of 20 pass
   * - partition, chain 3 cut at flop 576
     - 8
     - 1,407
     - 153 s
     - `scan_out[3]` fails (first known bit at cycle 576), 7 pass
   * - partition after clock tree synthesis
     - 8
     - 1,407
     - 152 s
     - 8 of 8 pass (with zero-delay flops, chains 0 to 4 come out 9 to 20 cycles short)

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

`checks/xsim.py` runs the top in Icarus with every register and macro word unknown at power-up. The resets (`rst_n`, `ing0_rst_n` to `ing3_rst_n`, `trst_n`) assert together while every clock runs and are released one by one after 100 cycles of `clk`. After 300 idle cycles the host sends a NOP, a WRITE_REG of HEAD_EN, a READ_REG of ID and a SLOT_CFG of one block for each bank, each head receives the first 24 elements of a slot, and an IDCODE scan runs. The run goes on for 1,000 more cycles. A second run holds `tck` low while `trst_n` is low, which the interface allows.

The following must be 0 or 1 in the middle of every `clk` cycle from the fourth `clk` edge after the resets assert:

- the ports `cmd_ready` and `rpt_valid` from the fifth `clk` edge and `ing0_ready` to `ing3_ready` from the seventh edge of their own clock, the edges from which the interface holds them low, and `tdo`,
- the outputs `sts_wr_req`, `sts_start`, `sts_done`, `nrg_valid`, `nrg_last`, `bist_done` and `bist_fail` of each partition,
- `rpt_data` and `rpt_last` whenever `rpt_valid` is high.

`tdo` is judged from the first falling edge of `tck` with `trst_n` low, since the TAP resets on a `tck` edge. A run also fails unless its traffic gets through (26 command words, 2 report words, 96 elements and IDCODE 0x15A70001). Icarus cannot read all of the RTL, so Yosys elaborates it (`read_slang`, `proc`, no initial values, no optimization) and writes it out as Verilog, with Yosys' simulation library for its cells. Note that an RTL flop takes an unknown clock edge as a real one, so only the netlist run shows an unknown clock-gate enable.

.. list-table:: Results
   :header-rows: 1

   * - input
     - runs
     - result
   * - RTL
     - clocks running, `tck` held
     - pass, 2 s each
   * - RTL with the reset of `rb_pending` and `rb_second` removed from `rpt_tx`
     - both
     - fail: `cmd_ready`, `rpt_valid` and `rpt_last` unknown
   * - synthesized netlists (`synth.v` of both levels)
     - both
     - fail after the first element, about 300 s each
   * - placed databases of both levels, scan flops included
     - both
     - fail in the same way, 370 and 402 s
   * - synthesized netlists, with `yq_index` and `aq_index` reset in a copy of `corr`
     - both
     - pass, 51 and 66 s

The netlist failure is a finding in the correlator. The first element after a reset shifts the index pipeline of `corr` (`aq_index`, which has no reset) into `c_event`, so the enable of the line clock gate in `corr_scale` is unknown for one cycle. The gated flops then take the unknown, and it reaches `push_valid`, `sts_wr_req`, `ingN_ready` and `rpt_valid`. In silicon a stale index of 2, 5, 8 or 11 raises `c_event` with the first element. What the line stage then writes has not been checked. Resetting the index pipeline removes the case, as the last row shows.

Memory BIST simulation
~~~~~~~~~~~~~~~~~~~~~~

`checks/bist_sim.py` simulates the top's netlist with four copies of the partition's netlist and the 19 SRAM models in Icarus, with the cell models of the scan shift simulation. The testbench drives the clocks, the resets, `tck`, `tms`, `tdi` and `trst_n`, ties every other input to its idle level (`test_mode` low) and reads only `tdo`. After the resets it reads MBIST_STATUS, writes 0x1F to MBIST_CTRL to start all five engines, and reads MBIST_STATUS again until busy is low and every done bit is set.

A stuck cell is planted by plusargs of the SRAM model (`checks/models/fakeram_256x64.v`), which name the instance, the address, the bit and the stuck value, so the netlists are the same in every run. Before the runs the script checks that the netlists hold the four partitions and the 19 macros and that every planted cell lies in one of them. A run passes when every read returns its expected value, the one model named reports the planted cell, and the testbench reaches its end.

.. list-table::
   :header-rows: 1

   * - run
     - stuck cell
     - MBIST_STATUS expected
   * - `clean`
     - none
     - 0x03E
   * - `head0` to `head3`
     - macro N of head N (addresses 0, 255, 128 and 77)
     - 0x03E with fail bit 6 + N: 0x07E, 0x0BE, 0x13E, 0x23E
   * - `top_queue`, `top_sum0`, `top_sum1`
     - the report queue's macro and each slot sum macro (addresses 3, 254 and 224)
     - 0x43E
   * - `abort`
     - none
     - 0x001 while running, 0x000 after `trst_n`
   * - `abort_head3`
     - macro 2 of head 3, address 0
     - 0x201 while running, 0x200 after `trst_n`

Every run reads 0x000 before the start. The abort runs read MBIST_STATUS 1,000 cycles of `clk` after the start and enter Shift-DR once more. `trst_n` falls while the busy bit is on `tdo`, between the rising edge of `tck` that sampled it and the next falling edge, and `tdo` must be low 1 ns later. MBIST_CTRL (0) and MBIST_STATUS are read after 5,128 cycles from the start, twice the length of a run, so an engine that went on would show its done bit. `make bist-sim-wrong` judges the `head1` run against the fault-free status and passes only when that run fails.

MBIST_STATUS has one fail bit per engine, so a run shows that a fault sets its own engine's bit and no other, but not which macro of the engine failed. The four head runs take the four macro positions of the one partition netlist, one in each copy.

.. list-table:: Results
   :header-rows: 1

   * - input
     - runs
     - result
   * - synthesized netlists of the frozen RTL (run b02)
     - all ten, three side by side
     - pass, 54 to 103 s each, 4.9 minutes with `bist-sim-wrong`
   * - routed netlists of the first pass (runs h12 and t07, RTL before the freeze)
     - all ten
     - both abort runs fail, `tdo` still high after `trst_n`, because that RTL cleared the TAP only on a `tck` edge
