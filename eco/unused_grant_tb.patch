--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -173,6 +173,8 @@
   int current_cell_time = -1;
   bit raw_drive = 0;
   int grants_seen [PORTS][PORTS][2];
+  bit granted_for [PORTS][int];
+  int last_grant [PORTS];
 
   // Counter reads and the bench's own count of counter events since reset
   int read_sum [int];
@@ -180,6 +182,7 @@
   int own_crossed [PORTS];
   int own_controls;
   int own_replies;
+  int own_unused;
   int delivered_base [PORTS];
 
   // Counter register deposit, served by a module bound into the bench
@@ -490,6 +493,8 @@
     for (int p = 0; p < PORTS; p++)
       if (got[p]) begin
         grants_seen[p][got_out[p]][got_rt[p] ? RT : NRT]++;
+        granted_for[p][cell_time + 1] = 1;
+        last_grant[p] = cell_time + 1;
         serve_grant(p, got_out[p], got_rt[p], cell_time + 1);
       end
   endfunction
@@ -502,15 +507,23 @@
       req_sampled[p] = ig_req[p];
       if (plan[p].exists(cell_time - 1))
         plan[p].delete(cell_time - 1);
-      if (cells[p] != null)
-        count_cell(p, cells[p]);
+      count_cell(p, cells[p], granted_for[p].exists(cell_time));
+      granted_for[p].delete(cell_time);
     end
     model.begin_cell_time(cell_time, cells);
   endfunction
 
-  // Count breaches, cells that reach an output and control cells as they start
-  function automatic void count_cell(int port, ingress_cell item);
-    if (item.valid == 0)
+  // Count breaches, cells that reach an output and control cells as they start.
+  // A grant left unused is a breach of its port, because it takes a cell time of
+  // its output from every other input. It used to count nothing, so the grants
+  // seen are counted here whether a cell was planned under them or not.
+  function automatic void count_cell(int port, ingress_cell item, bit granted);
+    if (granted && (item == null || !item.valid[0])) begin
+      own_breaches[port]++;
+      own_unused++;
+      return;
+    end
+    if (item == null || item.valid == 0)
       return;
     if (!item.granted || !item.valid[0]) begin
       own_breaches[port]++;
@@ -538,6 +551,7 @@
     read_sum.delete();
     own_controls = 0;
     own_replies = 0;
+    own_unused = 0;
     for (int p = 0; p < PORTS; p++) begin
       own_breaches[p] = 0;
       own_crossed[p] = 0;
@@ -567,6 +581,10 @@
             valid = 1;
             data = item.beats[beat];
             eop = beat == 0 ? item.eop : random_word() % 2;
+          end else if (item.valid == 0) begin
+            // Show the cell that a port holds back under its grant
+            data = item.beats[beat];
+            eop = item.eop;
           end else begin
             data = random_word();
             eop = random_word() % 2;
@@ -644,6 +662,8 @@
         for (int c = 0; c < 2; c++)
           voq[p][o][c].delete();
       plan[p].delete();
+      granted_for[p].delete();
+      last_grant[p] = -1;
       req_extra[p] = 0;
       eg_beat[p] = 0;
       eg_seen[p] = 0;
@@ -2474,6 +2494,10 @@
   endfunction
 
   task automatic run_counter_poll();
+    poll_counters(250, 0);
+  endtask
+
+  task automatic poll_counters(int cell_times, bit unused);
     ingress_cell first = null;
     int polls = 0;
     int pairs = 0;
@@ -2487,11 +2511,13 @@
     end
 
     // Poll in phase 10, after the grants
-    note("random traffic with breaches and discards, counters polled at random");
+    note($sformatf("random traffic with breaches%s and discards, counters polled at random", unused ? ", grants left unused" : ""));
     while ((now - first_phase0) % CELL_CYCLES != 10)
       @(negedge clk);
-    for (int t = 0; t < 250; t++) begin
+    for (int t = 0; t < cell_times; t++) begin
       poll_traffic();
+      if (unused)
+        unused_traffic();
       if (first != null) begin
         if (plan[0].exists(current_cell_time + 1) && plan[0][current_cell_time + 1] == first) begin
           int addr = counter_address(pick(COUNTERS));
@@ -2508,12 +2534,12 @@
           first = null;
       end
       if (t % 50 == 0)
-        note($sformatf("cell time %0d of 250, %0d cells out, %0d polls", t, cells_out, polls));
+        note($sformatf("cell time %0d of %0d, %0d cells out, %0d polls", t, cell_times, cells_out, polls));
       wait_cells(1);
     end
     set_ready(0);
     drain();
-    note($sformatf("%0d polls, %0d of them followed by a refused cell", polls, pairs));
+    note($sformatf("%0d polls, %0d of them followed by a refused cell, %0d grants left unused", polls, pairs, own_unused));
     check_read_sums("reads since reset");
   endtask
 
@@ -2667,6 +2693,295 @@
     fork run_counter_poll(); join
   endtask
 
+  // Grants left unused
+
+  localparam int UNUSED_FLOW = 910;
+
+  function automatic int port_grants(int port);
+    int total = 0;
+    for (int o = 0; o < PORTS; o++)
+      for (int c = 0; c < 2; c++)
+        total += grants_seen[port][o][c];
+    return total;
+  endfunction
+
+  // Request without a cell until each port has taken counts[p] grants. The
+  // request drops in the cycle after the last grant, long before the next
+  // snapshot in phase 0. The limit allows for the table clear after a reset.
+  task automatic request_grants(bit [15:0] wanted [PORTS], int counts [PORTS]);
+    int start [PORTS];
+    int waiting;
+    longint limit = now + CLEAR_CYCLES + 64 * CELL_CYCLES;
+
+    for (int p = 0; p < PORTS; p++) begin
+      start[p] = port_grants(p);
+      if (counts[p] > 0)
+        req_extra[p] = wanted[p];
+    end
+    do begin
+      @(negedge clk);
+      waiting = 0;
+      for (int p = 0; p < PORTS; p++)
+        if (port_grants(p) - start[p] >= counts[p])
+          req_extra[p] = 0;
+        else
+          waiting++;
+    end while (waiting > 0 && now < limit);
+    if (waiting > 0) begin
+      fail($sformatf("case setup: %0d ports still wait for their grants", waiting));
+      for (int p = 0; p < PORTS; p++)
+        req_extra[p] = 0;
+    end
+  endtask
+
+  // Leave the grants unused and check that no port took more than planned
+  task automatic leave_grants(bit [15:0] wanted [PORTS], int counts [PORTS]);
+    int start [PORTS];
+    for (int p = 0; p < PORTS; p++)
+      start[p] = port_grants(p);
+    request_grants(wanted, counts);
+    wait_cells(2);
+    for (int p = 0; p < PORTS; p++)
+      if (port_grants(p) - start[p] != counts[p])
+        fail($sformatf("case setup: ig%0d took %0d grants, %0d planned", p, port_grants(p) - start[p], counts[p]));
+  endtask
+
+  // A cell that its port holds back under the grant: the pins carry its beats
+  // with igN_valid low
+  function automatic ingress_cell held_cell(int port, int flow);
+    ingress_cell item = new_cell(port, flow, 1, 0, 0);
+    item.valid = 0;
+    return item;
+  endfunction
+
+  function automatic void data_sent(output int sent [PORTS]);
+    for (int o = 0; o < PORTS; o++)
+      sent[o] = data_cells[o];
+  endfunction
+
+  function automatic void expect_cells(int sent [PORTS], int added [PORTS], string what);
+    for (int o = 0; o < PORTS; o++)
+      if (data_cells[o] - sent[o] != added[o])
+        fail($sformatf("%s: eg%0d sent %0d data cells, expected %0d", what, o, data_cells[o] - sent[o], added[o]));
+  endfunction
+
+  task automatic expect_breaches(int counts [PORTS], string what);
+    for (int p = 0; p < PORTS; p++)
+      expect_counter(REG_INGRESS_ERRORS + p, counts[p], what);
+  endtask
+
+  task automatic run_unused_grant();
+    bit [15:0] wanted [PORTS];
+    int none [PORTS] = '{default: 0};
+    int once [PORTS] = '{default: 1};
+    int counts [PORTS];
+    int sent [PORTS];
+
+    // Each port asks for an output of its own, in either class
+    note("ig0 to ig7 each leave one grant unused");
+    for (int p = 0; p < PORTS; p++) begin
+      wanted[p] = 16'h1 << ((p + 1) % PORTS + (p % 2 == 0 ? 0 : PORTS));
+      counts[p] = p + 1;
+    end
+    data_sent(sent);
+    leave_grants(wanted, once);
+    expect_cells(sent, none, "one grant left unused");
+    expect_breaches(once, "one grant left unused");
+
+    note("ig0 to ig7 leave 1 to 8 grants in a row unused");
+    data_sent(sent);
+    leave_grants(wanted, counts);
+    expect_cells(sent, none, "grants in a row left unused");
+    expect_breaches(counts, "grants in a row left unused");
+  endtask
+
+  task automatic run_unused_control();
+    bit [15:0] wanted [PORTS] = '{default: 0};
+    int counts [PORTS] = '{default: 0};
+    ingress_cell item;
+    int replies;
+
+    // Hold back a table write under one grant and read ig0's counter under
+    // the next, which the free reply buffer accepts
+    note("ig0 leaves a grant unused with a table write on its pins, the reply buffer free");
+    expect_counter(REG_CTRL_REFUSED, 0, "before the held control cell");
+    item = held_cell(0, CTRL_FLOW);
+    item.beats[1] = {4'(OP_TABLE_WRITE), 12'h5a5, 6'd0, 10'(UNUSED_FLOW)};
+    item.beats[2] = 32'h0040_0910;
+    replies = replies_seen;
+    voq[0][ctrl_out][RT].push_back(item);
+    start_read(REG_INGRESS_ERRORS);
+    if (!plan[0].exists(read_time - 1) || plan[0][read_time - 1] != item)
+      fail("case setup: the held control cell was not granted in the cell time before the read");
+    expect_read(1, "control cell held back under a grant");
+    if (replies_seen != replies + 1)
+      fail($sformatf("held control cell: %0d replies, expected only the read's", replies_seen - replies));
+    expect_counter(REG_INGRESS_ERRORS, 0, "next read");
+    expect_counter(REG_CTRL_REFUSED, 0, "after the held control cell");
+    control(OP_TABLE_READ, UNUSED_FLOW, 0);
+    if (reply_beat2 != 0)
+      fail($sformatf("held control cell: table entry %0d reads %08h, expected 0", UNUSED_FLOW, reply_beat2));
+
+    note("ig0 leaves a non-real-time grant of eg0 unused with zeros on its pins");
+    wanted[0] = 16'h1 << PORTS;
+    counts[0] = 1;
+    leave_grants(wanted, counts);
+    expect_counter(REG_INGRESS_ERRORS, 1, "grant of eg0 left unused");
+    expect_counter(REG_CTRL_REFUSED, 0, "grant of eg0 left unused");
+  endtask
+
+  // Kept as a regression: xbar_eco2 counts these once as well, at the first
+  // beat sent instead of beat 0
+  task automatic run_unused_beats();
+    bit [15:0] masks [PORTS] = '{16'hfffe, 16'h0002, 16'h8000, 16'h0ff0, 16'haaaa, 16'h5554, 16'h7ffe, 16'h0400};
+    int none [PORTS] = '{default: 0};
+    int twice [PORTS] = '{default: 2};
+    int sent [PORTS];
+    ingress_cell item;
+
+    note("ig0 to ig7 leave beat 0 of two grants unused and send some of beats 1 to 15");
+    data_sent(sent);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < 2; k++) begin
+        item = new_cell(p, UNUSED_FLOW, 1, 0, 0);
+        item.valid = k == 0 ? masks[p] : masks[(p + 3) % PORTS];
+        voq[p][(p + 3) % PORTS][RT].push_back(item);
+      end
+    wait_sent();
+    drain();
+    expect_cells(sent, none, "beats after a grant left unused");
+    expect_breaches(twice, "beats after a grant left unused");
+  endtask
+
+  // Reset in mid-traffic. Under the first grant after it, ig0 reads ig3's
+  // counter and ig1 to ig7 leave their grants unused.
+  task automatic run_unused_reset();
+    bit [15:0] wanted [PORTS];
+    int counts [PORTS] = '{default: 1};
+    int after [PORTS] = '{default: 1};
+
+    random_flows();
+    throttle = 1;
+    note("traffic with breaches and discards before the reset");
+    random_traffic(20, 80, 1);
+    note("reset in mid-traffic");
+    apply_reset(3);
+
+    read_cell = control_cell(OP_REG_READ, pick(4096), REG_INGRESS_ERRORS + 3, 0);
+    voq[0][ctrl_out][RT].push_back(read_cell);
+    timed_cells.delete();
+    wanted[0] = 0;
+    counts[0] = 0;
+    for (int p = 1; p < PORTS; p++)
+      wanted[p] = 16'h1 << (p - 1 + (p % 2 == 0 ? 0 : PORTS));
+    request_grants(wanted, counts);
+    if (!plan[0].exists(1) || plan[0][1] != read_cell)
+      fail("the read did not start under the first grant after reset");
+    for (int p = 1; p < PORTS; p++)
+      if (last_grant[p] != 1)
+        fail($sformatf("case setup: the grant of ig%0d is for cell time %0d, not the first after reset", p, last_grant[p]));
+    read_time = 1;
+    expect_read(1, "read of ig3 under the first grant after reset");
+    after[0] = 0;
+    after[3] = 0;
+    expect_breaches(after, "after the first grant");
+  endtask
+
+  // A grant left unused in the execute cell time of a read of its port's
+  // counter is counted at beat 0, so the read takes it, also where the port
+  // sends beat 10 (at the clear edge) or beat 11 (after it)
+  task automatic run_unused_read();
+    int none [PORTS] = '{default: 0};
+    int counts [PORTS];
+    bit [15:0] masks [2] = '{16'h0400, 16'h0800};
+    ingress_cell item;
+
+    table_write(FILL_FLOW, 1, 1, 0, 20'h0c901);
+    for (int p = 0; p < PORTS; p++) begin
+      note($sformatf("ig%0d leaves a grant unused in the execute cell time of a read of its counter", p));
+      counts = none;
+      counts[p] = 2;
+      add_breaches(counts);
+      start_read(REG_INGRESS_ERRORS + p);
+      timed_push(held_cell(p, FILL_FLOW), (p + 2) % PORTS);
+      expect_read(3, "grant left unused in the execute cell time");
+      expect_counter(REG_INGRESS_ERRORS + p, 0, "next read");
+    end
+
+    foreach (masks[k]) begin
+      note($sformatf("ig4 leaves beat 0 of a grant unused and sends beat %0d in the execute cell time", 10 + k));
+      counts = none;
+      counts[4] = 2;
+      add_breaches(counts);
+      start_read(REG_INGRESS_ERRORS + 4);
+      item = new_cell(4, FILL_FLOW, 1, 0, 0);
+      item.valid = masks[k];
+      timed_push(item, 6);
+      expect_read(3, $sformatf("grant left unused with beat %0d in the execute cell time", 10 + k));
+      expect_counter(REG_INGRESS_ERRORS + 4, 0, "next read");
+    end
+  endtask
+
+  // Queue cells that their ports hold back under the grant. A port with beats
+  // planned two cell times ahead is skipped, because its next grant could fall
+  // on them. Port 0 and the polls' output take non-real-time cells alone, as
+  // in poll_traffic.
+  function automatic void unused_traffic();
+    for (int i = 0; i < PORTS; i++)
+      if (!plan[i].exists(current_cell_time + 2) && pick(12) == 0) begin
+        int out = pick(PORTS);
+        ingress_cell item = held_cell(i, FILL_FLOW);
+        if (pick(3) == 0)
+          item.valid = 16'(random_word()) & 16'hfffe;
+        voq[i][out][i == 0 || out == ctrl_out ? NRT : pick(2)].push_back(item);
+      end
+  endfunction
+
+  task automatic run_unused_poll();
+    poll_counters(160, 1);
+  endtask
+
+  // Kept as a regression: used grants and idle cell times count nothing, and
+  // beats without a grant count once, as in xbar_eco2
+  task automatic run_used_grant();
+    int none [PORTS] = '{default: 0};
+    int once [PORTS] = '{default: 1};
+    int three [PORTS] = '{default: 3};
+    int sent [PORTS];
+
+    table_write(UNUSED_FLOW, 1, 1, 0, 20'h0c910);
+    note("ig0 to ig7 use every grant, then stay idle");
+    data_sent(sent);
+    for (int p = 0; p < PORTS; p++)
+      push_packet(p, (p + 5) % PORTS, RT, UNUSED_FLOW, 3);
+    wait_sent();
+    wait_cells(4);
+    drain();
+    expect_cells(sent, three, "used grants");
+    expect_breaches(none, "used grants and idle cell times");
+
+    note("ig0 to ig7 send beats without a grant");
+    add_breaches(once);
+    expect_breaches(once, "beats without a grant");
+  endtask
+
+  // Cases of the unused grant, one after another, each from a reset
+  task automatic run_unused();
+    fork run_unused_grant(); join
+    restart_case("unused_control");
+    fork run_unused_control(); join
+    restart_case("unused_beats");
+    fork run_unused_beats(); join
+    restart_case("unused_reset");
+    fork run_unused_reset(); join
+    restart_case("unused_read");
+    fork run_unused_read(); join
+    restart_case("unused_poll");
+    fork run_unused_poll(); join
+    restart_case("used_grant");
+    fork run_used_grant(); join
+  endtask
+
   // Run selection
   initial begin
     model = new();
@@ -2703,7 +3018,11 @@
         restart_case("counter_clear");
         fork run_counters(); join
       end
-      "breach": fork run_breach(); join
+      "breach": begin
+        fork run_breach(); join
+        restart_case("unused_grant");
+        fork run_unused(); join
+      end
       "models": fork run_models(); join
       "backpressure": fork run_backpressure(); join
       "reset": fork run_reset(); join
@@ -2720,6 +3039,14 @@
       "counter_poll": fork run_counter_poll(); join
       "counter_reset": fork run_counter_reset(); join
       "counter_stop": fork run_counter_stop(); join
+      "unused": fork run_unused(); join
+      "unused_grant": fork run_unused_grant(); join
+      "unused_control": fork run_unused_control(); join
+      "unused_beats": fork run_unused_beats(); join
+      "unused_reset": fork run_unused_reset(); join
+      "unused_read": fork run_unused_read(); join
+      "unused_poll": fork run_unused_poll(); join
+      "used_grant": fork run_used_grant(); join
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
