--- a/tb/pucch_tb.sv
+++ b/tb/pucch_tb.sv
@@ -1204,6 +1204,8 @@
   endtask
 
   task automatic test_reset_core();
+    bit run;
+
     watchdog_us = 80.0;
     cmd_gap_percent = 0;
     ing_start_gap = 40;
@@ -1250,10 +1252,15 @@
 
     cmd_gap_percent = 20;
     run_case("small", 40);
+
+    enter_phase("late_join", run);
+    if (run)
+      check_late_join();
   endtask
 
   task automatic test_reset_ing();
     int target;
+    bit run;
 
     watchdog_us = 120.0;
     load_case("small_h1_out");
@@ -1312,6 +1319,10 @@
     for (int head = 0; head < 4; head++)
       if (!ing_ready[head])
         fail($sformatf("ing%0d_ready low 8 cycles after reset in test mode with ing%0d_clk stopped", head, head));
+
+    enter_phase("idle_reset", run);
+    if (run)
+      check_idle_reset();
   endtask
 
   function automatic bit started(input int head, input int slot, input int elements);
@@ -1609,6 +1620,7 @@
     int          err_cfg;
     logic [31:0] head_enable;
     logic [31:0] deadline;
+    bit          run;
 
     watchdog_us = 160.0;
     cmd_gap_percent = 20;
@@ -1648,6 +1660,21 @@
     expect_register(REG_RPT_DROP, 32'd0);
 
     check_unconfigured();
+
+    enter_phase("error_count", run);
+    if (run)
+      check_error_count();
+  endtask
+
+  // ERR_CFG counts rejected SLOT_CFG packets up to 0xFFFF and stays there. A SLOT_CFG that
+  // ends on its header is one word long.
+  task automatic check_error_count();
+    start_phase();
+    for (int count = 0; count < 32'h1_0001; count++)
+      push_word(1'b1, {8'h03, 8'd0, 16'h0000});
+    wait_commands();
+    expect_register(REG_ERR_PKT, 32'd0);
+    expect_register(REG_ERR_CFG, 32'h0000_FFFF);
   endtask
 
   // Slots 1, 2 and 3 of the case get a truncated, a rejected and a late list, and bank 1 holds the
@@ -1803,6 +1830,9 @@
     enter_phase("held_release", run);
     if (run)
       check_held_release();
+    enter_phase("start_room", run);
+    if (run)
+      check_start_room();
   endtask
 
   // Slot n's symbols 0 and 1 take the ring positions of slot n - 2, so every head must write them
@@ -2448,6 +2478,349 @@
     finish_case();
   endtask
 
+  // SLOT NUMBERS AND BANK ROOM
+  localparam int SLOT_ELEMENTS = 168;  // one block, 12 x 14
+  localparam int ROOM_SKEW     = 28;   // first SLOT_SKEW of the bank room attempts
+  localparam int ROOM_OFFSET   = 20;   // ingress cycles from head 0's release to head 3's
+  localparam int ROOM_ATTEMPTS = 16;
+
+  // SLOT_CFG of a case group, sent as the list of another slot number
+  task automatic push_list(input int group, input int slot);
+    logic [32:0] command;
+
+    for (int index = group_begin[group]; index < group_begin[group + 1]; index++) begin
+      command = cmd_mem[index];
+      if (index == group_begin[group])
+        command[7:0] = 8'(slot);
+      push_word(command[32], command[31:0]);
+    end
+  endtask
+
+  // One-block lists in both banks under numbers that never come up, so that the slots are framed
+  // as one block and reported unconfigured
+  task automatic push_framing();
+    push_list(1, 8'hFE);
+    push_list(2, 8'hFF);
+  endtask
+
+  // A port's stream rebuilt from the first two slots of its case head. Slot n of the stream is
+  // case slot source[n] cut to its first keep[n] elements. The case is indexed again once every
+  // port has been rebuilt.
+  task automatic compose_stream(input int head, input int count, input int source [16], input int keep [16]);
+    logic [64:0] original [2][SLOT_ELEMENTS];
+    int          length;
+
+    for (int slot = 0; slot < 2; slot++) begin
+      if (ing_slot_begin[head][slot + 1] - ing_slot_begin[head][slot] != SLOT_ELEMENTS)
+        fail($sformatf("slot %0d of case %s head %0d is not one block", slot, case_name, head));
+      for (int index = 0; index < SLOT_ELEMENTS; index++)
+        original[slot][index] = ing_word(head, ing_slot_begin[head][slot] + index);
+    end
+
+    length = 0;
+    for (int slot = 0; slot < count; slot++) begin
+      for (int index = 0; index < keep[slot]; index++) begin
+        length++;
+        set_case_word(head_source[head], length, original[source[slot]][index]);
+      end
+    end
+    set_case_word(head_source[head], 0, 65'(length));
+  endtask
+
+  // Reports are collected rather than judged as they arrive, so that a wrong head mask is named
+  // as such and not as the first detection report whose sum it changed
+  task automatic expect_mask(input int slot, input logic [3:0] mask, input string reason);
+    while (slot_end_seen <= slot)
+      @(negedge clk);
+    foreach (received[index]) begin
+      if (received[index][63:60] == 4'h2 && int'(received[index][59:52]) == slot) begin
+        if (received[index][51:48] != mask)
+          fail($sformatf("slot %0d ended with head mask 0x%0h, 0x%0h expected: %s", slot, received[index][51:48],
+                         mask, reason));
+        else
+          $display("slot %0d ended with head mask 0x%0h", slot, mask);
+        return;
+      end
+    end
+    fail($sformatf("slot-end report %0d does not carry slot number %0d", slot, slot));
+  endtask
+
+  task automatic compare_received();
+    foreach (received[index])
+      if (index >= exp_count || received[index] !== exp_mem[index + 1])
+        fail($sformatf("report %0d: expected %016h, got %016h", index, index < exp_count ? exp_mem[index + 1] : 64'd0,
+                       received[index]));
+    if (received.size() != exp_count)
+      fail($sformatf("%0d reports received, %0d expected", received.size(), exp_count));
+  endtask
+
+  // Heads 0 to 2 send slots 0 to 15 and head 3 only slots 7 and 15, which carry case slot 1 under
+  // lists of their own. The other slots are unconfigured. Head 3 starts slot 7 as its first slot
+  // after a core reset and slot 15 after missing slots 8 to 14, each time 100 cycles after heads
+  // 0 to 2, so it must join both slots.
+  task automatic check_late_join();
+    int          source [16];
+    int          keep [16];
+    int          stop [4];
+    int          report_at [MAX_SLOTS + 1];
+    logic [63:0] joined [4];
+    int          length;
+
+    start_phase();
+    check_online = 1'b0;
+    ing_start_gap = 0;
+    load_case("small");
+    report_slots(report_at);
+    length = report_at[2] - report_at[1];
+    for (int index = 0; index < length; index++)
+      joined[index] = exp_mem[report_at[1] + index];
+
+    // Streams and reports
+    for (int slot = 0; slot < 16; slot++) begin
+      source[slot] = slot % 2;
+      keep[slot] = SLOT_ELEMENTS;
+    end
+    for (int head = 0; head < 3; head++)
+      compose_stream(head, 16, source, keep);
+    source[0] = 1;
+    compose_stream(3, 2, source, keep);
+    index_case();
+
+    exp_count = 0;
+    for (int slot = 0; slot < 16; slot++) begin
+      if (slot % 8 != 7) begin
+        exp_count++;
+        exp_mem[exp_count] = unconfigured_end(slot);
+        continue;
+      end
+      for (int index = 0; index < length; index++) begin
+        exp_count++;
+        exp_mem[exp_count] = joined[index];
+        exp_mem[exp_count][59:52] = 8'(slot);
+      end
+    end
+
+    // Registers and framing
+    write_reg(REG_HEAD_EN, 32'hF);
+    write_reg(REG_DEADLINE, 32'd1500);
+    write_reg(REG_SLOT_SKEW, 32'd400);
+    push_framing();
+    wait_commands();
+
+    // Join after a core reset
+    // Heads 0 to 2 wait before slot 7 until slot 6 has ended. Their FIFOs are then empty and their
+    // first elements start the slot as they arrive. Bank 1 is also free for the list of slot 7.
+    ing_hold = '{1'b0, 1'b0, 1'b0, 1'b1};
+    start_session(0);
+    cfg_sent = 7;
+    while (slot_end_seen < 7)
+      @(negedge clk);
+    push_list(2, 7);
+    wait_commands();
+    cfg_sent = 8;
+
+    wait_started(4'b0111, 7, 0);
+    repeat (100) @(posedge clk);
+    ing_hold[3] = 1'b0;
+    wait_started(4'b1000, 0, 0);
+    cfg_sent = 15;
+    stop = '{0, 0, 0, ing_slot_begin[3][1]};
+    hold_at(4'b1000, stop);
+    expect_mask(7, 4'hF, "head 3 started it 100 cycles after heads 0 to 2, as its first slot after a core reset");
+
+    // Join after an outage of seven slots
+    // DEADLINE is short while slots 8 to 14 wait for head 3, to save simulation time.
+    write_reg(REG_DEADLINE, 32'd300);
+    while (slot_end_seen < 15)
+      @(negedge clk);
+    write_reg(REG_DEADLINE, 32'd1500);
+    push_list(2, 15);
+    wait_commands();
+    cfg_sent = 16;
+    wait_started(4'b0111, 15, 0);
+    repeat (100) @(posedge clk);
+    ing_hold[3] = 1'b0;
+    expect_mask(15, 4'hF, "head 3 started it 100 cycles after heads 0 to 2, after missing slots 8 to 14");
+
+    finish_case();
+    compare_received();
+    check_online = 1'b1;
+  endtask
+
+  // Head 2 opens slot 0 and stops in it, so that no slot is searched or released. Head 3 opens
+  // slots 1, 2 and 3, cut after 5, 5 and 36 elements, so bank 1 holds slots 1 and 3. Slot 3 holds
+  // position 10 with its symbol 0, since a cut slot drops the units still queued. Head 0 then opens
+  // slot 4, and head 3's next slot arrives about as the window of slot 4 closes. Head 3 may join
+  // slot 4, whose symbol 2 waits for position 10, or take slot 5 and wait for the release of slot 1.
+  // Either way it stalls before the end of the slot. A head that takes the whole slot has started
+  // slot 5 in the full bank.
+  task automatic check_start_room();
+    int source [16];
+    int keep [16];
+    int stop [4];
+    int skew;
+    int taken;
+    int outcomes [2];
+
+    start_phase();
+    ing_start_gap = 0;
+    load_case("small");
+    source = '{default: 0};
+    keep = '{default: SLOT_ELEMENTS};
+    keep[0] = 5;
+    compose_stream(0, 1, source, keep);
+    compose_stream(1, 0, source, keep);
+    compose_stream(2, 1, source, keep);
+    keep[1] = 5;
+    keep[2] = 36;
+    compose_stream(3, 4, source, keep);
+    index_case();
+
+    // The arrival of head 3's first element moves by about two clk cycles per ingress cycle, more
+    // than the one cycle in which the stale room admits it. SLOT_SKEW moves the close of the window
+    // in single cycles instead: up after an attempt in which head 3 waited, down after one in which
+    // it joined slot 4, so that the attempts gather at the step.
+    outcomes = '{0, 0};
+    skew = ROOM_SKEW;
+    for (int attempt = 0; attempt < ROOM_ATTEMPTS; attempt++) begin
+      if (attempt != 0) begin
+        core_reset();
+        push_word(1'b1, 32'h0000_0000);
+      end
+      write_reg(REG_SLOT_SKEW, skew);
+      push_framing();
+      wait_commands();
+
+      // Slots 0 to 3
+      ing_hold = '{1'b1, 1'b0, 1'b0, 1'b1};
+      start_session(0);
+      cfg_sent = 4;
+      wait_started(4'b0100, 0, 0);
+      repeat (skew + 40) @(posedge clk);
+      ing_hold[3] = 1'b0;
+      stop = '{0, 0, 0, ing_slot_begin[3][3]};
+      hold_at(4'b1000, stop);
+      repeat (skew + 40) @(posedge clk);
+
+      // Slot 4 and head 3's next slot
+      ing_hold[0] = 1'b0;
+      repeat (ROOM_OFFSET) @(negedge ing_clk[3]);
+      ing_hold[3] = 1'b0;
+      repeat (600) @(posedge clk);
+
+      // A head that waits to start holds no more than its 8 FIFO entries
+      taken = ing_pos[3] - ing_slot_begin[3][3];
+      $display("bank room attempt %0d, SLOT_SKEW %0d: head 3 took %0d elements of its next slot", attempt, skew, taken);
+      if (taken >= SLOT_ELEMENTS)
+        fail($sformatf("head 3 took its whole slot with SLOT_SKEW %0d, although bank 1 held slots 1 and 3 %s", skew,
+                       "and no slot was released"));
+      outcomes[taken > 8]++;
+      skew += taken > 8 ? -1 : 1;
+    end
+
+    $display("bank room: head 3 waited for slot 1 in %0d attempts and joined slot 4 in %0d", outcomes[0], outcomes[1]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail($sformatf("the window of slot 4 never closed at head 3's first element (%0d attempts waited, %0d joined)",
+                     outcomes[0], outcomes[1]));
+  endtask
+
+  // INGRESS RESET OF AN IDLE HEAD
+  localparam int IDLE_DEADLINE = 300;
+  localparam int IDLE_SKEW     = 2000;  // head 3 starts slot 0 about 850 cycles after heads 0 to 2
+
+  // Heads 0 to 2 send slot 0, which has no list and ends one DEADLINE after their reports. Head 3
+  // then starts slot 0 after its release and is released at once, so it discards the slot. Its
+  // stream for slot 0 is exactly its first 8 elements, so once the head has taken them its FIFO is
+  // empty and the read pointer rests on the entry of the element flagged ing3_first. An ingress
+  // reset must not start a slot from that entry. All four heads then send slot 1, with the list
+  // and data of the case's slot 1, and slot 2 without a list.
+  task automatic check_idle_reset();
+    int          source [16];
+    int          keep [16];
+    int          report_at [MAX_SLOTS + 1];
+    logic [63:0] joined [4];
+    int          length;
+
+    // Out of test mode inside a core reset, with the ingress clocks running again
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (8) @(negedge clk);
+    test_mode = 1'b0;
+    ing_clocks_on = 1'b1;
+    start_phase();
+    check_online = 1'b0;
+    ing_start_gap = 0;
+    load_case("small");
+    report_slots(report_at);
+    length = report_at[2] - report_at[1];
+    for (int index = 0; index < length; index++)
+      joined[index] = exp_mem[report_at[1] + index];
+
+    // Streams and reports
+    source = '{default: 0};
+    source[1] = 1;
+    keep = '{default: SLOT_ELEMENTS};
+    for (int head = 0; head < 3; head++)
+      compose_stream(head, 3, source, keep);
+    keep[0] = 8;
+    compose_stream(3, 3, source, keep);
+    index_case();
+
+    exp_count = 1;
+    exp_mem[1] = unconfigured_end(0);
+    for (int index = 0; index < length; index++) begin
+      exp_count++;
+      exp_mem[exp_count] = joined[index];
+    end
+    exp_count++;
+    exp_mem[exp_count] = unconfigured_end(2);
+
+    // Registers and lists
+    write_reg(REG_DEADLINE, IDLE_DEADLINE);
+    write_reg(REG_SLOT_SKEW, IDLE_SKEW);
+    push_list(1, 8'hFE);
+    push_list(2, 1);
+    wait_commands();
+
+    // Slot 0, and head 3 after its release
+    ing_hold = '{1'b0, 1'b0, 1'b0, 1'b1};
+    start_session(0);
+    cfg_sent = 1;
+    wait_slot_ends(1, 4000, "slot 0 without head 3");
+    ing_hold[3] = 1'b0;
+    for (int cycle = 0; ing_pos[3] < ing_slot_begin[3][1]; cycle++) begin
+      if (cycle >= 1000)
+        fail($sformatf("head 3 took %0d of the 8 elements of its slot 0", ing_pos[3] - 1));
+      @(negedge clk);
+    end
+    repeat (200) @(posedge clk);
+
+    // Minimum ingress reset with head 3 idle
+    @(posedge ing_clk[3]);
+    #1.0;
+    ing_rst_n[3] = 1'b0;
+    #20.0;
+    ing_rst_n[3] = 1'b1;
+    $display("ing3_rst_n asserted for 20 ns with head 3 idle, its FIFO empty after the 8 elements of its slot 0");
+
+    // A slot started by the reset would be reported invalid at once and end one DEADLINE later
+    repeat (2 * IDLE_DEADLINE) begin
+      @(posedge clk);
+      if (slot_end_seen > 1)
+        fail($sformatf("slot %0d ended with head mask 0x%0h after the ingress reset of idle head 3, %s",
+                       received[1][59:52], received[1][51:48], "while every stream was paused"));
+    end
+
+    // Slots 1 and 2 from all four heads
+    cfg_sent = 3;
+    wait_slot_ends(3, 20000, "slots 1 and 2 after the ingress reset of head 3");
+    expect_mask(1, 4'hF, "all four heads sent slot 1 after the ingress reset of head 3");
+    expect_mask(2, 4'h0, "slot 2 has no list");
+    finish_case();
+    compare_received();
+    check_online = 1'b1;
+  endtask
+
   // MAIN
   initial begin
     while (watchdog_us == 0.0)
