--- a/model/xbar_ref_pkg.sv
+++ b/model/xbar_ref_pkg.sv
@@ -63,9 +63,9 @@
   // Counters cleared on read
   // A read takes the value and clears the counter at the edge that ends phase
   // 11 of its execute cell time. A breach is counted at the edge after its
-  // first offending beat is on the pins, a discarded cell in the cycle its
-  // decision falls due, and a refused control cell at the edge that ends
-  // phase 1.
+  // first offending beat is on the pins (beat 0 for a grant left unused), a
+  // discarded cell in the cycle its decision falls due, and a refused control
+  // cell at the edge that ends phase 1.
   localparam int COUNTERS = 17;
   localparam int CLEAR_PHASE = 11;
   localparam int DECISION_PHASE = 5;
@@ -225,6 +225,9 @@
     counter_read counter_reads[$];
     counter_read counter_open[COUNTERS];
 
+    // Ports granted for each cell time, as seen at the grant phase before it
+    bit [PORTS-1:0] granted_ports[int];
+
     // Scheduler, pointers per class
     int grant_ptr[2][PORTS];
     int accept_ptr[2][PORTS];
@@ -294,6 +297,7 @@
         counter_open[c] = null;
       end
       counter_reads.delete();
+      granted_ports.delete();
       for (int p = 0; p < PORTS; p++) begin
         ingress_errors[p] = 0;
         drops_lo[p] = 0;
@@ -602,6 +606,9 @@
       bit seen_excluded;
 
       match_count++;
+      granted_ports[cell_time + 1] = '0;
+      for (int p = 0; p < PORTS; p++)
+        granted_ports[cell_time + 1][p] = got[p];
       islip(1, req, 0);
       candidate = reply_waiting && cell_time >= reply_cell_time && reply_slot_free_possibly(cell_time);
       if (!candidate) begin
@@ -689,7 +696,9 @@
       int order_lo = 0;
       int order_hi = 0;
       pending_decision decision;
+      bit [PORTS-1:0] granted = granted_ports.exists(cell_time) ? granted_ports[cell_time] : '0;
 
+      granted_ports.delete(cell_time);
       take_status(cell_time);
 
       while (table_writes.size() > 0 && table_writes[0].apply_cell_time <= cell_time) begin
@@ -699,6 +708,15 @@
 
       for (int p = 0; p < PORTS; p++) begin
         ingress_cell item = cells[p];
+        if (item != null && item.valid != 0 && item.granted != granted[p])
+          error($sformatf("bench: cell of ig%0d in cell time %0d planned %s a grant, but the port was %s", p, cell_time, item.granted ? "under" : "without", granted[p] ? "granted" : "not granted"));
+
+        // A grant without beat 0 is a breach at beat 0, whatever beats follow
+        if (granted[p] && (item == null || !item.valid[0])) begin
+          ingress_errors[p] = saturate(ingress_errors[p] + 1);
+          count(1 + p, cell_start(cell_time) + BREACH_TO_COUNT, cell_start(cell_time) + BREACH_TO_COUNT, 1);
+          continue;
+        end
         if (item == null || item.valid == 0)
           continue;
         item.cell_time = cell_time;
