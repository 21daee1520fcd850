--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -1529,12 +1529,14 @@
 
   int refresh_seen_at [NUM_PCS][NUM_BANKS];
   int close_acts      [NUM_PCS];
+  int shortest_act    [NUM_PCS];
   int busy_rfcpb;
 
   initial begin
     busy_rfcpb = 0;
     for (int pc = 0; pc < NUM_PCS; pc++) begin
-      close_acts[pc] = 0;
+      close_acts[pc]   = 0;
+      shortest_act[pc] = HOLD_FOREVER;
       for (int bank = 0; bank < NUM_BANKS; bank++)
         refresh_seen_at[pc][bank] = NEVER;
     end
@@ -1555,6 +1557,8 @@
           since = int'(mc_cycle) - refresh_seen_at[pc][bank];
           if (busy_rfcpb > 0 && since < busy_rfcpb + BUSY_CLOSE)
             close_acts[pc]++;
+          if (since < shortest_act[pc])
+            shortest_act[pc] = since;
           refresh_seen_at[pc][bank] = NEVER;
         end
       end
@@ -1589,6 +1593,60 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // rfclow: t_rfcpb below its range, and written while refresh runs
+  // ---------------------------------------------------------------------
+  // A t_rfcpb of 2 or less closes a refreshed bank only until the next row
+  // cycle of its pseudo-channel, so an ACT to that bank must be seen two
+  // cycles after the REFpb, and none earlier. Each value is written while
+  // row misses and refresh run, so REFpbs meet the write, and the timing
+  // checker holds every REFpb to the smaller of the old and the new value
+  // and, once the write has settled, to the new value. The writes go
+  // through the one idle pseudo-channel. t_rrefd is 2, since it also
+  // spaces a REFpb from the next ACT of its own pseudo-channel.
+  localparam int LOW_REFI   = 320;
+  localparam int LOW_RANGE  = 3;
+  localparam int LOW_HIGH   = 40;
+  localparam int LOW_SETTLE = 220;
+  localparam int LOW_PHASE  = 400;
+  localparam int LOW_VALUES [7] = '{2, LOW_HIGH, 1, LOW_HIGH, 0, LOW_RANGE, 2};
+
+  task automatic test_rfclow();
+    deadline_ns = 16000.0;
+    completion_latency_min = 16;
+    completion_latency_max = 30;
+    send_config(0, 2, REG_T_REFI, LOW_REFI);
+    send_config(0, 2, REG_REF_WAKE, 1);
+    send_config(0, 2, REG_REF_URGENT, BUSY_URGENT);
+    send_config(0, 2, REG_T_RREFD, 2);
+    wait_config(600);
+    set_pattern(0, NUM_PCS - 2, PATTERN_MISSES);
+
+    foreach (LOW_VALUES[step]) begin
+      int value;
+      int shortest;
+      value = (LOW_VALUES[step] == 0) ? 1 : LOW_VALUES[step];
+      send_config(NUM_PCS - 1, 2, REG_T_RFCPB, LOW_VALUES[step]);
+      wait_cycles(LOW_SETTLE);
+      for (int pc = 0; pc < NUM_PCS; pc++)
+        shortest_act[pc] = HOLD_FOREVER;
+      wait_cycles(LOW_PHASE);
+
+      // The shortest REFpb to ACT of the same bank over the block
+      shortest = HOLD_FOREVER;
+      for (int pc = 0; pc < NUM_PCS; pc++)
+        if (shortest_act[pc] < shortest)
+          shortest = shortest_act[pc];
+      $display("t_rfcpb written %0d: shortest REFpb to ACT of its bank %0d cycles", LOW_VALUES[step], shortest);
+      if (value < LOW_RANGE && shortest != 2)
+        bench::fail($sformatf("t_rfcpb %0d: shortest REFpb to ACT of its bank is %0d cycles, expected 2",
+                              LOW_VALUES[step], shortest));
+      if (value >= LOW_RANGE && shortest < value)
+        bench::fail($sformatf("t_rfcpb %0d: REFpb to ACT of its bank in %0d cycles", value, shortest));
+    end
+    set_pattern(0, NUM_PCS - 1, PATTERN_NONE);
+  endtask
+
+  // ---------------------------------------------------------------------
   // wakehold: a refresh burst that one pseudo-channel ends late
   // ---------------------------------------------------------------------
   // As a burst begins, WR to every bank of the odd pseudo-channels hold
@@ -1934,6 +1992,7 @@
       "turnaround": test_turnaround();
       "refill":    test_refill();
       "refbusy":   test_refbusy();
+      "rfclow":    test_rfclow();
       "wakehold":  test_wakehold();
       "random":    test_random();
       "timing":    test_timing();
