--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -1252,6 +1252,109 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // gate_refresh, gate_precharge: refresh commands on the closing edge
+  // ---------------------------------------------------------------------
+  // Banks fall due one step apart, and the hold is swept over the values
+  // that make it run out on the edge that launches the next bank's refresh
+  // command. Only the pseudo-channel that launches first after a step can
+  // meet that edge, since the other one's launch a cycle later finds the
+  // gate held open by the first.
+  localparam int GATE_REF_STEP = 16;
+  localparam int GATE_PRE_STEP = 64;
+  localparam int GATE_RFCPB    = 48;
+  localparam int GATE_RP       = 24;
+
+  // Row command of op at the pins of pc, seen mid-cycle in the cycle that
+  // the DRAM checker gives it
+  task automatic wait_row_command(int pc, logic [1:0] op, int timeout, output int bank, output int at);
+    int    channel;
+    string name;
+    channel = pc / 2;
+    bank    = -1;
+    at      = NEVER;
+    for (int waited = 0; waited < timeout; waited++) begin
+      @(negedge mc_clk);
+      if (cmd_row_valid[2*channel] === 1'b1 && cmd_row_op[4*channel +: 2] === op
+          && cmd_row_pc[2*channel] === 1'(pc % 2)) begin
+        bank = int'(cmd_row_bank[8*channel +: 4]);
+        at   = int'(mc_cycle);
+        return;
+      end
+    end
+    name = (op == ROW_PRE) ? "PRE" : "REFpb";
+    bench::fail($sformatf("PC %0d: no %s at the pins in %0d cycles", pc, name, timeout));
+  endtask
+
+  // A read to the bank of one of the next refresh commands of pc, so that
+  // its ACT is due at the earliest cycle after that command. The first
+  // command outside its row cycle is taken, else the last of count.
+  task automatic follow_row_command(int pc, logic [1:0] op, int count, int step, int variant);
+    int    bank;
+    int    at;
+    bit    late;
+    string name;
+    string where;
+    late = 1'b0;
+    for (int i = 0; i < count && !late; i++) begin
+      wait_row_command(pc, op, 20 * step, bank, at);
+      if (bank < 0)
+        return;
+      case (pc / 2)
+        0:       late = !g_dram[0].u_check.in_row_cycle(pc % 2, at);
+        default: late = !g_dram[1].u_check.in_row_cycle(pc % 2, at);
+      endcase
+    end
+    send_request(pc, 1'b0, bank, row_of(pc, bank, variant), 9);
+    name  = (op == ROW_PRE) ? "PRE" : "REFpb";
+    where = late ? "outside its row cycle" : "in its row cycle";
+    $display("%s of PC %0d bank %0d in cycle %0d %s, read sent", name, pc, bank, at, where);
+  endtask
+
+  // REFpb on the closing edge, then ACT to its bank t_rfcpb later. With
+  // ref_wake at 1 each bank that falls due wakes the region, which sleeps
+  // again before the next step. PC 0 launches first here.
+  task automatic test_gate_refresh();
+    deadline_ns = 12000.0;
+    send_config(0, 2, REG_REF_WAKE,   1);
+    send_config(0, 2, REG_T_RFCPB,    GATE_RFCPB);
+    send_config(0, 2, REG_T_REFI,     16 * GATE_REF_STEP);
+    for (int hold = GATE_REF_STEP - 5; hold <= GATE_REF_STEP - 2; hold++) begin
+      send_config(0, 2, REG_WAKE_HOLD, hold);
+      wait_config(400);
+      wait_cycles(3 * GATE_REF_STEP);
+      fork
+        follow_row_command(0, ROW_REFPB, 4, GATE_REF_STEP, hold);
+        follow_row_command(3, ROW_REFPB, 4, GATE_REF_STEP, hold);
+      join
+      wait_drained(2000);
+    end
+  endtask
+
+  // Refresh-driven PRE of an open bank on the closing edge, then ACT to it
+  // t_rp later, ahead of the REFpb that waits for the same cycle. Debts
+  // stay under ref_wake, so only the hold bridges one bank's refresh to
+  // the next, and a long hold starts that chain before the swept one is
+  // set. PC 1 launches first here. A late PRE leaves t_rp kept at the
+  // pins, because the bank timer in the region misses the closed edge too.
+  task automatic test_gate_precharge();
+    deadline_ns = 16000.0;
+    send_config(0, 2, REG_T_REFI, 16 * GATE_PRE_STEP);
+    send_config(0, 2, REG_T_RP,   GATE_RP);
+    for (int hold = GATE_PRE_STEP - GATE_RP - 4; hold <= GATE_PRE_STEP - GATE_RP - 3; hold++) begin
+      send_config(0, 2, REG_WAKE_HOLD, 2 * GATE_PRE_STEP);
+      wait_config(400);
+      open_rows(hold % 4);
+      send_config(0, 2, REG_WAKE_HOLD, hold);
+      wait_config(400);
+      fork
+        follow_row_command(0, ROW_PRE, 3, GATE_PRE_STEP, hold % 4 + 1);
+        follow_row_command(3, ROW_PRE, 3, GATE_PRE_STEP, hold % 4 + 1);
+      join
+      wait_drained(2000);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------
   // caps: every channel's cap reached and never exceeded
   // ---------------------------------------------------------------------
   // The first set is lower than the default and is applied over a reset of
@@ -1673,6 +1776,8 @@
       "random":    test_random();
       "timing":    test_timing();
       "refresh":   test_refresh();
+      "gate_refresh":   test_gate_refresh();
+      "gate_precharge": test_gate_precharge();
       "caps":      test_caps();
       "ceiling":   test_ceiling();
       "replay":    test_replay();
--- a/tb/mcs_tb_dram_check.sv
+++ b/tb/mcs_tb_dram_check.sv
@@ -246,13 +246,21 @@
   // ---------------------------------------------------------------------
   // Row bus of the channel
   // ---------------------------------------------------------------------
-  // Row cycles alternate, so a pseudo-channel never issues row commands in
-  // two cycles running. Which parity belongs to which pseudo-channel may
-  // move while a region is gated, since only the spacing reaches the DRAM.
-  function automatic void check_row_cycle(int pc);
+  // Edges count from the first one that samples mc_rst_n high, and the pins
+  // show here the command of the edge before. PC 0 owns the even edges. The
+  // synchronizer, the partition's reset register and the two output
+  // registers take four edges, so the rule at the pins is the partition's.
+  function automatic bit in_row_cycle(int pc, int at);
+    return release_cycle == NEVER || (at - release_cycle - 1) % 2 == pc;
+  endfunction
+
+  function automatic void check_row_cycle(int pc, string command, int bank);
     if (last_row[pc] != NEVER && int'(cycle) - last_row[pc] < 2)
       bench::fail($sformatf("PC %0d row commands in cycles %0d and %0d, row cycles must alternate", 2 * channel + pc,
                             last_row[pc], cycle));
+    if (!in_row_cycle(pc, int'(cycle)))
+      bench::fail($sformatf("%s: issued at edge %0d after the release of mc_rst_n, a row cycle of PC %0d",
+                            where(pc, command, bank), int'(cycle) - release_cycle - 1, 2 * channel + 1 - pc));
     last_row[pc] = int'(cycle);
   endfunction
 
@@ -319,7 +327,7 @@
           check_column(pc, col_op[pc], int'(col_bank[pc*4 +: 4]));
 
       if (row_valid[0] && row_ok) begin
-        check_row_cycle(row_pc_index);
+        check_row_cycle(row_pc_index, op == ROW_ACT ? "ACT" : op == ROW_PRE ? "PRE" : "REFpb", row_bank_index);
         row_commands[2 * channel + row_pc_index][op]++;
         case (op)
           ROW_ACT: check_activate(row_pc_index, row_bank_index);
