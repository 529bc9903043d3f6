Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case and has been fixed in the plan. The last column names the testbench run (by its plusarg) or the script that covers it, and says so where that test does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Six users on cover 0 of the even shifts leak 0.4 to 1.0 E into covers 1 and 6 of those shifts. A floor taken over unallocated pairs then gives a threshold of 0.15 to 0.33 E at a factor of 2, and a user 10 dB weaker than its neighbours is missed. A block with every pair allocated divides by zero.
     - high
     - The floor is the mean over all seven covers of the shifts with no allocated cover. A SLOT_CFG that leaves a block no unused shift is rejected and counted.
     - `+test=random` (strong and weak users in one block, against the model), `+test=malformed` (the rejected list)
   * - R2
     - PUCCH format 1 hops every user's shift per symbol, so a lane fixed on one shift collects about 1/7 of the pilot energy (-17 dB).
     - high
     - 14 hop values per slot in the configuration; a lane selects shift (m + h_l) mod 12 in symbol l.
     - `+test=workload`, `+test=random`, `+test=cfgchange` (non-zero hops, against the model)
   * - R3
     - Slot n+1 needs its groups at about t = 35,700 while the search of slot n runs to 38,200, and a block-count change broadcast while head 0 is mid-symbol misframes that head for ever.
     - high
     - Two configuration banks selected by slot parity, each head switching at its own slot boundary, the bank travelling with the search and the sums, and a bank freed only when detection of its slot ends.
     - `+test=cfgchange` (block counts 3, 8 and 1, new groups and hops, unaligned heads)
   * - R4
     - 84 pairs over 8 lanes need 11 rounds of 448 cycles, 4,928 cycles a block against the 4,704 planned.
     - medium
     - The unit of work is a pair with half of its offsets (168 units of 224 cycles), merged in `nrg_out`. A block costs ceil(168 / LANES) x 224 cycles.
     - `+test=workload` prints `slot_cycles` (62,248 at `LANES` = 5), held to 71,400 by the sign-off goal. A per-block cycle check in the bench does not exist yet.
   * - R5
     - Four copies shift identical data, so the XOR of all four reads zero on every cycle and a fault common to all copies is invisible.
     - high
     - `scan_out[7:0]` is the XOR of heads 0 to 2, `scan_out[15:8]` head 3 alone, and the top's chains use `scan_out[19:16]`.
     - The scan shift simulation through every chain, with a run on a broken partition chain that it must fail. It does not exist yet, and the top's chains are stitched only in the placed database.
   * - R6
     - A core reset at element 41 of symbol 4 makes the next element count as element 0 of a slot, so every later transform mixes two blocks. Resetting only the read pointer leaves 13 phantom entries.
     - high
     - `ing_first` marks a slot's first element, the core side discards until it after any reset, and either reset clears both FIFO pointers through synchronizers.
     - `+test=reset_core`, `+test=reset_ing` (each reset alone mid-slot, the next slot checked against the model)
   * - R7
     - A core reset after word 7 of a 20-word packet makes word 8 a header built from resource-list data, and a bad length swallows every later command.
     - high
     - `cmd_last` and `rpt_last` frame packets. A packet whose length disagrees with `cmd_last` is dropped and counted, and after a reset or error the receiver discards up to the next `cmd_last`.
     - `+test=reset_core` (reset mid-packet), `+test=malformed` (truncated, over-long and unknown packets)
   * - R8
     - With `ing0_rst_n` falling 0.3 ns before an edge, a synchronously reset `ready` is still high at that edge, and an element is accepted and lost.
     - high
     - A port's `ready` falls before the logic behind it is reset. The asynchronous clear first chosen for this was replaced under R19.
     - `+test=reset_core`, `+test=reset_ing` (reset asserted just before an edge with `valid` high, no transfer accepted)
   * - R9
     - With `ing1_rst_n` held low for 2 ms, head 1 never reports a slot, the sequencer waits, and the other heads' rings fill.
     - medium
     - A head-enable mask and a deadline after the first head's report. A late, disabled or reset head is left out of the sum.
     - `+test=outage` (head 2 absent, reports of the other three continue), `+test=reset_ing`
   * - R10
     - A write queue of 16 addresses x 4 macros x 64 bits is 4,096 flops, about half the partition's logic area, and the 54% outline no longer fits the strip.
     - high
     - Write slots on demand, granted to all heads at once at most every 16 cycles, and a queue of two addresses with back-pressure behind it.
     - Synthesis cell counts (run h02), placed utilization held by flow/check_floorplan.tcl, `slot_cycles` under back-to-back unaligned ingress in `+test=workload`
   * - R11
     - With 11 bumps per rail at about 20 mA each and the last VDD bump 30 to 40 um inside the die end, the far corner of `u_head3` drops 2.2%, and pads of both rails in one column cut the M9 straps.
     - medium
     - Two bump rows offset by 25 um so that no column holds both rails, end columns 12.5 um inside the die, M8 and M9 straps of 1.6 um at about 30% per rail, and macros counted at their Liberty power.
     - The bump map is generated by flow/bumps.py and held to the M9 straps by flow/check_bumps.tcl. The top's `ir` check with the bumps as sources and the IR maps of the four placements have not run yet.
   * - R12
     - The top cannot route east-west over a partition, so partition `clk` and `rst_n` pins on the north edge cannot be reached.
     - medium
     - The partition's interface pins, `clk` and `rst_n` included, are on its south edge, and every copy is placed R0.
     - Pin sides and R0 placement in flow/check_floorplan.tcl (`make ci-flow`, `make check-top`). Flat timing of the partition-to-top paths has not run yet.
   * - R13
     - 4 x 110 + 4 x 12 + 77 = 565 um against a 560 um die, with no room for the 100 command and report pins at the east end.
     - medium
     - 8 um end channels, a die of about 580 x 116 um with a length that is a multiple of 25 um, derived again from the first synthesis.
     - Utilization in flow/check_floorplan.tcl. The die (675 x 135.8 um) and the 9.5 um channels are set in the flow's settings, and no script checks the aspect ratio or channel widths yet.
   * - R14
     - At 675 um the bump array has 27 columns, and the east end's nearest VDD pad is 62.5 um away instead of 40, over the end partition that is already the worst placement.
     - medium
     - The die length is a multiple of 50 um (700 um), so the column count is even and both ends have a pad of each rail within 37.5 um.
     - flow/bumps.py refuses a die length that is not a multiple of 50 um, and flow/check_bumps.tcl (`make check-top`) fails when either end lacks a pad of either rail within 40 um. It failed on the 675 um map (VDD 62.5 um from the east end).
   * - R15
     - Covers are 2.0 kHz apart at the 71.4 us pilot spacing, and the offset hypotheses reached from -1.75 to +1.53 kHz. A user on cover 0 at +900 Hz looks to cover 1 like one at -1,100 Hz, where a hypothesis collects 99% of its energy, so an allocated idle cover 1 is reported. The threshold comes only from unused shifts, and a model written from the same plan agrees.
     - high
     - The grid is -820 to +820 Hz in steps of 109.4 Hz, inside the ±1 kHz in which covers can be told apart. An allocated pair is masked by an allocated cover of its shift whose sum is above 1, 8 or 16 times its own at distance 1, 2 or 3. The residual false reports and the missed users are given in the plan.
     - `+test=random` (the `covers` case, checked against the pairs that carry a user, which failed on the previous RTL with idle cover 1 reported), model/test_model.py (leak shares and masking)
   * - R16
     - A head held in ingress reset across a slot boundary, or one that loses a whole slot in an outage, counts the next slot as the one it missed. It then uses the other bank and the wrong ring positions, and its energies join the wrong slot until a core reset.
     - high
     - The sequencer numbers the slots and broadcasts the next number with a flag that stays high for `SLOT_SKEW` cycles after a slot opens. A head takes the newest slot within that window if it has not taken it yet, and the next one otherwise, so it keeps no count of its own. This holds while the head skew stays below `SLOT_SKEW` and `SLOT_SKEW` below the slot period less the skew.
     - `+test=reset_ing` (head 1 held in reset across the start of slot 1 and first to start slot 2). It failed before the fix, with head 1's slot 2 summed into slot 1.
   * - R17
     - A slot whose list was dropped, rejected or late is searched with the list left in its bank from slot n - 2, or reported under that slot's number, so reports name users who were not scheduled.
     - high
     - A list carries its slot number and serves only that slot, once. A slot whose bank holds no list for its number is not searched, and its slot-end report has head mask 0, its own number and the unconfigured bit.
     - `+test=malformed` (truncated, rejected, late and mismatched lists), `+test=mbist` (a slot that starts before the detection of the slot two before ends). Both failed before the fix.
   * - R18
     - At product power-up `trst_n` is low and `tck` idle. The TAP controller, instruction and MBIST_CTRL had synchronous resets, which need `tck` edges, so a start bit that powers up high crosses into `clk` and BIST takes the macros. The same happens after a core reset when `tck` stopped just after the Update-DR of a start, since the start level stays high.
     - high
     - The TAP controller, instruction register, MBIST_CTRL and `tdo` clear asynchronously from the `tck` synchronizer of `trst_n`. A second synchronizer of `trst_n` into `clk` clears the start crossing, and the start's edge detector is not cleared by `rst_n`, so a level still high gives no start after a core reset.
     - `+test=reset_jtag` (power-up and traffic with `tck` idle, `tdo` after `trst_n` with `tck` stopped in Shift-DR, BIST stopped by `trst_n` with `tck` stopped, a run started just before `tck` stops, and a start level left high across a core reset)
   * - R19
     - Head 0 streams with `ing0_ready` high and `rst_n` asserts alone. The asynchronous clear drops `ing0_ready` between two `ing0_clk` edges, just before the demapper's capture edge, so its flops can see `ready` both high and low. `cmd_ready` and `rpt_valid` have the same hazard towards the control processor, and timing does not cover it.
     - high
     - Each port's handshake flops take the reset through a synchronizer of the port's clock that synchronizes assertion as well, and the logic behind them is reset a cycle later. A transfer before `ready` falls is lost with the FIFO's contents. Every reset is held for at least 20 ns.
     - `+test=reset_core`, `+test=reset_ing` (the bench fails when `ing0_ready` to `ing3_ready`, `cmd_ready` or `rpt_valid` changes off an edge of its clock, or is high from the fifth edge of a reset, the seventh for `ingN_ready` under `rst_n`)
   * - R20
     - Port 3 cuts slots 2 and 3 short and opens slot 4 while slot 1 is searched. The sequencer kept one record per bank, so the report of slot 3 was ignored during the search of slot 1, slot 4 joined the record of slot 2, and a slot started while the bank's record was still open took the wrong number or reported head mask 0. Slots 3 to 5 never got their own slot-end reports.
     - high
     - The sequencer keeps a record for each slot number modulo 4 from the slot's start until its search starts. A report goes to the slot that the head last started with that bank, and slots are searched and reported in slot order. One `DEADLINE` counter times the slot next in order.
     - `+test=mbist` (slot-end reports of slots 2 to 5 after the start guard). It failed before the fix, with the report of slot 5 where that of slot 3 was expected.
   * - R21
     - Since R19 the core's reset synchronizer takes three `clk` edges to assert the reset. Gate-level runs start every flop at random, so the port checks of `sum_buf` judged the sum buffer's ports on those first edges, before any reset had reached them, and stopped every run (sign-off run s04).
     - low
     - The port checks of `sum_buf` act only once the block has seen its reset. The checks are simulation code, so the netlists do not change.
     - gate-level runs of the sign-off command; the RTL with random start (Verilator, `--x-initial unique`) failed the same way before the change and passes after it
   * - R22
     - Heads 0 and 1 send slot 0, head 2 stops inside it, and head 3 misses it and opens slots 1 to 4 with one unit each. Head 2 resumes as soon as the search of slot 0 has started, and its report of slot 0 reaches record 0, which slot 4 now owns. Slot 4 is searched and reported although no head reported it.
     - high
     - Release 1.1. The sequencer keeps, for every head and bank, the slots that the head holds with their numbers modulo 32, and a report counts only for the slot that the head started last with that bank while that slot waits for its search.
     - `+test=backpressure`, phase `late_report` of the ECO's bench. It failed on the 1.0 RTL with slot 4 ended while head 3, the only head that started it, was held in its first unit
   * - R23
     - In R22, heads 0 and 1 hold nothing in bank 1 and start slot 5, whose record (number modulo 4) is slot 1's. Their reports count for slot 1, slot 5 is never searched and every later slot stops. After slot 0's release they can open slots 6 to 8 while slot 1 waits out `DEADLINE`, and the 3-bit count of live records wraps to 0.
     - high
     - Release 1.1. A head holds at most two unreleased slots in each bank, so at most 16 are unreleased at once. The held-slot lists tell all 16 apart, the count of open slots is 8 bits wide, and slots are searched in order however many are open.
     - `+test=outage`, phase `six_slots` of the ECO's bench. It failed on the 1.0 RTL with slot 1 not searched while slots 1 to 8 were open
   * - R24
     - Head 3 misses slots 0 and 1, receives slot 2 complete, cuts slot 3 short and starts slot 4 before slot 0 is released. The release of bank 0 frees head 3's slot 2 and moves its ring base to slot 4, whose writes then overwrite slot 2's symbols. No search reads them, since a slot that a stray release can free started before detection of the released slot ended and is unconfigured, but the head takes data that its ring must hold back.
     - high
     - Release 1.1. Each head's `seq_cmd_valid` is driven on its own, and a slot is released only at the heads that hold it, or at once at a head that starts it after its release. The partition and its ports are unchanged. We chose this over holding a slot's opening because a head starts a slot on its own stream and the top cannot hold that start, and because a release per head fixes the ring at its cause without throttling slots.
     - `+test=outage`, phase `held_release` of the ECO's bench. It failed on the 1.0 RTL with head 3 taking 168 elements of slot 4 while its slot 2 held their positions (at most 72)
   * - R25
     - The near-square derivative places its south row below the band. Placed R0 like the north row, a south partition's interface pins (M5, on its own south edge) would face the 6.21 um south margin, and every one of its 114 interface nets would reach the band across the partition or around it.
     - high
     - The south row is placed MX, so that the interface edge of every partition faces the band and the ingress pins face the die's edge. The partition's pins are on M5 alone, so the mirror moves no pin off its track.
     - `square/check_plan.tcl` in `make square-checks`: every pin of each partition but the ingress ones must lie on the edge that faces the band. On the strip's layout it reports 183 pins off their edge for each of `u_head2` and `u_head3`, among 290 departures
   * - R26
     - Under MX, the top's via stacks from the M8 mesh land on the mirrored copy's M7 pins. A partition whose M7 straps did not span its full height the same way from both edges would lose its landings on the mirrored copies, and their drop would rise unseen by a check of an R0 copy.
     - medium
     - The partition's M7 straps run from 0.261 to 121.239 um, symmetric about its middle, so the mirror maps them onto themselves. pdngen places the stacks per instance.
     - the IR maps' landing count for each copy (299 VDD and 286 VSS on an MX copy of the strip, as on R0, run i01), sign-off `grid` and `ir` of the derivative
   * - R27
     - The partitions are holes in the top's rows. A partition whose y is not a whole number of rows would leave part rows at its edge, and a band row would start at another orientation than its neighbour across the halo.
     - medium
     - Every partition's y is a whole number of 0.27 um rows (6.21 and 181.71 um), and the band is 200 rows high. The SRAMs sit on the 2.16 um grid of the rows and the M4 tracks, as in the strip.
     - `check_placement` in `square/place.tcl`, sign-off `placement`
   * - R28
     - The project's IR maps put the partition's currents on the top's landings and add its drop map in an R0 frame. On an MX copy its worst points, about 20 um from its interface edge, would be summed at the die's edge instead of at the band.
     - high
     - Each placement's orientation is recorded, and the currents and the summed map go through one transform for R0, MX, MY and R180. `sum` fails when its frame puts more than 1% of a partition's power on other landings than the map step did.
     - `make ir-maps-frame` (every placement fails in each wrong mirror), run i01
   * - R29
     - The derivative shares the strip's make files and scripts. An edit to a script that the 1.0 or 1.1 build runs would make make rebuild the released layouts from it, and `frozen` could not see the change, since its start is the rebuilt 1.0 database.
     - high
     - The derivative's own steps are files of their own in `square/`, and it calls the strip's scripts with other settings. The shared files that changed are checks only (`flow/check_floorplan.tcl` takes the plan's script from a setting, `flow/ir_maps.*` the frame, `checks/sim.mk` the patched files), and their reports on the strip equal e06's. `eco/compare_builds.py` compares a build's release files with the committed SHA-256 of r05 and r06.
     - `make compare-release` on a fresh build of the current commit; the strip's floorplan report and IR maps equal e06's (run i01)
   * - R30
     - The stream reads the top's DEF with a relative path to the partition's LEF, which KLayout counts from the DEF's folder. It finds no LEF for the partition and places a size-less stand-in, which is right for R0. An MX copy then hangs 121.5 um below its place, and the derivative's first GDS reached y = -115.29 um, which sign-off's `lvs` found (`u_head2` and `u_head3` not at their places).
     - high
     - The derivative's stream gives the partition's LEF with its full path, and the stream log has no "Macro not found" line. The strip's stream is unchanged, since all its copies are R0.
     - the views' GDS check (`flow/check_gds.py`, now with each copy's orientation), which fails on the first stream with the extent and the places of both MX copies; sign-off `lvs`
   * - R31
     - A head decided that it had not yet started the newest slot by comparing the number it last started, three bits wide and reset to 7, with the newest number. After a core reset slot 7 looked started, and after an outage of seven slots slot k + 8 looked like slot k, so the head opened a slot of its own, and every later slot carried a number one above the sequencer's count.
     - high
     - The head keeps a flag that it started the newest slot. A start that joins the open slot sets it, and every new slot clears it unless the head opened that slot itself.
     - bench phase `late_join` of run `reset_core` (head 3 joins slot 7 after a core reset, and slot 15 after missing slots 8 to 14), which fails on the earlier framing logic with head mask 0x7 for slot 7
   * - R32
     - The room of a bank for a slot start was registered from the number that the head had chosen in the cycle before, while the start took this cycle's number. In the cycle after the number stepped, a start could enter a bank that already held two unreleased slots.
     - high
     - The room is judged in the cycle of the start, for the number that the start takes.
     - bench phase `start_room` of run `outage`, 16 starts of head 3 against a step of the slot number with SLOT_SKEW swept one cycle at a time, which fails on the earlier framing logic when head 3 takes its whole slot into a bank that holds two unreleased slots
   * - R33
     - The framing logic read the ingress reset as data from a synchronizer that clears at once, while only the core reset clears it. Its flops could take the reset at different edges, and a slot cut by the reset could end unreported or be reported complete with the symbols of an older slot. The FIFO's core side fed it from flops cleared at once as well: the write pointer's synchronizer cleared between edges and the read pointer at the next edge, so `fifo_valid` could change between edges and show a stale element for a cycle.
     - high
     - The ingress reset reaches the core domain through a synchronizer of its assertion too (`port_rst_sync`). The framing logic takes it at one edge, and the FIFO's core side a cycle later. The FIFO shows no element while its core side is in reset. The constraints bound the ingress reset in func only into its two synchronizers.
     - `make reset-data`, which lists 17 registers of the framing logic on the earlier RTL, the crossing entries of the partition's sign-off, and bench phase `idle_reset` of run `reset_ing` (an ingress reset of an idle head whose FIFO's read pointer rests on the entry of an element flagged first), which fails on the earlier RTL and on the mended one without the FIFO's mask
   * - R34
     - The BIST abort was an edge detector on the `clk` copy of `trst_n` from a synchronizer that clears at once. If the flop that remembered the copy's high took the fall one edge before the abort flops, the abort never rose, and the engines ran on after `trst_n`.
     - high
     - The abort reads a copy of `trst_n` from a two-stage level synchronizer (`sync2`), so the detector and the abort flops see the fall at the same edge.
     - `make reset-data`, which lists the three registers of the abort on the earlier RTL, and the crossing entries of the top's sign-off
   * - R35
     - The flat timing check failed only when a flat slack was more than 10 ps below the top's own, so a flat hold slack of -5.9 ps passed beside a top margin of 4.1 ps.
     - medium
     - The check also fails on any negative flat setup or hold slack, of the top's paths and of all paths.
     - `make flat-timing`, seen to fail on a report with a flat hold slack of -5.9 ps
   * - R36
     - CI ran mutants and coverage on the 1.0 top, whose sequencer is not the delivered one.
     - medium
     - The delivered RTL is the one in `rtl/`, and CI runs bench, mutants and coverage on it.
     - `make ci`
   * - R37
     - A head registered the number of its next slot, and whether a start opens it, from the count, the window and its flag of the cycle before. When the count stepped because another head had opened a slot, a start in the next cycle still read "open the next number". The head opened a slot of its own with the data of the slot that it should have joined, and every later slot carried a number one above the sequencer's count.
     - high
     - The number, and whether the start opens it, are decided in the cycle of the start, from that cycle's count and window and from the flag as a step of the count in that cycle leaves it.
     - bench phase `start_step` of run `reset_core`, where head 3 starts 11 slots 4 to 14 cycles after heads 0 to 2, which fails on the earlier framing logic with head mask 0x7 for the slot that head 3 starts 9 cycles late
