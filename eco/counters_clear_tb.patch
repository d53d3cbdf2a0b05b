--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -174,6 +174,21 @@
   bit raw_drive = 0;
   int grants_seen [PORTS][PORTS][2];
 
+  // Counter reads and the bench's own count of counter events since reset
+  int read_sum [int];
+  int own_breaches [PORTS];
+  int own_crossed [PORTS];
+  int own_controls;
+  int own_replies;
+  int delivered_base [PORTS];
+
+  // Counter register deposit, served by a module bound into the bench
+  int deposit_request;
+  int deposit_address;
+  int deposit_value;
+  int deposit_done;
+  bit deposit_ready;
+
   // Packet order on one watched label
   int watch_out = -1;
   int watch_label = -1;
@@ -393,6 +408,7 @@
             replies_seen++;
             reply_beat1 = eg_got[o][1];
             reply_beat2 = eg_got[o][2];
+            count_reply(eg_got[o][1], eg_got[o][2]);
           end else
             data_cells[o]++;
           seen_at[model.last_uid] = eg_first_seen[o];
@@ -486,10 +502,49 @@
       req_sampled[p] = ig_req[p];
       if (plan[p].exists(cell_time - 1))
         plan[p].delete(cell_time - 1);
+      if (cells[p] != null)
+        count_cell(p, cells[p]);
     end
     model.begin_cell_time(cell_time, cells);
   endfunction
 
+  // Count breaches, cells that reach an output and control cells as they start
+  function automatic void count_cell(int port, ingress_cell item);
+    if (item.valid == 0)
+      return;
+    if (!item.granted || !item.valid[0]) begin
+      own_breaches[port]++;
+      return;
+    end
+    if (item.valid != '1)
+      own_breaches[port]++;
+    if (port == 0 && item.flow() == CTRL_FLOW)
+      own_controls++;
+    else
+      own_crossed[item.out]++;
+  endfunction
+
+  function automatic void count_reply(word_t beat1, word_t beat2);
+    int addr = int'(beat1[9:0]);
+    own_replies++;
+    if (beat1[31:28] == OP_REG_READ && !beat1[15] && model.counter_slot(addr) >= 0) begin
+      if (!read_sum.exists(addr))
+        read_sum[addr] = 0;
+      read_sum[addr] += int'(beat2);
+    end
+  endfunction
+
+  function automatic void clear_counts();
+    read_sum.delete();
+    own_controls = 0;
+    own_replies = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      own_breaches[p] = 0;
+      own_crossed[p] = 0;
+      delivered_base[p] = data_cells[p];
+    end
+  endfunction
+
   // Pin drive for the next cycle
 
   function automatic void drive_next();
@@ -601,6 +656,7 @@
     current_cell_time = -1;
     replies_seen = 0;
     controls_pushed = 0;
+    clear_counts();
   endfunction
 
   // Assert rst_n in the middle of a cycle and release it on a falling edge
@@ -1264,8 +1320,9 @@
   task automatic expect_drops(int out, word_t earlier, int added, string what);
     word_t value;
     read_value(REG_OUTPUT_DROPS + out, value);
-    if (value != earlier + added)
-      fail($sformatf("%s: output_drops of eg%0d went from %0d to %0d, expected %0d", what, out, earlier, value, earlier + added));
+    // The read before the case cleared the counter
+    if (value != added)
+      fail($sformatf("%s: output_drops of eg%0d read %0d after %0d at the read before, expected %0d", what, out, value, earlier, added));
     else
       note($sformatf("%s: eg%0d counted %0d discarded cells", what, out, added));
   endtask
@@ -2215,6 +2272,543 @@
     fork run_lost_end(); join
   endtask
 
+  // Counters cleared on read
+
+  localparam int UNKNOWN_FLOW = 900;
+  localparam int FILL_FLOW = 901;
+  localparam int PURGE_FLOW = 902;
+  localparam int EDGE_OUT = 5;
+
+  ingress_cell read_cell;
+  int read_time;
+  ingress_cell timed_cells [$];
+
+  function automatic int counter_address(int slot);
+    if (slot == 0)
+      return REG_CTRL_REFUSED;
+    return slot <= PORTS ? REG_INGRESS_ERRORS + slot - 1 : REG_OUTPUT_DROPS + slot - 1 - PORTS;
+  endfunction
+
+  function automatic string counter_name(int addr);
+    if (addr == REG_CTRL_REFUSED)
+      return "ctrl_refused";
+    if (addr < REG_OUTPUT_DROPS)
+      return $sformatf("ingress_errors of ig%0d", addr - REG_INGRESS_ERRORS);
+    return $sformatf("output_drops of eg%0d", addr - REG_OUTPUT_DROPS);
+  endfunction
+
+  task automatic expect_counter(int addr, int expected, string what);
+    word_t value;
+    read_value(addr, value);
+    if (value != expected)
+      fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(addr), value, expected));
+    else
+      note($sformatf("%s: %s read %0d", what, counter_name(addr), value));
+  endtask
+
+  task automatic expect_counters(int expected [COUNTERS], string what, bit reverse = 0);
+    for (int k = 0; k < COUNTERS; k++) begin
+      int c = reverse ? COUNTERS - 1 - k : k;
+      expect_counter(counter_address(c), expected[c], what);
+    end
+  endtask
+
+  // Send beats without a grant, one breach for each port and cell time
+  task automatic add_breaches(int counts [PORTS]);
+    int most = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int k = 0; k < counts[p]; k++) begin
+        ingress_cell item = new_cell(p, FILL_FLOW, 1, 0, 0);
+        item.valid = 16'h1 << (k % BEATS);
+        plan[p][current_cell_time + 2 + k] = item;
+      end
+      if (counts[p] > most)
+        most = counts[p];
+    end
+    wait_cells(most + 3);
+  endtask
+
+  // Send single cells of an unknown flow, each discarded at its output
+  task automatic add_drops(int counts [PORTS]);
+    for (int o = 0; o < PORTS; o++)
+      for (int k = 0; k < counts[o]; k++)
+        push_packet((o + 1 + k) % PORTS, o, NRT, UNKNOWN_FLOW, 1);
+    wait_sent();
+  endtask
+
+  // Send a register read and return at its grant. Cells queued before the
+  // next phase 0 start in its execute cell time.
+  task automatic start_read(int addr);
+    longint limit = now + 2000;
+    bit found = 0;
+    read_cell = control_cell(OP_REG_READ, pick(4096), addr, 0);
+    voq[0][ctrl_out][RT].push_back(read_cell);
+    timed_cells.delete();
+    while (!found && now < limit) begin
+      @(negedge clk);
+      foreach (plan[0][t])
+        if (plan[0][t] == read_cell) begin
+          found = 1;
+          read_time = t;
+        end
+    end
+    if (!found)
+      fail($sformatf("read of register %0h never granted", addr));
+  endtask
+
+  // Queue a cell that must start in the execute cell time of the read
+  function automatic void timed_push(ingress_cell item, int out);
+    voq[item.port][out][RT].push_back(item);
+    timed_cells.push_back(item);
+  endfunction
+
+  function automatic ingress_cell timed_cell(int port, int out, int flow);
+    ingress_cell item = new_cell(port, flow, 1, 0, 0);
+    timed_push(item, out);
+    return item;
+  endfunction
+
+  // Plan beats without a grant in the execute cell time of the read
+  function automatic void timed_breach(int port, bit [15:0] mask);
+    ingress_cell item = new_cell(port, FILL_FLOW, 1, 0, 0);
+    item.valid = mask;
+    plan[port][read_time + 1] = item;
+    timed_cells.push_back(item);
+  endfunction
+
+  // Queue a cell on each port below port, to outputs 1 to 7 other than out, so
+  // that a cell of port is looked up after them
+  function automatic void timed_fillers(int port, int out);
+    int fill_out = 1;
+    for (int p = 0; p < port; p++) begin
+      if (fill_out == out)
+        fill_out++;
+      void'(timed_cell(p, fill_out, FILL_FLOW));
+      fill_out++;
+    end
+  endfunction
+
+  // Wait for the reply of the read, after checking that the timed cells started
+  // in its execute cell time
+  task automatic finish_read(output word_t value);
+    longint limit = now + 2000;
+    while (current_cell_time <= read_time && now < limit)
+      @(negedge clk);
+    foreach (timed_cells[k]) begin
+      ingress_cell item = timed_cells[k];
+      if (!plan[item.port].exists(read_time + 1) || plan[item.port][read_time + 1] != item)
+        fail($sformatf("case setup: a cell of ig%0d did not start in cell time %0d, the execute cell time of the read", item.port, read_time + 1));
+    end
+    while (replies_seen < model.replies_sent && now < limit)
+      @(negedge clk);
+    if (now >= limit)
+      fail($sformatf("read of register %0h not answered", read_cell.beats[1][9:0]));
+    if (reply_beat1[31:16] != read_cell.beats[1][31:16] || reply_beat1[15] || reply_beat1[9:0] != read_cell.beats[1][9:0])
+      fail($sformatf("reply beat 1 %08h does not answer the read %08h", reply_beat1, read_cell.beats[1]));
+    value = reply_beat2;
+  endtask
+
+  task automatic expect_read(int expected, string what);
+    int addr = int'(read_cell.beats[1][9:0]);
+    word_t value;
+    finish_read(value);
+    if (value != expected)
+      fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(addr), value, expected));
+    else
+      note($sformatf("%s: %s read %0d", what, counter_name(addr), value));
+  endtask
+
+  // Send control cells in pairs, the second in the cell time after the
+  // first, which is therefore refused
+  task automatic add_refusals(int count, int addr = REG_THR_NRT);
+    repeat (count) begin
+      int sent = model.replies_sent;
+      word_t value;
+      start_read(REG_THR_CLP);
+      timed_cells.push_back(control_cell(OP_REG_READ, pick(4096), addr, 0));
+      voq[0][ctrl_out][RT].push_back(timed_cells[0]);
+      finish_read(value);
+      if (model.replies_sent != sent + 1)
+        fail($sformatf("the control cell after a read of register %0h was not refused", REG_THR_CLP));
+    end
+  endtask
+
+  // Read the counters and compare the sums of all reads since reset with the
+  // bench's own count of events
+  task automatic check_read_sums(string what);
+    read_counters();
+    for (int c = 0; c < COUNTERS; c++) begin
+      int addr = counter_address(c);
+      int got = read_sum.exists(addr) ? read_sum[addr] : 0;
+      int own;
+      if (c == 0)
+        own = own_controls - own_replies;
+      else if (c <= PORTS)
+        own = own_breaches[c - 1];
+      else
+        own = own_crossed[c - 1 - PORTS] - (data_cells[c - 1 - PORTS] - delivered_base[c - 1 - PORTS]);
+      if (got != own)
+        fail($sformatf("%s: reads of %s add up to %0d, the bench counted %0d events", what, counter_name(addr), got, own));
+      else
+        note($sformatf("%s: reads of %s add up to %0d events", what, counter_name(addr), got));
+    end
+  endtask
+
+  task automatic run_counter_clear();
+    int breaches [PORTS];
+    int drops [PORTS];
+    int expected [COUNTERS];
+    int zero [COUNTERS] = '{default: 0};
+    int kinds [3] = '{REG_CTRL_REFUSED, REG_INGRESS_ERRORS + 2, REG_OUTPUT_DROPS + 5};
+
+    table_write(FILL_FLOW, 1, 1, 0, 20'h0c901);
+
+    // Count events on every counter, then read each twice
+    note("events on every counter, each read twice");
+    for (int p = 0; p < PORTS; p++) begin
+      breaches[p] = p + 1;
+      drops[p] = PORTS - p;
+      expected[1 + p] = breaches[p];
+      expected[1 + PORTS + p] = drops[p];
+    end
+    expected[0] = 3;
+    add_breaches(breaches);
+    add_drops(drops);
+    add_refusals(3);
+    expect_counters(expected, "first read");
+    expect_counters(zero, "second read");
+
+    // Count again, then send every command that must leave the counters alone
+    note("reads and commands that leave the counters as they are");
+    add_breaches(breaches);
+    add_drops(drops);
+    for (int r = 0; r <= REG_THR_NRT_CELL; r++)
+      register_read(r);
+    foreach (kinds[k]) begin
+      control(OP_TABLE_READ, kinds[k], 0);
+      control(OP_TABLE_WRITE, kinds[k], 32'h0040_0000 | kinds[k]);
+      control(OP_PACKET_STATUS, kinds[k], 0);
+      register_write(kinds[k], 0);
+      control(0, kinds[k], 0);
+      control(6, kinds[k], 0);
+      control(15, kinds[k], 0);
+      register_read(kinds[k] + 'h20);
+      register_read(kinds[k] + 'h200);
+    end
+    foreach (kinds[k])
+      add_refusals(1, kinds[k]);
+    expected[0] = $size(kinds);
+    expect_counters(expected, "after reads that must not clear", 1);
+  endtask
+
+  task automatic run_counter_edge();
+    int none [PORTS] = '{default: 0};
+    int counts [PORTS];
+    ingress_cell item;
+    ingress_cell held [$];
+
+    table_write(FILL_FLOW, 1, 1, 0, 20'h0c901);
+    table_write(PURGE_FLOW, 1, 1, 1, 20'h0c902);
+
+    // A breach is counted at the edge after its beat, so beat 10 falls on
+    // the clear edge and goes to the next read
+    note("ig3 beats without a grant around the clear edge");
+    for (int beat = 7; beat <= 11; beat++) begin
+      counts = none;
+      counts[3] = 2;
+      add_breaches(counts);
+      start_read(REG_INGRESS_ERRORS + 3);
+      timed_breach(3, 16'h1 << beat);
+      expect_read(beat < 10 ? 3 : 2, $sformatf("beat %0d without a grant in the execute cell time", beat));
+      expect_counter(REG_INGRESS_ERRORS + 3, beat < 10 ? 0 : 1, "next read");
+    end
+
+    note("ig4 granted cells with a missing beat around the clear edge");
+    for (int beat = 9; beat <= 10; beat++) begin
+      counts = none;
+      counts[4] = 2;
+      add_breaches(counts);
+      start_read(REG_INGRESS_ERRORS + 4);
+      item = timed_cell(4, 2, FILL_FLOW);
+      item.valid = ~(16'h1 << beat);
+      expect_read(beat < 10 ? 3 : 2, $sformatf("beat %0d missing in the execute cell time", beat));
+      expect_counter(REG_INGRESS_ERRORS + 4, beat < 10 ? 0 : 1, "next read");
+    end
+
+    // A discarded cell with k cells looked up before it is counted at the
+    // edge that ends phase 5 + k, so six cells ahead put it on the clear edge
+    note("single discards at eg5 around the clear edge");
+    for (int ahead = 4; ahead <= 6; ahead++) begin
+      int start = ahead == 5 ? 7 : 3;
+      counts = none;
+      counts[EDGE_OUT] = start;
+      add_drops(counts);
+      start_read(REG_OUTPUT_DROPS + EDGE_OUT);
+      timed_fillers(ahead, EDGE_OUT);
+      void'(timed_cell(ahead, EDGE_OUT, UNKNOWN_FLOW));
+      expect_read(ahead < 6 ? start + 1 : start, $sformatf("discard with %0d cells ahead in the execute cell time", ahead));
+      expect_counter(REG_OUTPUT_DROPS + EDGE_OUT, ahead < 6 ? 0 : 1, "next read");
+    end
+
+    // Four queued cells and the lost one make five discards at once
+    note("partial packet discard of a merged packet at eg5 around the clear edge");
+    register_write(REG_MERGE_CAP, 4);
+    for (int ahead = 5; ahead <= 6; ahead++) begin
+      counts = none;
+      counts[EDGE_OUT] = 12;
+      add_drops(counts);
+      push_packet(ahead, EDGE_OUT, RT, PURGE_FLOW, 5);
+      hold_back(ahead, EDGE_OUT, RT, 1, held);
+      wait_sent();
+      start_read(REG_OUTPUT_DROPS + EDGE_OUT);
+      timed_fillers(ahead, EDGE_OUT);
+      timed_push(held.pop_front(), EDGE_OUT);
+      expect_read(ahead < 6 ? 17 : 12, $sformatf("purge of 4 queued cells with %0d cells ahead", ahead));
+      expect_counter(REG_OUTPUT_DROPS + EDGE_OUT, ahead < 6 ? 0 : 5, "next read");
+    end
+    register_write(REG_MERGE_CAP, 8);
+
+    // Refusals are counted at the edge that ends phase 1
+    note("ctrl_refused with a refused read of ig6 in the execute cell time");
+    counts = none;
+    counts[6] = 2;
+    add_breaches(counts);
+    add_refusals(2);
+    start_read(REG_CTRL_REFUSED);
+    timed_cells.push_back(control_cell(OP_REG_READ, pick(4096), REG_INGRESS_ERRORS + 6, 0));
+    voq[0][ctrl_out][RT].push_back(timed_cells[0]);
+    expect_read(3, "refusal in the execute cell time");
+    expect_counter(REG_CTRL_REFUSED, 0, "next read");
+    expect_counter(REG_INGRESS_ERRORS + 6, 2, "after its refused read");
+  endtask
+
+  // Random traffic with breaches, discards and polls. The polls' output only
+  // carries non-real-time data and port 0 only sends non-real-time data, so
+  // the second cell of a pair always starts in the cell time after the first.
+  function automatic void poll_traffic();
+    for (int i = 0; i < PORTS; i++) begin
+      int queued = 0;
+      for (int o = 0; o < PORTS; o++)
+        queued += voq[i][o][RT].size() + voq[i][o][NRT].size();
+      if (queued < 8 && pick(100) < 60) begin
+        int flow = 64 + pick(16);
+        int out = pick(PORTS);
+        int cls = flow_entry[flow][ENTRY_RT] ? RT : NRT;
+        int length = 1 + pick(4);
+        bit clp = pick(2);
+        bit ci = pick(2);
+        if (pick(8) == 0)
+          flow = i == 0 || pick(2) ? 80 + pick(4) : CTRL_FLOW;
+        if (i == 0 || out == ctrl_out)
+          cls = NRT;
+        push_packet(i, out, cls, flow, length, clp, ci);
+        if (pick(10) == 0)
+          voq[i][out][cls][$].valid = 16'hffff ^ (16'h1 << (1 + pick(15)));
+        else if (length > 1 && pick(10) == 0)
+          voq[i][out][cls][voq[i][out][cls].size() - length].valid = 16'hfffe;
+      end else if (queued == 0 && !plan[i].exists(current_cell_time + 2) && pick(10) == 0) begin
+        ingress_cell item = new_cell(i, FILL_FLOW, 1, 0, 0);
+        item.valid = 16'h1 << pick(16);
+        item.valid |= 16'(random_word());
+        plan[i][current_cell_time + 2] = item;
+      end
+    end
+  endfunction
+
+  task automatic run_counter_poll();
+    ingress_cell first = null;
+    int polls = 0;
+    int pairs = 0;
+
+    random_flows();
+    register_write(REG_MERGE_CAP, 3);
+    throttle = 1;
+    for (int o = 0; o < PORTS; o++) begin
+      ready_mode[o] = pick(3) == 0 ? 2 : 0;
+      ready_pct[o] = 80;
+    end
+
+    // Poll in phase 10, after the grants
+    note("random traffic with breaches and discards, counters polled at random");
+    while ((now - first_phase0) % CELL_CYCLES != 10)
+      @(negedge clk);
+    for (int t = 0; t < 250; t++) begin
+      poll_traffic();
+      if (first != null) begin
+        if (plan[0].exists(current_cell_time + 1) && plan[0][current_cell_time + 1] == first) begin
+          int addr = counter_address(pick(COUNTERS));
+          voq[0][ctrl_out][RT].push_back(control_cell(OP_REG_READ, pick(4096), addr, 0));
+          first = null;
+          pairs++;
+        end
+      end else if (control_idle() && pick(2) == 0) begin
+        int addr = counter_address(pick(COUNTERS));
+        first = control_cell(OP_REG_READ, pick(4096), addr, 0);
+        voq[0][ctrl_out][RT].push_back(first);
+        polls++;
+        if (pick(4) != 0)
+          first = null;
+      end
+      if (t % 50 == 0)
+        note($sformatf("cell time %0d of 250, %0d cells out, %0d polls", t, cells_out, polls));
+      wait_cells(1);
+    end
+    set_ready(0);
+    drain();
+    note($sformatf("%0d polls, %0d of them followed by a refused cell", polls, pairs));
+    check_read_sums("reads since reset");
+  endtask
+
+  // Reset in mid-traffic, then read ingress_errors of ig3 in the control cell
+  // sent under the first grant. The bench finds cell time 0 from that grant
+  // and drives no beats before it, so the breaches start in cell time 1.
+  task automatic run_counter_reset();
+    int beats [4] = '{0, 5, 9, 0};
+
+    random_flows();
+    throttle = 1;
+    note("traffic with breaches and discards before the reset");
+    random_traffic(30, 80, 1);
+    note("reset in mid-traffic");
+    apply_reset(3);
+
+    read_cell = control_cell(OP_REG_READ, pick(4096), REG_INGRESS_ERRORS + 3, 0);
+    voq[0][ctrl_out][RT].push_back(read_cell);
+    timed_cells.delete();
+    for (int t = 1; t < 4; t++) begin
+      ingress_cell item = new_cell(3, FILL_FLOW, 1, 0, 0);
+      item.valid = 16'h1 << beats[t];
+      plan[3][t] = item;
+    end
+    for (int p = 1; p < PORTS; p++)
+      if (p != 3)
+        push_packet(p, p, NRT, 64 + p, 3);
+    wait_aligned();
+    while (current_cell_time < 1)
+      @(negedge clk);
+    if (!plan[0].exists(1) || plan[0][1] != read_cell)
+      fail("the read did not start under the first grant after reset");
+    read_time = 1;
+    expect_read(2, "read under the first grant after reset");
+    expect_counter(REG_INGRESS_ERRORS + 3, 1, "next read");
+    drain();
+    check_read_sums("reads since reset");
+  endtask
+
+  // Set a counter register through the bound deposit module
+  task automatic set_counter(int addr, int value);
+    @(negedge clk);
+    deposit_address = addr;
+    deposit_value = value;
+    deposit_request++;
+    wait (deposit_done == deposit_request);
+    model.counter_set(addr, value, now);
+    note($sformatf("%s set to %0d", counter_name(addr), value));
+  endtask
+
+  task automatic run_counter_stop();
+    int counts [PORTS] = '{default: 2};
+    int at_stop [COUNTERS] = '{default: COUNTER_MAX};
+    int cleared [COUNTERS] = '{default: 0};
+    int after [COUNTERS] = '{default: 2};
+    ingress_cell held [$];
+
+    if (!deposit_ready) begin
+      fail("counter_stop needs tb/xbar_counter_deposit.sv in the build");
+      return;
+    end
+    table_write(FILL_FLOW, 1, 1, 0, 20'h0c901);
+    table_write(PURGE_FLOW, 1, 1, 1, 20'h0c902);
+
+    // Read at the stop, then count again from 0
+    note("every counter at 65535 read, then counted again from 0");
+    for (int c = 0; c < COUNTERS; c++)
+      set_counter(counter_address(c), COUNTER_MAX);
+    expect_counters(at_stop, "at the stop");
+    add_refusals(2);
+    add_breaches(counts);
+    add_drops(counts);
+    expect_counters(after, "after the stop was read");
+
+    // Reach the stop, then go past it
+    for (int extra = 3; extra <= 5; extra += 2) begin
+      note($sformatf("every counter 3 below the stop with %0d events", extra));
+      for (int p = 0; p < PORTS; p++)
+        counts[p] = extra;
+      for (int c = 0; c < COUNTERS; c++)
+        set_counter(counter_address(c), COUNTER_MAX - 3);
+      add_refusals(extra);
+      add_breaches(counts);
+      add_drops(counts);
+      expect_counters(at_stop, $sformatf("%0d events from 65532", extra));
+      expect_counters(cleared, "next read", 1);
+    end
+
+    // Events at the clear edge of counters at and near the stop
+    note("breaches at the clear edge of every ingress counter at the stop");
+    for (int p = 0; p < PORTS; p++) begin
+      set_counter(REG_INGRESS_ERRORS + p, COUNTER_MAX);
+      start_read(REG_INGRESS_ERRORS + p);
+      timed_breach(p, 16'h0400);
+      expect_read(COUNTER_MAX, "breach at the clear edge of a counter at the stop");
+      expect_counter(REG_INGRESS_ERRORS + p, 1, "next read");
+    end
+    note("ig2 breaches near the stop");
+    set_counter(REG_INGRESS_ERRORS + 2, COUNTER_MAX - 1);
+    start_read(REG_INGRESS_ERRORS + 2);
+    timed_breach(2, 16'h0200);
+    expect_read(COUNTER_MAX, "breach reaching the stop before the clear edge");
+    expect_counter(REG_INGRESS_ERRORS + 2, 0, "next read");
+    set_counter(REG_INGRESS_ERRORS + 2, COUNTER_MAX - 1);
+    start_read(REG_INGRESS_ERRORS + 2);
+    timed_breach(2, 16'h0400);
+    expect_read(COUNTER_MAX - 1, "breach at the clear edge one below the stop");
+    expect_counter(REG_INGRESS_ERRORS + 2, 1, "next read");
+
+    note("discards at the clear edge of every drop counter at the stop");
+    for (int o = 0; o < PORTS; o++) begin
+      set_counter(REG_OUTPUT_DROPS + o, COUNTER_MAX);
+      start_read(REG_OUTPUT_DROPS + o);
+      timed_fillers(6, o);
+      void'(timed_cell(6, o, UNKNOWN_FLOW));
+      expect_read(COUNTER_MAX, "discard at the clear edge of a counter at the stop");
+      expect_counter(REG_OUTPUT_DROPS + o, 1, "next read");
+    end
+    note("eg4 purges near the stop");
+    register_write(REG_MERGE_CAP, 4);
+    for (int ahead = 5; ahead <= 6; ahead++) begin
+      push_packet(ahead, 4, RT, PURGE_FLOW, 5);
+      hold_back(ahead, 4, RT, 1, held);
+      wait_sent();
+      set_counter(REG_OUTPUT_DROPS + 4, COUNTER_MAX - 2);
+      start_read(REG_OUTPUT_DROPS + 4);
+      timed_fillers(ahead, 4);
+      timed_push(held.pop_front(), 4);
+      expect_read(ahead < 6 ? COUNTER_MAX : COUNTER_MAX - 2, $sformatf("purge of 5 from 65533 with %0d cells ahead", ahead));
+      expect_counter(REG_OUTPUT_DROPS + 4, ahead < 6 ? 0 : 5, "next read");
+    end
+    register_write(REG_MERGE_CAP, 8);
+
+    note("ctrl_refused reaching the stop in the execute cell time");
+    set_counter(REG_CTRL_REFUSED, COUNTER_MAX - 1);
+    start_read(REG_CTRL_REFUSED);
+    timed_cells.push_back(control_cell(OP_REG_READ, pick(4096), REG_THR_CLP, 0));
+    voq[0][ctrl_out][RT].push_back(timed_cells[0]);
+    expect_read(COUNTER_MAX, "refusal reaching the stop");
+    expect_counter(REG_CTRL_REFUSED, 0, "next read");
+  endtask
+
+  // Counter cases of the clear on read, one after another, each from a reset
+  task automatic run_counters();
+    fork run_counter_clear(); join
+    restart_case("counter_edge");
+    fork run_counter_edge(); join
+    restart_case("counter_reset");
+    fork run_counter_reset(); join
+    restart_case("counter_poll");
+    fork run_counter_poll(); join
+  endtask
+
   // Run selection
   initial begin
     model = new();
@@ -2245,7 +2839,12 @@
       "latency": fork run_latency(); join
       "merge": fork run_merge(); join
       "admission": fork run_admission(); join
-      "control": fork run_control(); join
+      "control": begin
+        watchdog = 60000;
+        fork run_control(); join
+        restart_case("counter_clear");
+        fork run_counters(); join
+      end
       "breach": fork run_breach(); join
       "models": fork run_models(); join
       "backpressure": fork run_backpressure(); join
@@ -2258,6 +2857,12 @@
       "class_pointers": fork run_class_pointers(); join
       "merge_order": fork run_merge_order(); join
       "review": fork run_review(); join
+      "counters": fork run_counters(); join
+      "counter_clear": fork run_counter_clear(); join
+      "counter_edge": fork run_counter_edge(); join
+      "counter_poll": fork run_counter_poll(); join
+      "counter_reset": fork run_counter_reset(); join
+      "counter_stop": fork run_counter_stop(); join
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
--- /dev/null
+++ b/tb/xbar_counter_deposit.sv
@@ -0,0 +1,50 @@
+// Counter register deposit
+
+// Bound into the bench for the counter_stop run alone. The sign-off bench
+// must not reach inside the design, so this file stays out of its list.
+module xbar_counter_deposit (
+  input  int request,
+  input  int address,
+  input  int value,
+  output int done,
+  output bit ready
+);
+
+  int served = 0;
+
+  assign done = served;
+  assign ready = 1'b1;
+
+  // Write the register between two edges, where the next edge takes it as its old value
+  always @(request) begin
+    case (address)
+      'h08: xbar_tb.dut.u_ctrl.ctrl_refused = 16'(value);
+      'h10: xbar_tb.dut.u_ig0.errors = 16'(value);
+      'h11: xbar_tb.dut.u_ig1.errors = 16'(value);
+      'h12: xbar_tb.dut.u_ig2.errors = 16'(value);
+      'h13: xbar_tb.dut.u_ig3.errors = 16'(value);
+      'h14: xbar_tb.dut.u_ig4.errors = 16'(value);
+      'h15: xbar_tb.dut.u_ig5.errors = 16'(value);
+      'h16: xbar_tb.dut.u_ig6.errors = 16'(value);
+      'h17: xbar_tb.dut.u_ig7.errors = 16'(value);
+      'h18: xbar_tb.dut.u_out0.drops = 16'(value);
+      'h19: xbar_tb.dut.u_out1.drops = 16'(value);
+      'h1a: xbar_tb.dut.u_out2.drops = 16'(value);
+      'h1b: xbar_tb.dut.u_out3.drops = 16'(value);
+      'h1c: xbar_tb.dut.u_out4.drops = 16'(value);
+      'h1d: xbar_tb.dut.u_out5.drops = 16'(value);
+      'h1e: xbar_tb.dut.u_out6.drops = 16'(value);
+      default: xbar_tb.dut.u_out7.drops = 16'(value);
+    endcase
+    served = request;
+  end
+
+endmodule
+
+bind xbar_tb xbar_counter_deposit u_counter_deposit (
+  .request(deposit_request),
+  .address(deposit_address),
+  .value(deposit_value),
+  .done(deposit_done),
+  .ready(deposit_ready)
+);
