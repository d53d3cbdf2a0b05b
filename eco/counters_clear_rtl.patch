--- a/rtl/ctrl_unit.sv
+++ b/rtl/ctrl_unit.sv
@@ -26,6 +26,8 @@
   // counters and packet status read back
   input  logic [7:0][15:0] ingress_errors,
   input  logic [7:0][15:0] output_drops,
+  output logic [7:0]      clear_errors,
+  output logic [7:0]      clear_drops,
   output logic [9:0]      status_flow,
   input  logic [7:0]      status_unmerged,
   input  logic [7:0]      status_merged,
@@ -62,6 +64,9 @@
   logic [9:0]  address;
   logic [31:0] data;
   logic [15:0] ctrl_refused;
+  logic        refused;
+  logic        counter_read;
+  logic        clear_refused;
 
   logic        accept;
   logic        access;
@@ -74,10 +79,15 @@
   // refuse a cell while the reply buffer is in use
   assign accept = control_start & (state == IDLE);
 
+  assign refused = control_start & (state != IDLE);
+
+  // A read clears the counter at the clear edge and loads that edge's own count.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_refused <= '0;
-    end else if (control_start && (state != IDLE) && (ctrl_refused != 16'hFFFF)) begin
+    end else if (clear_refused) begin
+      ctrl_refused <= {15'd0, refused};
+    end else if (refused && (ctrl_refused != 16'hFFFF)) begin
       ctrl_refused <= ctrl_refused + 16'd1;
     end
   end
@@ -138,6 +148,19 @@
   assign table_address = address;
   assign table_wdata = data[22:0];
 
+  // Clear edge of the status counters: the edge that ends phase 11 of the execute cell
+  // time, where the reply's data register takes the counter's value. Only an accepted
+  // register read without error clears, and only the counter that it reads.
+  assign counter_read = (state == EXECUTE) && (phase == 4'd11) && ~error && (opcode == OP_REG_READ);
+  assign clear_refused = counter_read && (address == 10'h008);
+
+  always_comb begin
+    for (int n = 0; n < 8; n++) begin
+      clear_errors[n] = counter_read && (address == 10'h010 + 10'(n));
+      clear_drops[n] = counter_read && (address == 10'h018 + 10'(n));
+    end
+  end
+
   // The output modules compare the flow with their packet states and
   // register the result, which is taken in phase 11 with the table data.
   assign status_flow = address;
--- a/rtl/ingress_port.sv
+++ b/rtl/ingress_port.sv
@@ -36,7 +36,8 @@
   // control cells, port 0 only
   output logic        control_start,
 
-  output logic [15:0] errors
+  output logic [15:0] errors,
+  input  logic        clear_errors
 );
 
   logic [31:0] data_q;
@@ -146,7 +147,10 @@
       errors <= '0;
     end else begin
       breach_seen <= beat0 ? breach : (breach_seen | breach);
-      if (breach && (beat0 || !breach_seen) && (errors != 16'hFFFF)) begin
+      // A read clears the counter at the clear edge and loads that edge's own count.
+      if (clear_errors) begin
+        errors <= {15'd0, breach && (beat0 || !breach_seen)};
+      end else if (breach && (beat0 || !breach_seen) && (errors != 16'hFFFF)) begin
         errors <= errors + 16'd1;
       end
     end
--- a/rtl/out_module.sv
+++ b/rtl/out_module.sv
@@ -33,7 +33,8 @@
   output logic        eg_eop,
   input  logic        eg_ready,
   output logic        reply_slot_free,
-  output logic [15:0] drops
+  output logic [15:0] drops,
+  input  logic        clear_drops
 );
 
   localparam int SW = $clog2(SLOTS);
@@ -446,6 +447,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drops <= '0;
+    end else if (clear_drops) begin
+      // A read clears the counter at the clear edge and loads that edge's own increment,
+      // which is at most SLOTS + 1 and so below the stop at 65535.
+      drops <= 16'(drop_increment);
     end else if (drop_increment != '0) begin
       drops <= (17'(drops) + 17'(drop_increment) > 17'hffff) ? 16'hffff : drops + 16'(drop_increment);
     end
--- a/rtl/xbar.sv
+++ b/rtl/xbar.sv
@@ -141,6 +141,8 @@
   logic [7:0]        control_start;
   logic [7:0][15:0]  ingress_errors;
   logic [7:0][15:0]  output_drops;
+  logic [7:0]        clear_errors;
+  logic [7:0]        clear_drops;
   logic              table_enable;
   logic              table_write;
   logic [9:0]        table_address;
@@ -218,7 +220,8 @@
     .lookup_request (lookup_request[0]),
     .flow_id        (flow_id[0]),
     .control_start  (control_start[0]),
-    .errors         (ingress_errors[0])
+    .errors         (ingress_errors[0]),
+    .clear_errors   (clear_errors[0])
   );
 
   ingress_port #(
@@ -246,7 +249,8 @@
     .lookup_request (lookup_request[1]),
     .flow_id        (flow_id[1]),
     .control_start  (control_start[1]),
-    .errors         (ingress_errors[1])
+    .errors         (ingress_errors[1]),
+    .clear_errors   (clear_errors[1])
   );
 
   ingress_port #(
@@ -274,7 +278,8 @@
     .lookup_request (lookup_request[2]),
     .flow_id        (flow_id[2]),
     .control_start  (control_start[2]),
-    .errors         (ingress_errors[2])
+    .errors         (ingress_errors[2]),
+    .clear_errors   (clear_errors[2])
   );
 
   ingress_port #(
@@ -302,7 +307,8 @@
     .lookup_request (lookup_request[3]),
     .flow_id        (flow_id[3]),
     .control_start  (control_start[3]),
-    .errors         (ingress_errors[3])
+    .errors         (ingress_errors[3]),
+    .clear_errors   (clear_errors[3])
   );
 
   ingress_port #(
@@ -330,7 +336,8 @@
     .lookup_request (lookup_request[4]),
     .flow_id        (flow_id[4]),
     .control_start  (control_start[4]),
-    .errors         (ingress_errors[4])
+    .errors         (ingress_errors[4]),
+    .clear_errors   (clear_errors[4])
   );
 
   ingress_port #(
@@ -358,7 +365,8 @@
     .lookup_request (lookup_request[5]),
     .flow_id        (flow_id[5]),
     .control_start  (control_start[5]),
-    .errors         (ingress_errors[5])
+    .errors         (ingress_errors[5]),
+    .clear_errors   (clear_errors[5])
   );
 
   ingress_port #(
@@ -386,7 +394,8 @@
     .lookup_request (lookup_request[6]),
     .flow_id        (flow_id[6]),
     .control_start  (control_start[6]),
-    .errors         (ingress_errors[6])
+    .errors         (ingress_errors[6]),
+    .clear_errors   (clear_errors[6])
   );
 
   ingress_port #(
@@ -414,7 +423,8 @@
     .lookup_request (lookup_request[7]),
     .flow_id        (flow_id[7]),
     .control_start  (control_start[7]),
-    .errors         (ingress_errors[7])
+    .errors         (ingress_errors[7]),
+    .clear_errors   (clear_errors[7])
   );
 
   // scheduler
@@ -488,6 +498,8 @@
     .reply_data      (reply_data),
     .ingress_errors  (ingress_errors),
     .output_drops    (output_drops),
+    .clear_errors    (clear_errors),
+    .clear_drops     (clear_drops),
     .status_flow     (status_flow),
     .status_unmerged (status_unmerged),
     .status_merged   (status_merged),
@@ -535,7 +547,8 @@
     .eg_eop            (eg0_eop),
     .eg_ready          (eg0_ready),
     .reply_slot_free   (reply_slot_free),
-    .drops             (output_drops[0])
+    .drops             (output_drops[0]),
+    .clear_drops       (clear_drops[0])
   );
 
   out_module #(
@@ -571,7 +584,8 @@
     .eg_eop            (eg1_eop),
     .eg_ready          (eg1_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[1])
+    .drops             (output_drops[1]),
+    .clear_drops       (clear_drops[1])
   );
 
   out_module #(
@@ -607,7 +621,8 @@
     .eg_eop            (eg2_eop),
     .eg_ready          (eg2_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[2])
+    .drops             (output_drops[2]),
+    .clear_drops       (clear_drops[2])
   );
 
   out_module #(
@@ -643,7 +658,8 @@
     .eg_eop            (eg3_eop),
     .eg_ready          (eg3_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[3])
+    .drops             (output_drops[3]),
+    .clear_drops       (clear_drops[3])
   );
 
   out_module #(
@@ -679,7 +695,8 @@
     .eg_eop            (eg4_eop),
     .eg_ready          (eg4_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[4])
+    .drops             (output_drops[4]),
+    .clear_drops       (clear_drops[4])
   );
 
   out_module #(
@@ -715,7 +732,8 @@
     .eg_eop            (eg5_eop),
     .eg_ready          (eg5_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[5])
+    .drops             (output_drops[5]),
+    .clear_drops       (clear_drops[5])
   );
 
   out_module #(
@@ -751,7 +769,8 @@
     .eg_eop            (eg6_eop),
     .eg_ready          (eg6_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[6])
+    .drops             (output_drops[6]),
+    .clear_drops       (clear_drops[6])
   );
 
   out_module #(
@@ -787,7 +806,8 @@
     .eg_eop            (eg7_eop),
     .eg_ready          (eg7_ready),
     .reply_slot_free   (),
-    .drops             (output_drops[7])
+    .drops             (output_drops[7]),
+    .clear_drops       (clear_drops[7])
   );
 
 endmodule
