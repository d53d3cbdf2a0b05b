--- a/model/xbar_ref_pkg.sv
+++ b/model/xbar_ref_pkg.sv
@@ -60,8 +60,22 @@
   localparam int REPLY_DEADLINE = 2;
   localparam int FREE_MARGIN = 3;
 
+  // Counters cleared on read
+  // A read takes the value and clears the counter at the edge that ends phase
+  // 11 of its execute cell time. A breach is counted at the edge after its
+  // first offending beat is on the pins, a discarded cell in the cycle its
+  // decision falls due, and a refused control cell at the edge that ends
+  // phase 1.
+  localparam int COUNTERS = 17;
+  localparam int CLEAR_PHASE = 11;
+  localparam int DECISION_PHASE = 5;
+  localparam int BREACH_TO_COUNT = 1;
+  localparam int REFUSED_PHASE = 1;
+
   typedef bit [31:0] word_t;
 
+  typedef class counter_read;
+
   class ingress_cell;
     int uid;
     int port;
@@ -91,6 +105,7 @@
     word_t beat2_alt[$];
     word_t beat2_free;
     bit unresolved;
+    counter_read read;
 
     function bit same_as(word_t got[BEATS], bit got_eop);
       bit alt_ok;
@@ -110,6 +125,15 @@
       return 1;
     endfunction
 
+    function bit same_but_beat2(word_t got[BEATS], bit got_eop);
+      if (got_eop != eop)
+        return 0;
+      for (int b = 0; b < BEATS; b++)
+        if (b != 2 && got[b] != beats[b])
+          return 0;
+      return 1;
+    endfunction
+
     function string text();
       return $sformatf("uid %0d from %0d beat0 %08h beat1 %08h eop %0d", uid, source, beats[0], beats[1], eop);
     endfunction
@@ -154,6 +178,21 @@
     word_t data;
   endclass
 
+  class counter_event;
+    longint first_edge;
+    longint last_edge;
+    int amount;
+  endclass
+
+  class counter_read;
+    int slot;
+    longint clear_edge;
+    egress_cell reply;
+    bit settled;
+    int taken_min;
+    int taken_max;
+  endclass
+
   class pending_decision;
     longint due;
     ingress_cell item;
@@ -178,7 +217,14 @@
     int ctrl_refused;
     int ingress_errors[PORTS];
     int drops_lo[PORTS];
-    int drops_hi[PORTS];
+
+    // Counter events since the last clear, and reads waiting for their value.
+    // The events are kept by slot in an associative array, because Verilator
+    // loses push_back on a queue in a fixed array of 17.
+    counter_event counter_events[int][$];
+    int counter_base[COUNTERS];
+    counter_read counter_reads[$];
+    counter_read counter_open[COUNTERS];
 
     // Scheduler, pointers per class
     int grant_ptr[2][PORTS];
@@ -243,10 +289,15 @@
       reassembly_cap = 16;
       thr_nrt_cell = 28;
       ctrl_refused = 0;
+      counter_events.delete();
+      for (int c = 0; c < COUNTERS; c++) begin
+        counter_base[c] = 0;
+        counter_open[c] = null;
+      end
+      counter_reads.delete();
       for (int p = 0; p < PORTS; p++) begin
         ingress_errors[p] = 0;
         drops_lo[p] = 0;
-        drops_hi[p] = 0;
         for (int c = 0; c < 2; c++) begin
           grant_ptr[c][p] = 0;
           accept_ptr[c][p] = 0;
@@ -298,6 +349,105 @@
       return value > COUNTER_MAX ? COUNTER_MAX : value;
     endfunction
 
+    // Counters
+
+    function int counter_slot(int addr);
+      if (addr == REG_CTRL_REFUSED)
+        return 0;
+      if (addr >= REG_INGRESS_ERRORS && addr < REG_INGRESS_ERRORS + PORTS)
+        return 1 + addr - REG_INGRESS_ERRORS;
+      if (addr >= REG_OUTPUT_DROPS && addr < REG_OUTPUT_DROPS + PORTS)
+        return 1 + PORTS + addr - REG_OUTPUT_DROPS;
+      return -1;
+    endfunction
+
+    function void count(int slot, longint first_edge, longint last_edge, int amount);
+      counter_event latest = new();
+      latest.first_edge = first_edge;
+      latest.last_edge = last_edge;
+      latest.amount = amount;
+      counter_events[slot].push_back(latest);
+    endfunction
+
+    function int counter_value(int slot, int taken);
+      int value = counter_base[slot];
+      for (int k = 0; k < taken; k++)
+        value = saturate(value + counter_events[slot][k].amount);
+      return value;
+    endfunction
+
+    function void take_events(int slot, int taken);
+      repeat (taken)
+        void'(counter_events[slot].pop_front());
+      counter_base[slot] = 0;
+    endfunction
+
+    // Take the value of each read once every event that may come before its
+    // clear edge is known. An event that may come at either side of the edge
+    // gives a second value, and later reads of that counter wait for the
+    // reply that shows which one was taken.
+    function void settle_reads(longint now);
+      for (int r = 0; r < counter_reads.size(); r++) begin
+        counter_read read = counter_reads[r];
+        int slot = read.slot;
+        int sure = 0;
+        int maybe = 0;
+        if (now <= read.clear_edge || counter_open[slot] != null)
+          continue;
+        foreach (counter_events[slot][k]) begin
+          if (counter_events[slot][k].last_edge < read.clear_edge)
+            sure = k + 1;
+          if (counter_events[slot][k].first_edge < read.clear_edge)
+            maybe = k + 1;
+        end
+        read.reply.beats[2] = counter_value(slot, sure);
+        for (int n = sure + 1; n <= maybe; n++)
+          read.reply.beat2_alt.push_back(counter_value(slot, n));
+        read.taken_min = sure;
+        read.taken_max = maybe;
+        read.settled = 1;
+        if (maybe == sure)
+          take_events(slot, sure);
+        else
+          counter_open[slot] = read;
+        counter_reads.delete(r);
+        r--;
+      end
+    endfunction
+
+    function void counter_reply(counter_read read, word_t got);
+      if (counter_open[read.slot] != read)
+        return;
+      counter_open[read.slot] = null;
+      for (int n = read.taken_min; n <= read.taken_max; n++)
+        if (counter_value(read.slot, n) == got) begin
+          take_events(read.slot, n);
+          return;
+        end
+      take_events(read.slot, read.taken_min);
+    endfunction
+
+    // The bench writes a counter register between the edge that ends cycle
+    // now and the next one
+    function void counter_set(int addr, int value, longint now);
+      int slot = counter_slot(addr);
+      if (counter_open[slot] != null)
+        error($sformatf("bench: counter %0h set while a reply of it is still open", addr));
+      foreach (counter_reads[r])
+        if (counter_reads[r].slot == slot)
+          error($sformatf("bench: counter %0h set while a read of it waits for its clear edge", addr));
+      while (counter_events[slot].size() > 0 && counter_events[slot][0].last_edge <= now)
+        void'(counter_events[slot].pop_front());
+      counter_base[slot] = value;
+    endfunction
+
+    function int first_beat(bit [BEATS-1:0] beats);
+      for (int b = 0; b < BEATS; b++)
+        if (beats[b])
+          return b;
+      return BEATS;
+    endfunction
+
     // iSLIP
 
     function void islip(int slot, bit [15:0] req[PORTS], bit exclude0);
@@ -556,10 +706,12 @@
         item.first_cycle = cell_start(cell_time);
         if (!item.granted || !item.valid[0]) begin
           ingress_errors[p] = saturate(ingress_errors[p] + 1);
+          count(1 + p, item.first_cycle + first_beat(item.valid) + BREACH_TO_COUNT, item.first_cycle + first_beat(item.valid) + BREACH_TO_COUNT, 1);
           continue;
         end
         if (item.valid != '1) begin
           ingress_errors[p] = saturate(ingress_errors[p] + 1);
+          count(1 + p, item.first_cycle + first_beat(~item.valid) + BREACH_TO_COUNT, item.first_cycle + first_beat(~item.valid) + BREACH_TO_COUNT, 1);
           for (int b = 1; b < BEATS; b++)
             if (!item.valid[b])
               item.beats[b] = 0;
@@ -573,7 +725,7 @@
           order_lo++;
         decision = new();
         decision.item = item;
-        decision.due = item.first_cycle + (item.control ? 4 : 5 + item.order_hi);
+        decision.due = item.first_cycle + (item.control ? 4 : DECISION_PHASE + item.order_hi);
         decisions.push_back(decision);
       end
     endfunction
@@ -587,6 +739,7 @@
         else
           arrive(decision.item, now);
       end
+      settle_reads(now);
     endfunction
 
     // Occupancy bounds
@@ -627,9 +780,10 @@
       return 1;
     endfunction
 
-    function void drop(int o, int count_hi_only);
+    // A purge counts the lost cell and the queued cells it frees at one edge
+    function void drop(int o, int queued, ingress_cell item);
       drops_lo[o] = saturate(drops_lo[o] + 1);
-      drops_hi[o] = saturate(drops_hi[o] + 1 + count_hi_only);
+      count(1 + PORTS + o, item.first_cycle + DECISION_PHASE + item.order_lo, item.first_cycle + DECISION_PHASE + item.order_hi, 1 + queued);
     endfunction
 
     // Cells in the reassembly queues of output o. A merged packet that has
@@ -713,7 +867,7 @@
         // A packet that owes its end mark after its input's end-of-packet
         // cell no longer counts as open for a packet of another flow
         if (state[o][i][cls].open && !(state[o][i][cls].owes_eop && state[o][i][cls].ended)) begin
-          drop(o, 0);
+          drop(o, 0, item);
           return;
         end
         packet = state[o][i][cls];
@@ -741,7 +895,7 @@
       packet.ended = item.eop;
 
       if (packet.discarding) begin
-        drop(o, 0);
+        drop(o, 0, item);
         if (item.eop)
           packet.open = 0;
         return;
@@ -749,25 +903,25 @@
 
       // Skip to the end mark that an unmerged packet still owes
       if (packet.owes_eop && !item.eop) begin
-        drop(o, 0);
+        drop(o, 0, item);
         return;
       end
 
       // Per-cell rules, then partial packet discard
       if (cell_lost(o, packet, low, high, now)) begin
         if (packet.entry[ENTRY_MERGE]) begin
-          drop(o, packet.queue.size());
+          drop(o, packet.queue.size(), item);
           packet.queue.delete();
           packet.discarding = 1;
           if (item.eop)
             packet.open = 0;
         end else if (packet.linked == 0) begin
-          drop(o, 0);
+          drop(o, 0, item);
           packet.discarding = 1;
           if (item.eop)
             packet.open = 0;
         end else begin
-          drop(o, 0);
+          drop(o, 0, item);
           packet.owes_eop = 1;
         end
         return;
@@ -832,6 +986,7 @@
         if (reply_maybe && reply_maybe_first <= cell_time - 2)
           error($sformatf("bench: control cell in cell time %0d while the reply buffer state is unknown", cell_time));
         ctrl_refused = saturate(ctrl_refused + 1);
+        count(0, cell_start(cell_time) + REFUSED_PHASE, cell_start(cell_time) + REFUSED_PHASE, 1);
         notes.push_back($sformatf("control cell in cell time %0d refused", cell_time));
         return;
       end
@@ -891,15 +1046,7 @@
             result = reassembly_cap;
           else if (addr == REG_THR_NRT_CELL)
             result = thr_nrt_cell;
-          else if (addr == REG_CTRL_REFUSED)
-            result = ctrl_refused;
-          else if (addr >= REG_INGRESS_ERRORS && addr < REG_INGRESS_ERRORS + PORTS)
-            result = ingress_errors[addr - REG_INGRESS_ERRORS];
-          else if (addr >= REG_OUTPUT_DROPS && addr < REG_OUTPUT_DROPS + PORTS) begin
-            result = drops_lo[addr - REG_OUTPUT_DROPS];
-            if (drops_hi[addr - REG_OUTPUT_DROPS] != drops_lo[addr - REG_OUTPUT_DROPS])
-              alt.push_back(drops_hi[addr - REG_OUTPUT_DROPS]);
-          end else
+          else if (counter_slot(addr) < 0)
             fault = 1;
         end
         OP_PACKET_STATUS:
@@ -923,6 +1070,16 @@
       reply.beats[2] = result;
       reply.beat2_alt = alt;
 
+      // Take a counter at the clear edge of the next cell time
+      if (opcode == OP_REG_READ && !fault && counter_slot(addr) >= 0) begin
+        counter_read read = new();
+        read.slot = counter_slot(addr);
+        read.clear_edge = cell_start(cell_time + 1) + CLEAR_PHASE;
+        read.reply = reply;
+        reply.read = read;
+        counter_reads.push_back(read);
+      end
+
       // Take the packet status in the next two cell times
       if (status) begin
         status_read read = new();
@@ -987,7 +1144,7 @@
       string heads = "";
 
       last_reply = 0;
-      if (o == 0 && reply_waiting && reply_unit.cells[0].same_as(got, got_eop)) begin
+      if (o == 0 && reply_waiting && reply_unit.cells[0].same_but_beat2(got, got_eop)) begin
         if (!reply_maybe)
           error($sformatf("eg0: reply %s left at cycle %0d, but output 0 was never left out of a match for it", reply_unit.cells[0].text(), first_seen));
         reply_crossed(reply_maybe ? reply_maybe_last : reply_cell_time);
@@ -1020,6 +1177,14 @@
             index = u;
           end
         end
+      // Take a reply with wrong data as its own, so that the bench goes on
+      // to its next command
+      foreach (pending[o][u])
+        if (chosen == null && pending[o][u].reply && eligible(o, pending[o][u]) && pending[o][u].cells[0].same_but_beat2(got, got_eop)) begin
+          chosen = pending[o][u];
+          index = u;
+          error($sformatf("eg%0d: reply %s at cycle %0d carries %0d in beat 2, expected %0d%s", o, chosen.cells[0].text(), first_seen, got[2], chosen.cells[0].beats[2], chosen.cells[0].beat2_alt.size() > 0 ? " or another value the interface allows" : ""));
+        end
       if (chosen == null) begin
         error($sformatf("eg%0d: unexpected cell at cycle %0d, beat0 %08h beat1 %08h eop %0d; queue heads:%s", o, first_seen, got[0], got[1], got_eop, heads == "" ? " none" : heads));
         return;
@@ -1065,6 +1230,10 @@
       item = chosen.cells.pop_front();
       if (item.unresolved)
         error($sformatf("eg%0d: status reply %s left at cycle %0d, before the packet status could be taken", o, item.text(), first_seen));
+      if (item.read != null && !item.read.settled)
+        error($sformatf("eg%0d: counter reply %s left at cycle %0d, before its clear edge", o, item.text(), first_seen));
+      else if (item.read != null)
+        counter_reply(item.read, got[2]);
       last_reply = chosen.reply;
       delivered[o]++;
       last_uid = item.uid;
