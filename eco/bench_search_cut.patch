--- a/tb/pucch_tb.sv
+++ b/tb/pucch_tb.sv
@@ -1206,7 +1206,7 @@
   task automatic test_reset_core();
     bit run;
 
-    watchdog_us = 200.0;
+    watchdog_us = 330.0;
     cmd_gap_percent = 0;
     ing_start_gap = 40;
 
@@ -1260,6 +1260,10 @@
     enter_phase("start_step", run);
     if (run)
       check_start_step();
+
+    enter_phase("search_cut", run);
+    if (run)
+      check_search_cut();
   endtask
 
   task automatic test_reset_ing();
@@ -2905,6 +2909,57 @@
     check_online = 1'b1;
   endtask
 
+  // SEARCH CUT BY A CORE RESET
+  // A core reset clears the core domain of every head, so the search that it cuts must stop. A head
+  // whose search went on would still hand over the pairs of its current round when the next search
+  // starts, and they would be counted as the first pairs of the new search. A round lasts 224 cycles,
+  // and the next search start meets its pairs only within about 25 cycles of the round's end. The
+  // resets therefore fall CUT_STEP cycles apart over a span longer than a round, counted from the
+  // search start read in STATUS. After each one, slot 0 of small is played again at once, so that its
+  // search starts while the cut search would still be running, and its reports must be the model's.
+  localparam int CUT_TRIES = 12;
+  localparam int CUT_FIRST = 300;   // clk cycles from the search start read in STATUS to the first reset
+  localparam int CUT_STEP  = 20;
+
+  // The first reset cuts the search of slot 0 and every later one that of slot 1, once slot 0 has
+  // been reported. The last pass plays slot 0 alone to its reports.
+  task automatic check_search_cut();
+    int cut;
+
+    start_phase();
+    ing_start_gap = 0;
+    for (int pass = 0; pass <= CUT_TRIES; pass++) begin
+      load_case("small");
+      if (pass == CUT_TRIES)
+        truncate_case(1);
+      else
+        keep_reports(pass == 0 ? 0 : 1);
+      start_session(0);
+      push_group(0);
+      push_group(1);
+      wait_commands();
+      cfg_sent = 1;
+      if (pass == CUT_TRIES)
+        break;
+
+      if (pass != 0) begin
+        while (slot_end_seen < 1)
+          @(negedge clk);
+        push_group(2);
+        wait_commands();
+        cfg_sent = 2;
+      end
+      wait_search();
+      cut = CUT_FIRST + CUT_STEP * pass;
+      repeat (cut) @(posedge clk);
+      $display("rst_n asserted %0d cycles after the search of slot %0d was read as started", cut, pass == 0 ? 0 : 1);
+      core_reset();
+      push_word(1'b1, 32'h0000_0000);
+      wait_commands();
+    end
+    finish_case();
+  endtask
+
   // INGRESS RESET OF AN IDLE HEAD
   localparam int IDLE_DEADLINE = 300;
   localparam int IDLE_SKEW     = 2000;  // head 3 starts slot 0 about 850 cycles after heads 0 to 2
