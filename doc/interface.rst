Whistler-PUCCH interface
========================

Whistler-PUCCH receives frequency-domain PUCCH format 1 resource elements from four radio heads, searches every resource block for all cyclic shifts, orthogonal covers and frequency-offset hypotheses, adds the four heads' energies and reports every allocated user whose energy exceeds a threshold derived from the unused shifts. This note specifies what is seen at the ports of the top `pucch_top` and of the hardened partition `pucch_head`, the packet formats and the registers. The arithmetic of the search is given in the plan (Data path arithmetic).

All signals are active high unless the name ends in `_n`. Buses are little-endian. Numbers written 0x... are hexadecimal.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - `clk`
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - `rst_n`
     - in
     - 1
     - async
     - core reset of the top and of all four heads
   * - `ingN_clk` (N = 0..3)
     - in
     - 1
     -
     - ingress clock of head N, 491.52 MHz, asynchronous to `clk`
   * - `ingN_rst_n`
     - in
     - 1
     - async
     - ingress reset of head N
   * - `ingN_valid`, `ingN_ready`
     - in, out
     - 1, 1
     - `ingN_clk`
     - ingress handshake of head N
   * - `ingN_first`
     - in
     - 1
     - `ingN_clk`
     - marks the first resource element of a slot
   * - `ingN_data`
     - in
     - 64
     - `ingN_clk`
     - one resource element for both antennas
   * - `cmd_valid`, `cmd_ready`
     - in, out
     - 1, 1
     - `clk`
     - command stream handshake
   * - `cmd_last`
     - in
     - 1
     - `clk`
     - last word of a command packet
   * - `cmd_data`
     - in
     - 32
     - `clk`
     - command word
   * - `rpt_valid`, `rpt_ready`
     - out, in
     - 1, 1
     - `clk`
     - report stream handshake
   * - `rpt_last`
     - out
     - 1
     - `clk`
     - last word of a report packet
   * - `rpt_data`
     - out
     - 64
     - `clk`
     - report word
   * - `tck`, `tms`, `tdi`, `tdo`, `trst_n`
     - in, in, in, out, in
     - 1 each
     - `tck`
     - JTAG test access port without boundary scan (see Test access port)
   * - `test_mode`
     - in
     - 1
     - static
     - scan test mode (ingress clocks replaced by `clk`, reset synchronizers bypassed)
   * - `scan_en`
     - in
     - 1
     - `clk`
     - scan shift enable
   * - `scan_in`
     - in
     - 12
     - `clk`
     - bits 7:0 are broadcast to all four heads, bits 11:8 feed the top's own chains
   * - `scan_out`
     - out
     - 20
     - `clk`
     - bits 7:0 are the XOR of heads 0 to 2, bits 15:8 head 3 alone, bits 19:16 the top's chains

A transfer takes place on a rising clock edge at which both `valid` and `ready` are high. `valid` never waits for `ready`, and once raised it stays high with stable data until the transfer.

Ingress stream
--------------

`ingN_data` carries one resource element of both antennas:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - antenna 0, in-phase
   * - 31:16
     - antenna 0, quadrature
   * - 47:32
     - antenna 1, in-phase
   * - 63:48
     - antenna 1, quadrature

Every field is two's complement. The elements of a slot arrive symbol by symbol (14 symbols), within a symbol resource block by resource block, and within a block subcarrier by subcarrier (12 subcarriers). The number of blocks is the block count of the slot's configuration. A slot therefore has 12 x 14 x (block count) elements, and `ingN_first` is high with its first element only.

The head takes the block count from the slot's bank when the first element arrives. A bank that has not received a block count since reset frames its slots as eight blocks.

The head counts the elements of a slot. When the count is complete, the head writes the slot's last correlation words to its macros and only then reports the slot complete to the sequencer. Elements that arrive in the meantime wait in the FIFO. After that, elements without `ingN_first` are discarded. If `ingN_first` arrives before the count is complete, the interrupted slot is reported invalid, and the new slot starts with that element. Elements are also discarded after any reset of the head until the next element flagged `ingN_first`.

Slot numbers
~~~~~~~~~~~~

The sequencer numbers slots from 0 at core reset, in the order in which their first element reaches the first head, and counts modulo 256. Slot n uses configuration bank n mod 2 and ring positions from (14n) mod 16. The stream carries no slot number, so a head takes the number of each slot from the sequencer when the slot's first element starts it:

- the newest slot, if some head started it less than `SLOT_SKEW` cycles of `clk` earlier and this head has not yet started it,
- otherwise the next number, which opens a new slot.

The head applies the rule to the count and window as they stand at the head in the cycle of the start. A start in the cycle after the count steps therefore joins the slot that another head has just opened.

The choice is unambiguous while every head starts each slot within `SLOT_SKEW` cycles of the first head to start it, and `SLOT_SKEW` is shorter than the slot period less that skew. At 30 kHz subcarrier spacing the slot period is 500,000 cycles, and the reset value of 250,000 allows a skew of up to 250,000 cycles (250 us). The host must keep the register inside these bounds. A head that lags by more than `SLOT_SKEW` takes the next number, and its results then join the wrong slot.

A head reports each slot before it starts the next one, so the sequencer counts a report from a head towards the slot that the head last started with that bank, and only while that slot waits for its search. A report that arrives once the search of its slot has started is ignored.

A head holds at most two unreleased slots in each bank (see Correlation buffer), and a slot stays unreleased at every head that started it until its search has ended. Every slot between the oldest unreleased one and the newest is therefore held by some head, and at most 16 slots are unreleased at once. At the planned rate there are two: the slot being searched and the one being received. A head that missed slot n holds nothing of it, so it can start slots n + 2 and n + 4 in that bank, and slots n + 1 and n + 3 or later ones in the other, before slot n is released. Cut short by ``ingN_first``, such slots can bring the count to 16 within one `DEADLINE`.

The sequencer keeps, for every head and bank, the slots that the head holds, older one first, each with its number modulo 32 and its report. Every slot is searched in slot order, whatever the number of open slots. A slot is released at each head that holds it, and only there: after the search of its last block, or at once if it is not searched. A head that starts a slot after the slot's release receives its release at once and discards the slot. Search commands reach all four heads in the same cycle, and a release waits for a cycle without one.

A head therefore needs no slot count of its own. After an ingress reset, an outage that loses whole slots or a slot cut short, the head discards elements up to the next `ingN_first` and takes that slot's number as above, whether it is the first head to start the slot or the last. The slots it missed are searched without it, as for a late head.

`ingN_ready` falls when 6 or 7 of the 8 ingress FIFO entries are in use, because the count includes elements accepted but not yet written to the FIFO. The FIFO empties into the correlator, which stalls when the write queue (two memory addresses) is full, and the write queue waits for write slots from the sequencer and for its ring position (see Correlation buffer). At the planned rate a symbol arrives in 35,700 core cycles and the stream is never held for long. Sent back to back, slots are held by the ring until earlier slots have been searched.

Command stream
--------------

A command packet is a header word followed by `length` payload words. `cmd_last` is high with the last word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - opcode
   * - 23:16
     - length, the number of payload words
   * - 15:0
     - argument

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - name
     - argument
     - length
     - action
   * - 0x00
     - NOP
     - 0
     - 0
     - none
   * - 0x01
     - WRITE_REG
     - register address
     - 1
     - writes the payload word to the register
   * - 0x02
     - READ_REG
     - register address
     - 0
     - sends a readback packet on the report stream
   * - 0x03
     - SLOT_CFG
     - bits 7:0 slot number
     - 3 + 7 x blocks
     - loads the configuration bank given by bit 0 of the slot number

.. list-table:: SLOT_CFG payload
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 3:0
     - block count, 1 to 8
   * - 1
     - 4k+3:4k
     - cyclic-shift hop of symbol k, k = 0..7, 0 to 11
   * - 2
     - 4k+3:4k
     - cyclic-shift hop of symbol 8+k, k = 0..5
   * - 3 + 7b
     - 5k+4:5k
     - sequence group of symbol k in block b, k = 0..5, 0 to 29
   * - 4 + 7b
     - 5k+4:5k
     - sequence group of symbol 6+k in block b, k = 0..5
   * - 5 + 7b
     - 5k+4:5k
     - sequence group of symbol 12+k in block b, k = 0..1
   * - 6 + 7b
     - 7j+c
     - cover c of shift j allocated in block b, j = 0..3
   * - 7 + 7b
     - 7j+c
     - cover c of shift 4+j allocated, j = 0..3
   * - 8 + 7b
     - 7j+c
     - cover c of shift 8+j allocated, j = 0..3
   * - 9 + 7b
     - 7:0
     - threshold factor F of block b, unsigned, in sixteenths

Bits not listed are ignored.

Packet errors
~~~~~~~~~~~~~

- A packet whose `cmd_last` comes before or after the word that its length gives is malformed. A short packet ends at its `cmd_last`. For a long one, the receiver discards words up to and including the next `cmd_last`.
- NOP and READ_REG have length 0 and WRITE_REG length 1. Any other length makes the packet malformed, even when `cmd_last` agrees with it.
- An unknown opcode is malformed, and its words are discarded up to `cmd_last`.
- Every malformed packet increments `ERR_PKT` and has no other effect, except that a malformed SLOT_CFG leaves a bank that is not in use free (see Configuration banks).
- A SLOT_CFG is rejected if its block count is out of range, its length is not 3 + 7 x blocks, a hop is above 11 or a group above 29, a block has no unused shift (a shift with none of its seven covers allocated), or it names a bank in use. `ERR_CFG` increments, and a bank that is not in use is left free. A SLOT_CFG of length 0 that ends on its header is rejected in this way, not malformed. A packet that is both malformed and rejected counts as malformed only.
- After a core reset the receiver discards words up to and including the first word with `cmd_last`, since a reset can fall inside a packet. A host therefore sends a NOP after reset. Words discarded this way are not counted.

Configuration banks
~~~~~~~~~~~~~~~~~~~

There are two banks, selected by slot parity. A bank is in one of three states:

.. list-table::
   :header-rows: 1

   * - state
     - entered when
   * - free
     - after reset, when detection of the bank's slot ends, when a SLOT_CFG header names the bank while it is not in use, and for a loaded bank when the top's BIST engine starts
   * - loaded
     - a SLOT_CFG for the bank ends without error
   * - in use
     - a head starts a slot of the bank's parity (the first element, flagged `ingN_first`)

A bank in use does not count as loaded. SLOT_CFG may write a free or loaded bank. Its header makes the bank free and sets the bank's slot number at once. The payload words are written to the bank as they arrive, for as long as the packet has no error and the bank is not in use, so a packet that fails part-way leaves the bank free and partly overwritten. The word that fails a check is not written, nor any after it, so a bad block count leaves the bank's old count. If a bank enters use while a SLOT_CFG is writing it, the packet is rejected at its end.

A list serves exactly one slot. Slot n is configured when its bank is loaded and holds slot number n as it enters use. Entering use clears the loaded state, so the list is not used again for slot n + 2. Slot n is unconfigured in every other case, and in particular when:

- its SLOT_CFG was malformed or rejected,
- its SLOT_CFG arrived after the slot had entered use (rejected because the bank is in use),
- the bank holds a list for another slot number, for example one that arrived after slot n - 2 had ended or one sent early for slot n + 2,
- slot n started before detection of slot n - 2 ended, which leaves no time for a SLOT_CFG.

An unconfigured slot is received by the heads, framed with the block count that its bank holds, and not searched (see Detection). Entering use sets the bank's slot number to n, which the slot's reports carry. The host must therefore write the configuration of every slot before its first element arrives, number it with the sequencer's count, and write both banks again after the top's BIST, which overwrites the stored block tables. Every slot produces a slot-end report with its number, so a host that has lost the count can take it up from there.

Registers
---------

Registers are 32 bits. Reserved bits read 0. The address is the whole 16-bit argument, so 0x0100 is an unknown address. A write to a read-only or unknown address is ignored, and a read of an unknown address returns 0. Counters saturate at 0xFFFF and clear only on core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ID
     - RO
     - 0x50554343
     - identification
   * - 0x01
     - HEAD_EN
     - RW
     - 0xF
     - bits 3:0: head N takes part in detection
   * - 0x02
     - DEADLINE
     - RW
     - 0x2000
     - bits 19:0: cycles of `clk` from the first head's slot report to the search (see Detection)
   * - 0x03
     - ERR_PKT
     - RO
     - 0
     - bits 15:0: malformed packets, counting up to 0xFFFF and holding there
   * - 0x04
     - ERR_CFG
     - RO
     - 0
     - bits 15:0: rejected SLOT_CFG packets, counting up to 0xFFFF and holding there
   * - 0x05
     - RPT_DROP
     - RO
     - 0
     - bits 15:0: reports lost because the report queue was full
   * - 0x06
     - STATUS
     - RO
     - 0
     - bits 1:0 bank loaded, bits 3:2 bank in use, bit 4 search running, bit 5 detection running (each high from the first block of a slot to its last, and low for at least a cycle between slots), bits 24:16 report queue occupancy (0 to 256). It reads 0x3 with both banks loaded, 0x6 once slot 0 has started and before its search, and 0 when idle.
   * - 0x07
     - SLOT_SKEW
     - RW
     - 250,000 (0x3D090)
     - bits 19:0: cycles of `clk` after the first head starts a slot during which another head joins that slot (see Slot numbers)

Report stream
-------------

Report packets:

.. list-table::
   :header-rows: 1

   * - packet
     - words
     - word 0 bits 63:60
   * - detection report
     - 1
     - 0x1
   * - slot-end report
     - 1
     - 0x2
   * - readback
     - 2
     - 0x3

.. list-table:: Detection report
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - 0x1
   * - 59:52
     - slot number from the SLOT_CFG
   * - 51:49
     - block
   * - 48:45
     - cyclic shift, 0 to 11
   * - 44:42
     - orthogonal cover, 0 to 6
   * - 41:38
     - frequency offset of the strongest valid head, 0 to 15
   * - 37:34
     - mask of the heads in the sum
   * - 33:17
     - summed energy, F17
   * - 16:0
     - noise sum of the block, F17

.. list-table:: Slot-end report
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - 0x2
   * - 59:52
     - slot number
   * - 51:48
     - mask of the heads in the sum
   * - 47
     - bank
   * - 46:37
     - number of detection reports made for the slot, including any dropped
   * - 36
     - unconfigured: the bank held no list for the slot, which was not searched
   * - 35:0
     - 0

.. list-table:: Readback
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 63:60
     - 0x3
   * - 0
     - 7:0
     - bits 7:0 of the register address
   * - 1
     - 31:0
     - register value

Other bits are 0. `rpt_last` is high on the last word of every packet. A packet is sent whole. At a packet boundary a pending readback goes first, then the report queue in order. Detection reports of a slot come in order of block, then shift, then cover, followed by its slot-end report. The readback value is sampled when the receiver executes the READ_REG, and only one readback is pending at a time.

The report queue holds 256 words, and the port's output and skid registers two more. While `rpt_ready` is low, 257 or 258 words are held, depending on the cycle in which it falls, and either can occur. When the queue is full, a new detection or slot-end report is dropped and `RPT_DROP` increments. With `rpt_ready` high the queue drains at 2 words every 3 cycles.

Detection
---------

Each slot is searched block by block. For each block, the heads' energies (F17) of every (shift, cover) pair are summed over the valid heads, and the sum is encoded as F17. A sum beyond the largest F17 value is reported as 0x1FFFF, and so is a noise sum beyond it. A head is valid for a slot if it is enabled in `HEAD_EN` when the search starts, and it reported the slot complete and correct before the search started. The search of a slot starts when every enabled head has reported it (complete or invalid), or when `DEADLINE` cycles have passed since the first report of any head. A write to `HEAD_EN` or `DEADLINE` acts at once, also on a slot that already waits for its search. Slots are searched and reported in slot order, and every slot that a head starts ends with exactly one slot-end report. A slot waits until the search of the slot before it has started, and if its first report came earlier, its `DEADLINE` is counted from that search start. A slot that no head has reported is not searched, and the slots after it wait. A head that is late, disabled, or held in reset is left out of the sum, and the other heads go on.

The head mask of a slot is its set of valid heads, and it is 0 if the slot is unconfigured (see Configuration banks). A slot with head mask 0 is not searched. Its ring positions are released at once, and it produces only its slot-end report, with head mask 0 and the slot's own number. The report has bit 36 set if the slot was unconfigured, and clear if it was configured but had no valid head.

The unused shifts U of a block are those with no allocated cover. With N = the number of unused shifts and the noise sum Σ the exact sum of the 7N values of their pairs, each allocated pair with sum S is reported when

   112 x N x S > F x Σ

with every F17 value taken at its exact integer value (the threshold is F/16 times the mean), and it is not masked by another allocated cover of its shift. A pair with sum S is masked by an allocated cover of the same shift with sum S' at cyclic distance d (covers 6 and 0 are neighbours) when

   2^k x S < S',  k = 0, 3, 4 for d = 1, 2, 3

A cover that is not allocated masks nothing. The offset reported is that of the valid head with the largest energy for the pair, the lowest-numbered head on a tie. Offset o stands for a frequency offset of (2o - 15)/256 of a turn per pilot period, about (2o - 15) x 54.7 Hz, so 0 to 15 span -820 Hz to +820 Hz. The plan derives the grid and the masking rule and gives what they cost (Offset and cover ambiguity).

F17 is an unsigned floating-point value: bits 16:11 are an exponent x and bits 10:0 a mantissa m, with value m x 2^x. An integer v below 2048 is encoded with x = 0 and m = v. A larger one has x = (bit length of v) - 11 and m = v >> x, truncated.

Timing of a slot
----------------

The search of one block takes ceil(168 / `LANES`) x 224 cycles of `clk`, plus one cycle for each write slot granted during it. `LANES` is 5, and the plan derives the cost of a slot from it (Schedule and cycle counts). The bench measures `slot_cycles`, from the acceptance of the last ingress element of a slot (over all heads) to its slot-end report, which bounds the plan's figure from above. It must stay within 71,400 cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - `rst_n`
     - Clears the top (registers, banks, counters, queues) and the core domain of every head. `cmd_ready` and `rpt_valid` fall a cycle before the rest of the top. The heads take the top's synchronized reset, so all four leave reset in the same cycle. Each head's FIFO is cleared on both sides, and `ingN_ready` falls a cycle before the FIFO's ingress side is cleared. The heads discard elements until the next `ingN_first`, and the command receiver discards up to the next `cmd_last`. A running BIST of the top or a head stops, and a BIST start from the TAP that is still crossing into `clk` or arrives during the reset is dropped. The TAP and MBIST_CTRL are not reset.
   * - `ingN_rst_n`
     - Clears the ingress side of head N's FIFO and, through a synchronizer of its assertion and release, the head's framing logic and a cycle later the FIFO's core side. `ingN_ready` falls a cycle before the ingress side is cleared. A slot whose element count is not complete then is reported invalid, and one whose count is complete is still reported complete. The head then discards elements up to the next `ingN_first`. The top and the other heads go on.
   * - `trst_n`
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, clears MBIST_CTRL and drives `tdo` low at once, without a `tck` edge, as IEEE Std 1149.1 requires of its test reset input (TRST*). The TAP follows `tms` from the third rising edge of `tck` after `trst_n` rises, so `tms` is held high until then. Two synchronizers take `trst_n` into `clk`. The first asserts at once and clears a start that is still crossing. The second passes the assertion through two flops as well, and its fall stops every BIST engine at one `clk` edge. The function goes on.

A reset is asserted asynchronously and must be held low for at least 20 ns with the clocks of its domains running, also at power-up. The ingress side of a FIFO can take up to five `ingN_clk` cycles (10.2 ns) to enter reset, and the minimum makes sure that its core side is still in reset by then.

A port's `ready` or `valid` is driven by a flop of the port's own clock. The flop takes the reset through a synchronizer of that clock for both assertion and release, so the signal changes only at a rising edge of that clock, also when a reset asserts, and a neighbour that is not in reset never sees it change between edges. The logic behind the port is reset one cycle after the flop and released one cycle after it, so no transfer is accepted while that logic is in reset. A transfer at an earlier edge is accepted, and its word is lost with the others that the reset clears. The signal is low at every rising edge of its clock from the edge given below until the first edge after release, and it rises a few cycles after release. At power-up it is undefined until that edge.

.. list-table::
   :header-rows: 1

   * - port
     - reset
     - low from
   * - `cmd_ready`, `rpt_valid`
     - `rst_n`
     - the fifth `clk` edge after assertion
   * - `ingN_ready`
     - `ingN_rst_n`
     - the fifth `ingN_clk` edge after assertion
   * - `ingN_ready`
     - `rst_n`
     - the seventh `ingN_clk` edge after assertion, because the reset first passes the top's synchronizer

Every other flop takes a synchronous reset from its domain's synchronizer, except the synchronizers themselves. Logic that reads a reset as data without being cleared by it takes a copy whose assertion passes two flops of its clock too, so that all of it sees the reset at the same edge. The TAP is the exception: its controller, instruction register, MBIST_CTRL and `tdo` clear asynchronously from the `tck` synchronizer of `trst_n`, which asserts at once, because `tck` may be stopped. These flops are not scanned.

A BIST start from the TAP is a level that crosses into `clk`, where an engine starts on its rising edge. `trst_n` clears the level on both sides. `rst_n` drops a start that crosses during the reset, and the level's edge detector is not cleared by `rst_n`, so a level left high by a `tck` that stopped after Update-DR does not start the engines again once the reset ends.

The slot count restarts at 0 (bank 0) only on `rst_n`. After `ingN_rst_n` the head takes the number of its next slot from the sequencer (see Slot numbers).

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - correlation write and lane reads on one macro
     - The sequencer grants a write slot to all heads at once, once every 16 cycles for as long as any head requests one. In that cycle the lanes of every head pause and each head with a pending write makes it. The search takes one cycle more for each grant.
   * - correlation write into a ring position held by another unreleased slot
     - The write waits, so the correlator, the FIFO and then `ingN_ready` stall, until the sequencer releases that slot.
   * - release of a slot that the head is still receiving, flushing or writing
     - The head discards the rest of the slot and does not report it.
   * - SLOT_CFG and a bank in use
     - rejected, `ERR_CFG` increments
   * - slot n + 2 starts while its bank is in use by slot n
     - The bank goes back into use as soon as detection of slot n ends, with no gap for a SLOT_CFG. Slot n + 2 is unconfigured.
   * - SLOT_CFG for slot n after slot n has entered use
     - rejected, `ERR_CFG` increments, slot n is unconfigured
   * - two heads start a new slot within a few cycles
     - Both take the same number, because the sequencer opens a slot only for a start of the next number's parity.
   * - readback and reports on the report stream
     - readback first at the next packet boundary
   * - READ_REG while a readback is pending
     - The READ_REG waits in the receiver's three-word input buffer until the readback has been sent, and `cmd_ready` falls after at most two more words. Up to two reports already in the port's registers can leave ahead of the readback.
   * - report queue full
     - report dropped, `RPT_DROP` increments
   * - two slots ready to search
     - in slot order, whatever the order of their reports
   * - search of slot n + 2 and detection of slot n on one sum buffer
     - the search waits for detection to finish
   * - late head
     - Left out of the sum. A report that arrives once the search of its slot has started is ignored, whatever other slots are open. The slot is released at that head with the others, or at once if the head starts it after the release, and the head discards the rest of it.
   * - slots n + 4 and later start before slot n is searched
     - Each is numbered and recorded, its reports count only for it, and it is searched after slot n + 3. Up to 16 slots can be unreleased at once.
   * - release of slot n and a head that did not start slot n
     - The head receives no command, and its slots keep their ring positions.
   * - release and search command in one cycle
     - The search command goes first, to all heads, and the release follows in the next cycle without one.
   * - JTAG start of BIST while any engine runs
     - dropped

Test access port
----------------

The controller, the instruction capture, the `tdo` timing and the test reset follow IEEE 1149.1. The TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented, and a code meant for either selects BYPASS like every other code not listed. The 4-bit instruction register captures 0b0001.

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
     - 5 bits: engine mask, bits 3:0 heads 0 to 3, bit 4 the top. Update-DR stores the mask, which Capture-DR returns, and a non-zero mask starts those engines.
   * - MBIST_STATUS
     - 0x9
     - 11 bits, captured: bit 0 busy, bits 5:1 done per engine, bits 10:6 fail per engine
   * - BYPASS
     - 0xF and every other code
     - 1 bit

`tdo` is driven from a falling-edge flop and is 0 outside Shift-IR and Shift-DR.

Each engine runs March C- on its macros at the speed of `clk` (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up) with all-zero and all-one words. A run takes 2,564 cycles at a head's pins, where `bist_done` rises at the 2,564th rising edge of `clk` after the edge that takes `bist_start`. A head's engine tests its four macros in parallel, and the top's its three. While an engine runs, its macros are taken from the function, so BIST is meant for a detector that is idle.

A head's engine counts as busy from its start until its done bit rises. Starting an engine clears its done and fail bits, and engines outside the mask keep theirs. `trst_n` clears the done bit of every engine and leaves the fail bits, so after a clean run stopped by `trst_n`, MBIST_STATUS reads 0. Otherwise the bits stay until the next start or core reset.

Partition ports
---------------

Every functional partition port is registered inside the partition next to its pin. Clocks, asynchronous resets and the scan ports are not, and `test_mode` and `scan_en` drive the clock-gate test enables, the ingress clock mux and the reset synchronizer bypass directly. Signals from the top reach all four heads through the same number of registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `clk`, `rst_n`
     - in
     - 1, 1
     - core clock and reset
   * - `ing_clk`, `ing_rst_n`, `ing_valid`, `ing_ready`, `ing_first`, `ing_data`
     - in/out
     - 1, 1, 1, 1, 1, 64
     - ingress stream, as at the top
   * - `test_mode`, `scan_en`, `scan_in`, `scan_out`
     - in/out
     - 1, 1, 8, 8
     - scan
   * - `cfg_valid`, `cfg_bank`, `cfg_addr`, `cfg_data`
     - in
     - 1, 1, 5, 32
     - configuration write: address 0 block count, 1 and 2 hop words, 3 + 3b + k group word k of block b (payload words as in SLOT_CFG). A block count outside 1 to 8, the reset value 0 included, frames slots as eight blocks.
   * - `seq_grant`
     - in
     - 1
     - write slot
   * - `seq_cmd_valid`, `seq_cmd_op`, `seq_cmd_bank`, `seq_cmd_blk`
     - in
     - 1, 1, 1, 3
     - search command: op 0 searches block `seq_cmd_blk` of the slot held in bank `seq_cmd_bank`, op 1 releases the positions of the older unreleased slot of that bank. The top drives each head's `seq_cmd_valid` on its own: a search command reaches all four heads in the same cycle, a release only the heads that hold the slot.
   * - `seq_slot`, `seq_slot_open`
     - in
     - 3, 1
     - bits 2:0 of the number of the next new slot, and high while the newest slot started less than `SLOT_SKEW` cycles ago (see Slot numbers)
   * - `sts_wr_req`
     - out
     - 1
     - the head of the write queue can be written now, because its slot is live (started, and neither interrupted nor released) and no other unreleased slot holds its ring position
   * - `sts_start`, `sts_start_bank`
     - out
     - 1, 1
     - one-cycle pulse: a slot started with this bank
   * - `sts_done`, `sts_done_bank`, `sts_done_ok`
     - out
     - 1, 1, 1
     - one-cycle pulse: a slot ended, complete (ok) or invalid. A complete slot is reported once its last correlation words are in the macros, and a released slot is not reported.
   * - `nrg_valid`, `nrg_last`, `nrg_energy`, `nrg_offset`, `nrg_pair`, `nrg_blk`, `nrg_bank`
     - out
     - 1, 1, 17, 4, 7, 3, 1
     - one result per (shift, cover) pair, pair = 7 x shift + cover, in increasing order. `nrg_last` is high only with `nrg_valid`, on pair 83.
   * - `bist_start`, `bist_abort`
     - in
     - 1, 1
     - one-cycle pulses. A start while the engine runs is ignored. An abort stops the run, clears done and keeps fail.
   * - `bist_done`, `bist_fail`
     - out
     - 1, 1
     - BIST result

Correlation buffer
~~~~~~~~~~~~~~~~~~

The head keeps 16 ring positions of symbols. Symbol s of the head's slot k is written to position (14k + s) mod 16. A position is held from its write until the sequencer releases the slot that wrote it (`seq_cmd_op` = 1, after the search of its last block, or at once for a slot that is not searched). Each position records which slot holds it, so a write waits for any position held by another unreleased slot, including slot k - 2 of the same bank when slot k - 1 was cut short. A release of bank p frees the positions of the oldest unreleased slot of parity p, and stops the slot being received only when that is the slot released. A slot does not start while its bank already holds two unreleased slots, or one that is not the slot two before it (a head that missed slots waits for that release). Slots cut short by `ingN_first` at other heads can bring a head to this point while the older slot is still being searched. A release reaches a head only for a slot that the head holds, and always for its oldest unreleased slot of that bank, so a head that missed slot n keeps the positions of its slots n + 2 and n + 4. Queued words of a released or interrupted slot are dropped without a grant.

A search command for block b of bank p runs the lanes over the symbols of the head's completed slot of parity p, and produces 84 results on `nrg_*`. The sequencer sends the next command after the previous block's last result has reached the top, and it reaches the heads 6 cycles after head 0's `nrg_last`.
