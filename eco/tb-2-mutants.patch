--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -1369,6 +1369,267 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // turnaround: RD to WR waits longer than 128 cycles
+  // ---------------------------------------------------------------------
+  // t_rtw is raised to 200, which sets bit 7 in the load of every write
+  // wait. One RD loads the write waits of all four bank groups, and WR row
+  // hits to every group wait behind it, so a wait that ends early lets a
+  // WR through inside t_rtw.
+  localparam int TURN_RTW    = 200;
+  localparam int TURN_ROUNDS = 2;
+
+  task automatic test_turnaround();
+    int first [NUM_PCS];
+    deadline_ns = 6000.0;
+    send_config(0, 3, REG_T_RTW, TURN_RTW);
+    wait_config(600);
+    for (int pc = 0; pc < NUM_PCS; pc++) begin
+      first[pc] = column_commands[pc];
+      for (int group = 0; group < NUM_BANK_GROUPS; group++)
+        send_request(pc, 1'b0, 4 * group, row_of(pc, 4 * group, 0), 0);
+    end
+    wait_drained(1500);
+
+    for (int round = 0; round < TURN_ROUNDS; round++) begin
+      for (int pc = 0; pc < NUM_PCS; pc++) begin
+        int group;
+        group = (pc + round) % NUM_BANK_GROUPS;
+        send_request(pc, 1'b0, 4 * group, row_of(pc, 4 * group, 0), 1 + round);
+        for (int other = 0; other < NUM_BANK_GROUPS; other++)
+          send_request(pc, 1'b1, 4 * other, row_of(pc, 4 * other, 0), 8 + round);
+      end
+      wait_drained(1500);
+    end
+
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      if (column_commands[pc] - first[pc] != NUM_BANK_GROUPS + TURN_ROUNDS * (NUM_BANK_GROUPS + 1))
+        bench::fail($sformatf("PC %0d issued %0d column commands in the turnaround test, expected %0d", pc,
+                              column_commands[pc] - first[pc], NUM_BANK_GROUPS + TURN_ROUNDS * (NUM_BANK_GROUPS + 1)));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // refill: same-address pairs with the older request in the higher entry
+  // ---------------------------------------------------------------------
+  // A pseudo-channel fills entries 0 to the last of a round in arrival
+  // order. Each low entry holds a RD that waits for an ACT at a raised
+  // t_rcd and then leaves. The entry distance above it holds a WR, and the
+  // other entries hold WR fillers, all waiting for t_rtw behind the RD
+  // that issued just before. The RDs sent next take the freed low entries
+  // in order, each to the address of the WR above it, and must wait for
+  // that WR although they are ready at once. Over the rounds every pair
+  // of entries 0 to 14 is taken in every pseudo-channel.
+  localparam int REFILL_LAST    = WINDOW_DEPTH - 2;
+  localparam int REFILL_RTW     = 120;
+  localparam int REFILL_RCD     = 40;
+  localparam int REFILL_BANK    = 0;
+  localparam int FILLER_BANK    = 1;
+  localparam int MISS_BANK      = 2;
+  localparam int REFILL_TRIGGER = 3;
+
+  // Low entries of a round: blocks of distance entries, every other block
+  function automatic bit refill_low(int entry, int distance, int phase);
+    return entry + distance <= REFILL_LAST && (entry / distance) % 2 == phase;
+  endfunction
+
+  task automatic wait_columns(int expected [NUM_PCS], int timeout);
+    bit done;
+    done = 1'b0;
+    for (int waited = 0; waited < timeout && !done; waited++) begin
+      wait_cycles(1);
+      done = 1'b1;
+      for (int pc = 0; pc < NUM_PCS; pc++)
+        if (column_commands[pc] < expected[pc])
+          done = 1'b0;
+    end
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      if (column_commands[pc] != expected[pc])
+        bench::fail($sformatf("PC %0d issued %0d column commands in a refill round, expected %0d", pc,
+                              column_commands[pc], expected[pc]));
+  endtask
+
+  task automatic refill_round(int distance, int phase, int round);
+    int trigger  [NUM_PCS];
+    int leaving  [NUM_PCS];
+    int expected [NUM_PCS];
+    int last;
+    int lows;
+    last = 0;
+    lows = 0;
+    for (int entry = 0; entry <= REFILL_LAST; entry++)
+      if (refill_low(entry, distance, phase)) begin
+        last = entry + distance;
+        lows++;
+      end
+
+    for (int pc = 0; pc < NUM_PCS; pc++) begin
+      expected[pc] = column_commands[pc] + last + lows + 2;
+      trigger[pc]  = send_tracked(pc, 1'b0, REFILL_TRIGGER, row_of(pc, REFILL_TRIGGER, 0), round % 64);
+    end
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      wait_issued(trigger[pc], 200);
+
+    // Entries 0 to last
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int entry = 0; entry <= last; entry++)
+        if (refill_low(entry, distance, phase))
+          leaving[pc] = send_tracked(pc, 1'b0, MISS_BANK, row_of(pc, MISS_BANK, 1 + round % 2), entry);
+        else if (entry >= distance && refill_low(entry - distance, distance, phase))
+          send_request(pc, 1'b1, REFILL_BANK, row_of(pc, REFILL_BANK, 0), 32 + entry);
+        else
+          send_request(pc, 1'b1, FILLER_BANK, row_of(pc, FILLER_BANK, 0), entry);
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      wait_issued(leaving[pc], 400);
+
+    // Younger RDs into the freed entries, lowest first
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int entry = 0; entry <= REFILL_LAST; entry++)
+        if (refill_low(entry, distance, phase))
+          send_request(pc, 1'b0, REFILL_BANK, row_of(pc, REFILL_BANK, 0), 32 + entry + distance);
+    wait_columns(expected, 1000);
+  endtask
+
+  task automatic test_refill();
+    int round;
+    deadline_ns = 20000.0;
+    completion_latency_min = 16;
+    completion_latency_max = 30;
+    send_config(0, 3, REG_T_RTW, REFILL_RTW);
+    send_config(0, 3, REG_T_RCD, REFILL_RCD);
+    wait_config(600);
+    for (int pc = 0; pc < NUM_PCS; pc++) begin
+      strict_order[pc] = 1'b1;
+      for (int bank = 0; bank < NUM_BANK_GROUPS; bank++)
+        send_request(pc, 1'b0, bank, row_of(pc, bank, 0), 0);
+    end
+    wait_drained(1500);
+
+    round = 0;
+    for (int distance = 1; distance <= REFILL_LAST; distance++)
+      for (int phase = 0; phase < 2; phase++)
+        if (distance * phase + distance <= REFILL_LAST) begin
+          refill_round(distance, phase, round);
+          round++;
+        end
+  endtask
+
+  // ---------------------------------------------------------------------
+  // refbusy: ACT to a refreshed bank as soon as t_rfcpb allows
+  // ---------------------------------------------------------------------
+  // Refresh falls due every 20 cycles in each pseudo-channel and closes a
+  // bank at a debt of 2, while row misses to all banks keep requests
+  // waiting for the banks that are refreshed. The pins are watched for an
+  // ACT within BUSY_CLOSE cycles after the end of the REFpb busy time, so
+  // that a busy count that ends early meets a waiting ACT. t_rfcpb of 129
+  // and 41 set bit 5 in the load of the busy count.
+  localparam int BUSY_REFI   = 320;
+  localparam int BUSY_URGENT = 2;
+  localparam int BUSY_WINDOW = 2500;
+  localparam int BUSY_CLOSE  = 24;
+  localparam int BUSY_LEAST  = 4;
+
+  int refresh_seen_at [NUM_PCS][NUM_BANKS];
+  int close_acts      [NUM_PCS];
+  int busy_rfcpb;
+
+  initial begin
+    busy_rfcpb = 0;
+    for (int pc = 0; pc < NUM_PCS; pc++) begin
+      close_acts[pc] = 0;
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        refresh_seen_at[pc][bank] = NEVER;
+    end
+  end
+
+  // ACT after REFpb per bank, at the pins
+  always @(posedge mc_clk) begin
+    for (int channel = 0; channel < NUM_CHANNELS; channel++)
+      if (cmd_row_valid[2 * channel] === 1'b1) begin
+        int pc;
+        int bank;
+        int since;
+        pc   = 2 * channel + int'(cmd_row_pc[2 * channel]);
+        bank = int'(cmd_row_bank[8 * channel +: 4]);
+        if (cmd_row_op[4 * channel +: 2] == ROW_REFPB)
+          refresh_seen_at[pc][bank] = int'(mc_cycle);
+        else if (cmd_row_op[4 * channel +: 2] == ROW_ACT && refresh_seen_at[pc][bank] != NEVER) begin
+          since = int'(mc_cycle) - refresh_seen_at[pc][bank];
+          if (busy_rfcpb > 0 && since < busy_rfcpb + BUSY_CLOSE)
+            close_acts[pc]++;
+          refresh_seen_at[pc][bank] = NEVER;
+        end
+      end
+  end
+
+  task automatic busy_window(int rfcpb);
+    send_config(0, 2, REG_T_RFCPB, rfcpb);
+    wait_config(600);
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      close_acts[pc] = 0;
+    busy_rfcpb = rfcpb;
+    set_pattern(0, NUM_PCS - 1, PATTERN_MISSES);
+    wait_cycles(BUSY_WINDOW);
+    set_pattern(0, NUM_PCS - 1, PATTERN_NONE);
+    wait_drained(3000);
+    busy_rfcpb = 0;
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      if (close_acts[pc] < BUSY_LEAST)
+        bench::fail($sformatf("PC %0d: %0d ACT within %0d cycles of the end of t_rfcpb %0d, expected %0d or more", pc,
+                              close_acts[pc], BUSY_CLOSE, rfcpb, BUSY_LEAST));
+  endtask
+
+  task automatic test_refbusy();
+    deadline_ns = 14000.0;
+    completion_latency_min = 16;
+    completion_latency_max = 30;
+    send_config(0, 2, REG_T_REFI, BUSY_REFI);
+    send_config(0, 2, REG_REF_WAKE, 1);
+    send_config(0, 2, REG_REF_URGENT, BUSY_URGENT);
+    busy_window(129);
+    busy_window(41);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // wakehold: a refresh burst that one pseudo-channel ends late
+  // ---------------------------------------------------------------------
+  // As a burst begins, WR to every bank of the odd pseudo-channels hold
+  // those banks open for t_wrpre, so the even ones clear their debts first.
+  // The odd ones then precharge and refresh their open banks with no other
+  // work to keep the region awake. Every bank owes a refresh when a burst
+  // begins, and the region must stay awake until both pseudo-channels have
+  // cleared their debts, so every bank must see a REFpb within HOLD_WINDOW
+  // cycles. A long t_refi keeps the next wake far from a burst that ends
+  // early.
+  localparam int HOLD_REFI   = 3200;
+  localparam int HOLD_WRPRE  = 120;
+  localparam int HOLD_WINDOW = 800;
+  localparam int HOLD_ROUNDS = 2;
+
+  task automatic test_wakehold();
+    int from;
+    deadline_ns = 16000.0;
+    send_config(0, 2, REG_T_REFI, HOLD_REFI);
+    send_config(0, 2, REG_T_RFCPB, 16);
+    send_config(0, 2, REG_T_RREFD, 2);
+    send_config(0, 2, REG_WAKE_HOLD, 2);
+    send_config(0, 2, REG_T_WRPRE, HOLD_WRPRE);
+    wait_config(400);
+
+    for (int round = 0; round < HOLD_ROUNDS; round++) begin
+      wait_burst_start(HOLD_REFI / 2, 2 * HOLD_REFI);
+      from = int'(mc_cycle) - 2;
+      for (int pc = 1; pc < NUM_PCS; pc += 2)
+        for (int bank = 0; bank < NUM_BANKS; bank++)
+          send_request(pc, 1'b1, bank, row_of(pc, bank, round), 2);
+      wait_cycles(HOLD_WINDOW);
+      for (int pc = 0; pc < NUM_PCS; pc++)
+        for (int bank = 0; bank < NUM_BANKS; bank++)
+          if (last_refresh[pc][bank] < from)
+            bench::fail($sformatf("PC %0d bank %0d: no REFpb in the %0d cycles after a burst began at cycle %0d", pc,
+                                  bank, HOLD_WINDOW, from));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------
   // window: same-address order with the window full
   // ---------------------------------------------------------------------
   // Four addresses in one bank group take random RD and WR, so the ring
@@ -1670,6 +1931,10 @@
       "config":    test_config();
       "order":     test_order();
       "latency":   test_latency();
+      "turnaround": test_turnaround();
+      "refill":    test_refill();
+      "refbusy":   test_refbusy();
+      "wakehold":  test_wakehold();
       "random":    test_random();
       "timing":    test_timing();
       "refresh":   test_refresh();
