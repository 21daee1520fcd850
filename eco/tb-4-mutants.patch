--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -2066,6 +2066,165 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // stretch: a running precharge wait meets a timing write
+  // ---------------------------------------------------------------------
+  // Every bank is opened at a raised t_ras, and once every row is open a
+  // write of t_rtp is sent with a row miss to every bank, so the write is
+  // broadcast while the ACT to PRE waits still run and reloads each of
+  // them with the ceiling of the precharge timer. The ceiling is the OR of
+  // the three loads, below twice the longest, so every miss must issue
+  // within STRETCH_LIMIT cycles.
+  localparam int STRETCH_RAS   = 250;
+  localparam int STRETCH_LIMIT = 2 * STRETCH_RAS + 100;
+
+  task automatic test_stretch();
+    int opens [NUM_PCS][NUM_BANKS];
+    int users [NUM_PCS][NUM_BANKS];
+    int sent;
+    int late;
+    deadline_ns = 8000.0;
+    send_config(0, 3, REG_T_RAS, STRETCH_RAS);
+    wait_config(600);
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        opens[pc][bank] = send_tracked(pc, 1'b0, bank, row_of(pc, bank, 0), 1);
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        wait_issued(opens[pc][bank], 400);
+
+    send_config(0, 3, REG_T_RTP, DEF_T_RTP);
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        users[pc][bank] = send_tracked(pc, 1'b0, bank, row_of(pc, bank, 1), 2);
+    sent = int'(mc_cycle);
+    wait_cycles(STRETCH_LIMIT);
+
+    late = 0;
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int bank = 0; bank < NUM_BANKS; bank++) begin
+        int id;
+        id = bench::find_user(users[pc][bank]);
+        if (id < 0 || requests[id].state == REQ_QUEUED) begin
+          late++;
+          bench::fail($sformatf("PC %0d bank %0d: row miss not issued %0d cycles after the t_rtp write", pc, bank,
+                                int'(mc_cycle) - sent));
+        end
+      end
+    $display("stretch: %0d of %0d row misses issued within %0d cycles", NUM_PCS * NUM_BANKS - late,
+             NUM_PCS * NUM_BANKS, STRETCH_LIMIT);
+    wait_drained(2000);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // saturate: refresh debts held at their limit of 8
+  // ---------------------------------------------------------------------
+  // A bank falls due every cycle while the regions sleep, so every debt
+  // reaches 8 in the same stagger order and the region wakes at the first.
+  // A long t_rrefd keeps the other debts at 8 until t_refi is raised
+  // again, and then every bank must see at least 8 REFpb while the debts
+  // are paid off. The first write clears all debts at the default t_refi,
+  // which keeps any bank from reaching its limit a round early.
+  localparam int SATURATE_REFI   = 16;
+  localparam int SATURATE_RREFD  = 40;
+  localparam int SATURATE_RFCPB  = 16;
+  localparam int SATURATE_WINDOW = 500;
+
+  task automatic test_saturate();
+    int counts [NUM_PCS][NUM_BANKS];
+    int bank;
+    int from;
+    deadline_ns = 8000.0;
+    send_config(0, 2, REG_REF_WAKE, 1);
+    wait_config(400);
+    wait_cycles(40);
+
+    send_config(0, 2, REG_T_RREFD, SATURATE_RREFD);
+    send_config(0, 2, REG_T_RFCPB, SATURATE_RFCPB);
+    send_config(0, 2, REG_REF_WAKE, REFRESH_DEBT_MAX);
+    send_config(0, 2, REG_T_REFI, SATURATE_REFI);
+    wait_config(400);
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int b = 0; b < NUM_BANKS; b++)
+        counts[pc][b] = refresh_count[pc][b];
+
+    // The first REFpb marks the wake, and the slow interval goes out at once
+    wait_row_command(0, ROW_REFPB, 600, bank, from);
+    send_config(0, 2, REG_T_REFI, DEF_T_REFI);
+    send_config(0, 2, REG_T_RREFD, 2);
+    wait_cycles(SATURATE_WINDOW);
+
+    for (int pc = 0; pc < NUM_PCS; pc++)
+      for (int b = 0; b < NUM_BANKS; b++)
+        if (refresh_count[pc][b] - counts[pc][b] < REFRESH_DEBT_MAX)
+          bench::fail($sformatf("PC %0d bank %0d: %0d REFpb after every debt reached %0d, expected %0d or more", pc, b,
+                                refresh_count[pc][b] - counts[pc][b], REFRESH_DEBT_MAX, REFRESH_DEBT_MAX));
+    $display("saturate: PC 0 banks 3 and 7 saw %0d and %0d REFpb from cycle %0d", refresh_count[0][3] - counts[0][3],
+             refresh_count[0][7] - counts[0][7], from);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // midround: a reset of noc_clk inside a ring clear round
+  // ---------------------------------------------------------------------
+  // A second reset of noc_clk alone follows the first after a swept
+  // delay, so one of them meets the write side with its odd clear step
+  // out, before or after the read side has echoed it. With no descriptors
+  // every region must sleep through the long reset, and only refresh
+  // wakes it, so every channel but the one that carries the writes must
+  // issue the same REFpb in the same cycles.
+  localparam int MIDROUND_FIRST = 10;
+  localparam int MIDROUND_LAST  = 20;
+  localparam int MIDROUND_HOLD  = 120;
+  localparam int MIDROUND_REFI  = 512;
+
+  function automatic void compare_refresh(int pc, int other, int from, int to);
+    int mine [$];
+    int theirs [$];
+    for (int i = 0; i < refresh_cycles[pc].size(); i++)
+      if (refresh_cycles[pc][i] >= from && refresh_cycles[pc][i] <= to)
+        mine.push_back(16 * refresh_cycles[pc][i] + refresh_banks[pc][i]);
+    for (int i = 0; i < refresh_cycles[other].size(); i++)
+      if (refresh_cycles[other][i] >= from && refresh_cycles[other][i] <= to)
+        theirs.push_back(16 * refresh_cycles[other][i] + refresh_banks[other][i]);
+    if (mine.size() != theirs.size()) begin
+      bench::fail($sformatf("PC %0d: %0d REFpb from cycle %0d to %0d, PC %0d %0d", pc, mine.size(), from, to, other,
+                            theirs.size()));
+      return;
+    end
+    foreach (mine[i])
+      if (mine[i] != theirs[i]) begin
+        bench::fail($sformatf("PC %0d: REFpb to bank %0d in cycle %0d, PC %0d to bank %0d in cycle %0d", pc,
+                              mine[i] % 16, mine[i] / 16, other, theirs[i] % 16, theirs[i] / 16));
+        return;
+      end
+  endfunction
+
+  task automatic test_midround();
+    int from;
+    int refreshes;
+    deadline_ns = 16000.0;
+    send_config(0, 2, REG_T_REFI, MIDROUND_REFI);
+    send_config(0, 2, REG_WAKE_HOLD, 2);
+    wait_config(400);
+    wait_cycles(100);
+
+    from      = int'(mc_cycle);
+    refreshes = row_commands[2][ROW_REFPB];
+    for (int delay = MIDROUND_FIRST; delay <= MIDROUND_LAST; delay++) begin
+      reset_noc(4);
+      wait_noc_cycles(delay);
+      reset_noc(MIDROUND_HOLD);
+      wait_ready(600);
+    end
+    wait_noc_cycles(300);
+    bench::check_credit_levels(0, NUM_CHANNELS - 1, "after resets of noc_clk inside a ring clear round");
+
+    for (int pc = 4; pc < NUM_PCS; pc++)
+      compare_refresh(pc, pc - 2, from, int'(mc_cycle));
+    $display("midround: %0d REFpb of PC 2 compared with channels 2 to 7 from cycle %0d to %0d",
+             row_commands[2][ROW_REFPB] - refreshes, from, int'(mc_cycle));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Test selection
   // ---------------------------------------------------------------------
   string tests [$];
@@ -2109,6 +2268,9 @@
       "slots":     test_slots();
       "pairs":     test_pairs();
       "senders":   test_senders();
+      "stretch":   test_stretch();
+      "saturate":  test_saturate();
+      "midround":  test_midround();
       default:
         bench::fail($sformatf("unknown test %s", name));
     endcase
