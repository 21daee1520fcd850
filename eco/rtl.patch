--- a/rtl/gate_ctrl.sv
+++ b/rtl/gate_ctrl.sv
@@ -34,8 +34,8 @@
   // ---------------------------------------------------------------------
   // Enable register
   // ---------------------------------------------------------------------
-  // Clocked from the balanced tree like every other register, and wired
-  // straight to the gate, so the early gate has the whole cycle for it.
+  // Clocked from the balanced tree like every other register, and wired to
+  // the gate through one OR gate, so the early gate has the cycle for it.
   always_ff @(posedge mc_clk) begin
     if (!rst_n) begin
       enable     <= 1'b1;
@@ -54,9 +54,13 @@
   // ---------------------------------------------------------------------
   // Clock gate
   // ---------------------------------------------------------------------
+  // The partition can launch a command on the edge at which the enable
+  // register falls, and its busy flag rises on that edge. The flag opens
+  // the gate for the next edge, so the slice's output registers take the
+  // command in the cycle after its launch, as they do while awake.
   clock_gate u_gate (
     .clk         (mc_clk),
-    .enable      (enable),
+    .enable      (enable || wake_busy),
     .test_enable (scan_en),
     .gated_clk   (gclk)
   );
