--- a/tb/pucch_tb.sv
+++ b/tb/pucch_tb.sv
@@ -1206,7 +1206,7 @@
   task automatic test_reset_core();
     bit run;
 
-    watchdog_us = 80.0;
+    watchdog_us = 200.0;
     cmd_gap_percent = 0;
     ing_start_gap = 40;
 
@@ -1256,6 +1256,10 @@
     enter_phase("late_join", run);
     if (run)
       check_late_join();
+
+    enter_phase("start_step", run);
+    if (run)
+      check_start_step();
   endtask
 
   task automatic test_reset_ing();
@@ -2724,6 +2728,183 @@
                      outcomes[0], outcomes[1]));
   endtask
 
+  // SLOT START AGAINST THE COUNT
+  localparam int  STEP_FIRST    = 4;      // lags of head 3's start, clk cycles
+  localparam int  STEP_LAST     = 14;
+  localparam int  STEP_DEADLINE = 4000;
+  localparam real EDGE_CLEAR    = 0.1;    // least distance of a planned transfer from a clk edge, periods
+
+  realtime edge_at [4] = '{default: 0.0};
+  realtime edge_period [4] = '{default: 0.0};
+  longint  start_cycle [4] = '{default: 0};
+
+  for (genvar g = 0; g < 4; g++) begin : ingress_edges
+    always @(posedge ing_clk[g]) begin
+      if (ingress[g].valid && ingress[g].first && ing_ready[g])
+        start_cycle[g] = clk_cycle;
+      edge_period[g] = $realtime - edge_at[g];
+      edge_at[g] = $realtime;
+    end
+  end
+
+  // clk_cycle once the rising edges of clk up to a given time have passed
+  function automatic longint cycle_at(input realtime at);
+    return longint'($floor(at / period_ns + 0.5));
+  endfunction
+
+  function automatic bit clear_of_clk(input realtime at);
+    real phase;
+
+    phase = at / period_ns + 0.5;
+    phase -= $floor(phase);
+    return phase > EDGE_CLEAR && phase < 1.0 - EDGE_CLEAR;
+  endfunction
+
+  // Heads 0 to 2 are let go together and head 3 a whole number of its own periods later, so that
+  // its first element is taken a given number of clk cycles after the first of heads 0 to 2, which
+  // opens the slot. An ingress period is close to two clk cycles, so from a given edge head 3
+  // reaches only every other lag. The plan is made at a falling edge of ing3_clk and waits for an
+  // edge from which the lag can be reached with every transfer clear of the clk edges, so that no
+  // race decides the cycle of a transfer.
+  task automatic start_lagged(input int slot, input int lag);
+    realtime take;
+    longint  first;
+    longint  reach;
+    int      delay;
+    bit      clear;
+
+    for (int tries = 0; ; tries++) begin
+      if (tries >= 2000)
+        fail($sformatf("no ing3_clk edge in %0d from which head 3 starts slot %0d %0d cycles after heads 0 to 2",
+                       tries, slot, lag));
+      @(negedge ing_clk[3]);
+
+      // Heads 0 to 2, taken at their second edge
+      clear = 1'b1;
+      first = 0;
+      for (int head = 0; head < 3; head++) begin
+        take = edge_at[head] + 2 * edge_period[head];
+        if ($realtime - edge_at[head] < EDGE_CLEAR * period_ns || take - edge_period[head] - $realtime
+            < EDGE_CLEAR * period_ns || !clear_of_clk(take))
+          clear = 1'b0;
+        if (head == 0 || cycle_at(take) < first)
+          first = cycle_at(take);
+      end
+      if (!clear)
+        continue;
+
+      // Head 3, taken at its second edge once its wait has run out
+      for (delay = 0; ; delay++) begin
+        take = edge_at[3] + (delay + 2) * edge_period[3];
+        reach = cycle_at(take) - first;
+        if (reach >= lag)
+          break;
+      end
+      if (reach == lag && clear_of_clk(take))
+        break;
+    end
+
+    ing_wait[3] = delay;
+    cfg_sent = slot + 1;
+    wait_started(4'hF, slot, 0);
+  endtask
+
+  function automatic int measured_lag();
+    longint first;
+
+    first = start_cycle[0];
+    for (int head = 1; head < 3; head++)
+      if (start_cycle[head] < first)
+        first = start_cycle[head];
+    return int'(start_cycle[3] - first);
+  endfunction
+
+  // All four heads send every slot, one block each with a list of its own. Slot 0 starts at every
+  // head together, and head 3 starts each later slot one clk cycle later than the one before,
+  // measured from the first of heads 0 to 2. Until the count of the slot reaches head 3, the
+  // newest slot is the one before, which head 3 has started, so head 3 opens the slot as the
+  // others did. From then on it joins the slot. The count arrives at about lag 8. Every slot is
+  // searched, which takes about 8 us, so the sweep is kept to a few cycles either side.
+  task automatic check_start_step();
+    int          source [16];
+    int          keep [16];
+    int          report_at [MAX_SLOTS + 1];
+    logic [63:0] original [2][8];
+    int          length [2];
+    int          lag [16];
+    int          slots;
+
+    // Streams stopped before they are rebuilt, since a head may still be short of its last slot
+    start_phase();
+    ing_run = 1'b0;
+    check_online = 1'b0;
+    ing_start_gap = 0;
+    load_case("small");
+    report_slots(report_at);
+    for (int slot = 0; slot < 2; slot++) begin
+      length[slot] = report_at[slot + 1] - report_at[slot];
+      for (int index = 0; index < length[slot]; index++)
+        original[slot][index] = exp_mem[report_at[slot] + index];
+    end
+
+    // Streams and reports
+    slots = STEP_LAST - STEP_FIRST + 2;
+    for (int slot = 0; slot < slots; slot++) begin
+      source[slot] = slot % 2;
+      keep[slot] = SLOT_ELEMENTS;
+    end
+    for (int head = 0; head < 4; head++)
+      compose_stream(head, slots, source, keep);
+    index_case();
+
+    exp_count = 0;
+    for (int slot = 0; slot < slots; slot++) begin
+      for (int index = 0; index < length[slot % 2]; index++) begin
+        exp_count++;
+        exp_mem[exp_count] = original[slot % 2][index];
+        exp_mem[exp_count][59:52] = 8'(slot);
+      end
+    end
+
+    // Registers and the lists of slots 0 and 1
+    write_reg(REG_HEAD_EN, 32'hF);
+    write_reg(REG_DEADLINE, STEP_DEADLINE);
+    write_reg(REG_SLOT_SKEW, 32'd400);
+    push_list(1, 0);
+    push_list(2, 1);
+    wait_commands();
+
+    start_session(0);
+    cfg_sent = 1;
+
+    // Later slots
+    // A head finishes slot n - 1 only once slot n - 2 has left the ring, and a slot start waits
+    // for that, so slot n is let go once every head has reported slot n - 1 and its search runs.
+    for (int slot = 1; slot < slots; slot++) begin
+      if (slot >= 2) begin
+        expect_mask(slot - 2, 4'hF, slot == 2 ? "all four heads sent it"
+                    : $sformatf("head 3 started it %0d cycles after the first of heads 0 to 2", lag[slot - 2]));
+        push_list(slot % 2 + 1, slot);
+        wait_commands();
+      end
+      wait_search();
+      start_lagged(slot, STEP_FIRST + slot - 1);
+      lag[slot] = measured_lag();
+    end
+    for (int slot = slots - 2; slot < slots; slot++)
+      expect_mask(slot, 4'hF, $sformatf("head 3 started it %0d cycles after the first of heads 0 to 2", lag[slot]));
+    finish_case();
+    compare_received();
+
+    for (int slot = 1; slot < slots; slot++)
+      if (lag[slot] != STEP_FIRST + slot - 1)
+        fail($sformatf("head 3 started slot %0d %0d cycles after the first of heads 0 to 2, %0d planned", slot,
+                       lag[slot], STEP_FIRST + slot - 1));
+    $display("head 3 started slots 1 to %0d from %0d to %0d cycles after the first of heads 0 to 2", slots - 1,
+             STEP_FIRST, STEP_LAST);
+    check_online = 1'b1;
+  endtask
+
   // INGRESS RESET OF AN IDLE HEAD
   localparam int IDLE_DEADLINE = 300;
   localparam int IDLE_SKEW     = 2000;  // head 3 starts slot 0 about 850 cycles after heads 0 to 2
