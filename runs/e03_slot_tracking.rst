e03: slot tracking of the sequencer, release 1.1
================================================

Run m01 found that a late head report can count for slot n + 4. Reading the 1.0 sequencer again showed two more faults of the same cause: `seq` kept one record per slot number modulo 4 with a 3-bit count of live records, and sent every release to all four heads. Neither holds once a head misses slots, because a head that holds nothing in a bank may start slots of that bank while older slots still wait for their search.

Bound on open slots
-------------------

A head holds at most two unreleased slots in each bank, which its ring enforces (`next_room` in `head_frame`), and a slot stays unreleased at every head that started it until its search has ended. Every slot from the oldest unreleased one to the newest is therefore held by some head, so at most 16 are unreleased at once, four at each head. With slots cut short by `ingN_first` all 16 can open within one `DEADLINE`. The 1.0 interface claimed that slot n + 4 never starts before slot n is released, which is untrue for a head that missed slot n.

Fix
---

The partition and its ports stay as released, so the fix is in the top alone (`eco/rtl.patch`, `seq` and the south channel of `pucch_top`):

- For every head and bank the sequencer keeps the slots that the head holds, older one first, each with its number modulo 32, its report and whether its release is due. A report goes to the slot that the head started last with that bank. A searched slot is never the candidate again, so a late report changes nothing.
- Slots are counted with 8-bit counters (`live_count`, `release_count`), and the candidate's reports are read from the lists a cycle late, which keeps the lists off the path to the search start.
- Each head's `seq_cmd_valid` has its own register in the south channel. A release goes only to the heads that hold the slot, and at once to a head that starts a slot after its release. A search command still reaches all four heads in the same cycle and leaves a cycle after the engine decides it, and a release waits for a cycle without one.

Holding a slot's opening was the other way. It cannot be done at the top, because a head starts a slot on its own stream and takes the number that the sequencer offers, whatever the sequencer's records hold. Nothing throttles slots: `bench_slot_cycles` is 62,312 against 62,304 in 1.0, the 8 cycles being the later search command of each of the 8 blocks.

Cases
-----

Each case is a phase of an existing bench run, since the sign-off command's design check allows twelve runs. A phase starts with a core reset, and `+phase=NAME` runs a run from that phase on. The stimulus and the expected reports of the searched slots come from the model case `small_h23_out`, and the bench builds the slot-end reports of unconfigured slots. The model and the cases are unchanged, and `eco/bench.patch` touches only the testbench. We ran `--only design,bench -j 4` on a copy with the 1.0 RTL and on one with the patch, both with the bench patch.

.. list-table::
   :header-rows: 1

   * - case
     - run and phase
     - 1.0 RTL
     - 1.1 RTL
   * - a, late report for slot n + 4
     - `backpressure`, `late_report`
     - ``slot 4 ended while head 3, the only head that started it, was held in its first unit`` (56.5 us)
     - pass, 6 reports
   * - b, six slots before the first search
     - `outage`, `six_slots`
     - ``slot 1 not searched with slots 1 to 8 open: 1 slot-end reports after 4096 cycles, 2 expected`` (51.1 us)
     - pass, 12 reports
   * - c, a release that frees a held slot
     - `outage`, `held_release` (run alone)
     - ``head 3 took 168 elements of slot 4 while its slot 2 held their ring positions`` (14.8 us)
     - pass, head 3 stalls at 56 elements, 7 reports

In case a, head 2 resumes as soon as STATUS shows the search of slot 0, and its report of slot 0 went to record 0, which by then belonged to slot 4. In case b, heads 0 and 1 open slot 5 while slot 0 waits, and slots 6 to 8 once it has ended, so slots 1 to 8 are open together. Run alone, `six_slots` fails on 1.0 earlier, with head 3's report of slot 4 counted for slot 0 (head mask 0b1011 for 0b0011). In case c, head 3 must stall in slot 4 until its slot 2 is released. The bound of 72 elements is the measured 56 with a margin: the interface gives the FIFO (8 elements) and the write queue (two units of 12), but not how many elements the correlator holds when it stalls.

Case c as first traced, with slot 2's reports carrying slot 4's data, cannot be reached. Bank 0 is in use by slot 0 until its detection ends, a SLOT_CFG naming a bank in use is rejected, and slot 2 enters bank 0 in the first cycle in which it is free, so slot 2 is unconfigured and released without a search. Every slot that a stray release can free started before detection of the released slot ended in the same way. What shows at the ports is the ring timing that `held_release` checks.

On 1.1 the design check and all 12 runs pass (20 of 20 bench items, `bench_slot_cycles` = 62,312). On 1.0 the bench fails 2 of 20 items, in `backpressure` and `outage`. The runs took 97 s in all against the 40 s that the command asks for, 7.7 s of it in the new phases. The scenario checks that 1.0 does not trip were each seen to fail once inverted, while the scenarios were still runs of their own, and were not inverted again after the move into phases.

Netlist patch
-------------

`eco/netlist_eco.tcl` copies the changed registers' cones from the synthesis of the patched RTL into the 1.0 top's routed database. It compares the two netlists at every register's next state, clock and reset, every output and every macro and partition input, by 4,096 random patterns and then by ABC's `cec` on every sink that looks equal. Simulation alone missed 27 changed registers whose cones pass through the sequencer's outputs (`bank_enter`, `enter_slot`, `configured`, `go`), such as `cfg_data[11]` and `u_regs.err_cfg`.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers added, removed
     - 186, 43
   * - registers with a changed next state
     - 168 (`u_seq`, the south channel's command registers, and the configuration registers behind `bank_enter` and `enter_slot`)
   * - partition inputs rewired
     - 4 (`seq_cmd_valid` of `u_head0` to `u_head3`)
   * - cells added, removed, resized
     - 2,071, 925 (881 dead gates, 43 flops and one clock leaf buffer left without a flop), 0
   * - nets with new pins
     - 2,552
   * - top scan chains (1.0: 762, 761, 762, 762)
     - 798, 798, 797, 797, no flop left off

New flops are scan flops like the flow's, each placed on the chain link where it adds the least wire, and a removed flop's predecessor drives its successor. Each new flop hangs on the nearest `clk` leaf with room, capped at 17 sinks, the largest leaf of the 1.0 tree. The new cells are spread by the global placer with every start cell fixed, and legalized with every start cell locked (largest move 9.7 um).

The script's own check repeats the comparison on the edited database and fails on the unedited one. The sign-off command's `equiv` check passed on an earlier version of the patch (3,262 registers, 72 outputs and 761 macro inputs proved), and `structure` passed.

Mutants
-------

`make function-eco` drew the mutants on the patched RTL: 26 of 30 caught over all modules (26 needed) and 17 of 20 in control logic (14 needed). Survivors 2, 18, 24 and 27 are those of 1.0 (run c01), and 103 and 105 are 1.0's 102 and 104 (run m01). Survivor 90 is the only one in the new code. It forces one bit of the write select of head 2's newer bank 1 entry while head 2 starts a slot into its older entry. The newer entry is then empty, since a start fills the older entry first and a release moves the newer one down, and the next start that fills it writes every bit. So no output can change. A k-induction proof (SymbiYosys, depth 3) of `seq` against the mutant with free inputs passed, asserting equal ports, equal registers except the number and due flag of empty entries, and no newer entry without an older one; the same proof against a mutant that loads the bit in every cycle failed, as it must. The proof was run once in a scratch folder and is not part of the repository.
