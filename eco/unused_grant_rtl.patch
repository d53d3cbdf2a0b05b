--- a/rtl/ingress_port.sv	2026-12-21 10:05:07.967978761 +0000
+++ b/rtl/ingress_port.sv	2026-12-21 10:05:08.191971914 +0000
@@ -56,6 +56,7 @@
   logic        is_control;
   logic        in_cell;
   logic        in_control;
+  logic        expected;
   logic        breach;
 
   // register the pins
@@ -139,7 +140,10 @@
   assign control_start = start & is_control;
 
   // count a breach once per cell time
-  assign breach = sampled_running & (in_cell ^ valid_q);
+  // Beat 0 is expected with a grant and only then: a grant left unused is a breach, as
+  // are beats without a grant and missing beats of a cell that started.
+  assign expected = beat0 ? granted : cell_active;
+  assign breach = sampled_running & (expected ^ valid_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
