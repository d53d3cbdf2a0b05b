// Crossbar testbench

`timescale 1ns/1ps

module xbar_tb;
  import xbar_ref_pkg::*;

  localparam int LIMIT = 14;
  localparam int MAX_ERRORS = 25;

  // Pins
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;
  logic [31:0] ig_data [PORTS];
  logic ig_valid [PORTS];
  logic ig_eop [PORTS];
  logic [15:0] ig_req [PORTS];
  wire ig_gnt [PORTS];
  wire [2:0] ig_gnt_out [PORTS];
  wire ig_gnt_rt [PORTS];
  wire [31:0] eg_data [PORTS];
  wire eg_valid [PORTS];
  wire eg_first [PORTS];
  wire eg_eop [PORTS];
  logic eg_ready [PORTS];

  xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig0_data(ig_data[0]),
    .ig0_valid(ig_valid[0]),
    .ig0_eop(ig_eop[0]),
    .ig0_req(ig_req[0]),
    .ig0_gnt(ig_gnt[0]),
    .ig0_gnt_out(ig_gnt_out[0]),
    .ig0_gnt_rt(ig_gnt_rt[0]),
    .ig1_data(ig_data[1]),
    .ig1_valid(ig_valid[1]),
    .ig1_eop(ig_eop[1]),
    .ig1_req(ig_req[1]),
    .ig1_gnt(ig_gnt[1]),
    .ig1_gnt_out(ig_gnt_out[1]),
    .ig1_gnt_rt(ig_gnt_rt[1]),
    .ig2_data(ig_data[2]),
    .ig2_valid(ig_valid[2]),
    .ig2_eop(ig_eop[2]),
    .ig2_req(ig_req[2]),
    .ig2_gnt(ig_gnt[2]),
    .ig2_gnt_out(ig_gnt_out[2]),
    .ig2_gnt_rt(ig_gnt_rt[2]),
    .ig3_data(ig_data[3]),
    .ig3_valid(ig_valid[3]),
    .ig3_eop(ig_eop[3]),
    .ig3_req(ig_req[3]),
    .ig3_gnt(ig_gnt[3]),
    .ig3_gnt_out(ig_gnt_out[3]),
    .ig3_gnt_rt(ig_gnt_rt[3]),
    .ig4_data(ig_data[4]),
    .ig4_valid(ig_valid[4]),
    .ig4_eop(ig_eop[4]),
    .ig4_req(ig_req[4]),
    .ig4_gnt(ig_gnt[4]),
    .ig4_gnt_out(ig_gnt_out[4]),
    .ig4_gnt_rt(ig_gnt_rt[4]),
    .ig5_data(ig_data[5]),
    .ig5_valid(ig_valid[5]),
    .ig5_eop(ig_eop[5]),
    .ig5_req(ig_req[5]),
    .ig5_gnt(ig_gnt[5]),
    .ig5_gnt_out(ig_gnt_out[5]),
    .ig5_gnt_rt(ig_gnt_rt[5]),
    .ig6_data(ig_data[6]),
    .ig6_valid(ig_valid[6]),
    .ig6_eop(ig_eop[6]),
    .ig6_req(ig_req[6]),
    .ig6_gnt(ig_gnt[6]),
    .ig6_gnt_out(ig_gnt_out[6]),
    .ig6_gnt_rt(ig_gnt_rt[6]),
    .ig7_data(ig_data[7]),
    .ig7_valid(ig_valid[7]),
    .ig7_eop(ig_eop[7]),
    .ig7_req(ig_req[7]),
    .ig7_gnt(ig_gnt[7]),
    .ig7_gnt_out(ig_gnt_out[7]),
    .ig7_gnt_rt(ig_gnt_rt[7]),
    .eg0_data(eg_data[0]),
    .eg0_valid(eg_valid[0]),
    .eg0_first(eg_first[0]),
    .eg0_eop(eg_eop[0]),
    .eg0_ready(eg_ready[0]),
    .eg1_data(eg_data[1]),
    .eg1_valid(eg_valid[1]),
    .eg1_first(eg_first[1]),
    .eg1_eop(eg_eop[1]),
    .eg1_ready(eg_ready[1]),
    .eg2_data(eg_data[2]),
    .eg2_valid(eg_valid[2]),
    .eg2_first(eg_first[2]),
    .eg2_eop(eg_eop[2]),
    .eg2_ready(eg_ready[2]),
    .eg3_data(eg_data[3]),
    .eg3_valid(eg_valid[3]),
    .eg3_first(eg_first[3]),
    .eg3_eop(eg_eop[3]),
    .eg3_ready(eg_ready[3]),
    .eg4_data(eg_data[4]),
    .eg4_valid(eg_valid[4]),
    .eg4_first(eg_first[4]),
    .eg4_eop(eg_eop[4]),
    .eg4_ready(eg_ready[4]),
    .eg5_data(eg_data[5]),
    .eg5_valid(eg_valid[5]),
    .eg5_first(eg_first[5]),
    .eg5_eop(eg_eop[5]),
    .eg5_ready(eg_ready[5]),
    .eg6_data(eg_data[6]),
    .eg6_valid(eg_valid[6]),
    .eg6_first(eg_first[6]),
    .eg6_eop(eg_eop[6]),
    .eg6_ready(eg_ready[6]),
    .eg7_data(eg_data[7]),
    .eg7_valid(eg_valid[7]),
    .eg7_first(eg_first[7]),
    .eg7_eop(eg_eop[7]),
    .eg7_ready(eg_ready[7])
  );

  // Run settings
  real period_ns = 10.0;
  string test_name = "workload";
  int seed = 1;
  longint watchdog = 40000;

  // Bench state
  xbar_ref model;
  longint now = 0;
  int failures = 0;
  bit finished = 0;
  bit [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;
  ingress_cell voq [PORTS][PORTS][2][$];
  ingress_cell plan [PORTS][int];
  ingress_cell by_uid [int];
  longint seen_at [int];
  bit left_eop [int];
  word_t left_beat0 [int];
  bit [15:0] req_extra [PORTS];
  bit [15:0] req_ring [PORTS][CELL_CYCLES];
  bit [15:0] req_sampled [PORTS];
  bit aligned = 0;
  longint first_phase0;
  longint release_edge = 0;
  bit reset_low = 1;
  int ready_mode [PORTS];
  int ready_pct [PORTS];
  bit throttle = 0;
  int committed [PORTS];
  int uid_count = 0;
  int ctrl_out = 7;
  int replies_seen = 0;
  int controls_pushed = 0;
  int cells_out = 0;
  int data_cells [PORTS];
  word_t reply_beat1;
  word_t reply_beat2;
  int current_cell_time = -1;
  bit raw_drive = 0;
  int grants_seen [PORTS][PORTS][2];

  // Packet order on one watched label
  int watch_out = -1;
  int watch_label = -1;
  int watch_source = -1;
  int watch_packets [int];
  int interleaves = 0;

  // Egress monitor state
  int eg_beat [PORTS];
  bit eg_seen [PORTS];
  longint eg_first_seen [PORTS];
  word_t eg_got [PORTS][BEATS];
  longint eg_time [PORTS][BEATS];
  bit eg_cell_eop [PORTS];
  longint eg_floor [PORTS];
  bit prev_valid [PORTS];
  bit prev_ready [PORTS];
  bit prev_first [PORTS];
  bit prev_eop [PORTS];
  word_t prev_data [PORTS];

  // Random numbers
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int pick(int range);
    return int'(random_word() % range);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", now, test_name, text);
  endfunction

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // Cells and packets

  function automatic ingress_cell new_cell(int port, int flow, bit eop, bit clp, bit ci);
    ingress_cell item = new();
    word_t head = random_word();
    item.uid = uid_count++;
    item.port = port;
    item.eop = eop;
    item.beats[0] = {clp, ci, head[29:10], flow[9:0]};
    for (int b = 1; b < BEATS; b++)
      item.beats[b] = random_word();
    by_uid[item.uid] = item;
    return item;
  endfunction

  function automatic void push_packet(int port, int out, int cls, int flow, int length, bit clp = 0, bit ci = 0);
    for (int k = 0; k < length; k++) begin
      ingress_cell item = new_cell(port, flow, k == length - 1, clp, ci);
      item.packet_len = length;
      item.packet_index = k;
      voq[port][out][cls].push_back(item);
    end
  endfunction

  function automatic ingress_cell control_cell(int opcode, int tag, int addr, word_t data);
    ingress_cell item = new_cell(0, CTRL_FLOW, 1, 0, 0);
    controls_pushed++;
    item.beats[1] = {opcode[3:0], tag[11:0], 6'd0, addr[9:0]};
    item.beats[2] = data;
    return item;
  endfunction

  function automatic bit sources_empty();
    for (int p = 0; p < PORTS; p++)
      for (int o = 0; o < PORTS; o++)
        for (int c = 0; c < 2; c++)
          if (voq[p][o][c].size() > 0)
            return 0;
    return 1;
  endfunction

  // Requests

  function automatic int started_cells(int out);
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 2; c++)
        if (voq[p][out][c].size() > 0 && voq[p][out][c][0].packet_index > 0)
          foreach (voq[p][out][c][k]) begin
            count++;
            if (voq[p][out][c][k].eop)
              break;
          end
    return count;
  endfunction

  function automatic void update_committed();
    for (int o = 0; o < PORTS; o++)
      committed[o] = model.waiting_cells(o) + started_cells(o);
    for (int p = 0; p < PORTS; p++)
      foreach (plan[p][t])
        if (t >= current_cell_time && plan[p][t].granted)
          committed[plan[p][t].out]++;
  endfunction

  // Hold back new packets while an output could pass its lowest threshold.
  // Admission then never depends on when the egress frees a slot, which the
  // interface leaves open, so random runs stay exact. Control cells take no
  // slot and are never held back.
  function automatic bit request_allowed(int port, int out, int cls);
    ingress_cell head = voq[port][out][cls][0];
    if (!throttle || head.packet_index > 0 || (port == 0 && head.flow() == CTRL_FLOW))
      return 1;
    return committed[out] + head.packet_len <= LIMIT;
  endfunction

  function automatic bit [15:0] requests(int port);
    bit [15:0] value = req_extra[port];
    for (int o = 0; o < PORTS; o++) begin
      if (voq[port][o][RT].size() > 0 && request_allowed(port, o, RT))
        value[o] = 1;
      if (voq[port][o][NRT].size() > 0 && request_allowed(port, o, NRT))
        value[PORTS + o] = 1;
    end
    return value;
  endfunction

  // Reset checks

  function automatic void check_outputs_low();
    for (int p = 0; p < PORTS; p++) begin
      if (ig_gnt[p] !== 0 || ig_gnt_out[p] !== 0 || ig_gnt_rt[p] !== 0)
        fail($sformatf("ig%0d grant outputs not 0 while rst_n is low", p));
      if (eg_valid[p] !== 0 || eg_first[p] !== 0 || eg_eop[p] !== 0 || eg_data[p] !== 0)
        fail($sformatf("eg%0d outputs not 0 while rst_n is low (valid %0d first %0d eop %0d data %08h)", p, eg_valid[p], eg_first[p], eg_eop[p], eg_data[p]));
    end
  endfunction

  function automatic void check_known();
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(ig_gnt[p]) || $isunknown(ig_gnt_out[p]) || $isunknown(ig_gnt_rt[p]))
        fail($sformatf("ig%0d grant outputs unknown", p));
      if ($isunknown(eg_valid[p]) || $isunknown(eg_first[p]) || $isunknown(eg_eop[p]))
        fail($sformatf("eg%0d control outputs unknown", p));
      if (eg_valid[p] && $isunknown(eg_data[p]))
        fail($sformatf("eg%0d data unknown with valid", p));
    end
  endfunction

  // Egress monitor

  // Every packet on the watched label must leave whole before the next one
  // starts, whatever flow or input it comes from
  function automatic void check_order(int o, int uid, bit eop);
    ingress_cell item = by_uid[uid];
    int source = item.port * TABLE_SIZE + item.flow();
    if (watch_source >= 0 && source != watch_source) begin
      interleaves++;
      fail($sformatf("eg%0d: packets interleave on label %05h, a cell of flow %0d from ig%0d inside an open packet of flow %0d from ig%0d", o, watch_label, item.flow(), item.port, watch_source % TABLE_SIZE, watch_source / TABLE_SIZE));
    end
    if (eop) begin
      watch_source = -1;
      if (!watch_packets.exists(item.flow()))
        watch_packets[item.flow()] = 0;
      watch_packets[item.flow()]++;
    end else
      watch_source = source;
  endfunction

  function automatic void egress_monitor(int o);
    bit valid = eg_valid[o];
    bit ready = eg_ready[o];
    word_t data = eg_data[o];
    bit first = eg_first[o];
    bit eop = eg_eop[o];

    if (prev_valid[o] && !prev_ready[o]) begin
      if (!valid)
        fail($sformatf("eg%0d: valid dropped while ready was low", o));
      else if (data != prev_data[o] || first != prev_first[o] || eop != prev_eop[o])
        fail($sformatf("eg%0d: beat changed while ready was low (%08h to %08h)", o, prev_data[o], data));
    end

    if (valid) begin
      if (!eg_seen[o]) begin
        eg_seen[o] = 1;
        eg_first_seen[o] = now;
      end
      if (first != (eg_beat[o] == 0))
        fail($sformatf("eg%0d: first is %0d on beat %0d", o, first, eg_beat[o]));
      if (eg_beat[o] == 0)
        eg_cell_eop[o] = eop;
      else if (eop != eg_cell_eop[o])
        fail($sformatf("eg%0d: eop changes within a cell at beat %0d", o, eg_beat[o]));
      if (ready) begin
        eg_got[o][eg_beat[o]] = data;
        eg_time[o][eg_beat[o]] = now;
        eg_beat[o]++;
        if (eg_beat[o] == BEATS) begin
          model.egress_cell_done(o, eg_got[o], eg_cell_eop[o], eg_first_seen[o], eg_floor[o]);
          eg_floor[o] = eg_time[o][BEATS - 1 - EGRESS_DEPTH];
          model.egress_finished(o, model.last_reply, now);
          if (model.last_reply) begin
            replies_seen++;
            reply_beat1 = eg_got[o][1];
            reply_beat2 = eg_got[o][2];
          end else
            data_cells[o]++;
          seen_at[model.last_uid] = eg_first_seen[o];
          left_eop[model.last_uid] = eg_cell_eop[o];
          left_beat0[model.last_uid] = eg_got[o][0];
          if (o == watch_out && !model.last_reply && eg_got[o][0][19:0] == watch_label)
            check_order(o, model.last_uid, eg_cell_eop[o]);
          cells_out++;
          eg_beat[o] = 0;
          eg_seen[o] = 0;
        end
      end
    end
    model.egress_progress(o, eg_seen[o], eg_seen[o] ? (eg_beat[o] == 0 ? data : eg_got[o][0]) : 0, eg_beat[o], ready, now);

    prev_valid[o] = valid;
    prev_ready[o] = ready;
    prev_data[o] = data;
    prev_first[o] = first;
    prev_eop[o] = eop;
  endfunction

  // Grants

  function automatic void serve_grant(int port, int out, bit rt, int cell_time);
    int cls = rt ? RT : NRT;
    ingress_cell item;
    if (voq[port][out][cls].size() == 0)
      return;
    item = voq[port][out][cls].pop_front();
    item.granted = 1;
    item.out = out;
    plan[port][cell_time] = item;
  endfunction

  function automatic void grant_monitor();
    bit got [PORTS];
    int got_out [PORTS];
    bit got_rt [PORTS];
    bit any = 0;
    longint start;
    longint base;
    int cell_time;

    for (int p = 0; p < PORTS; p++) begin
      got[p] = ig_gnt[p];
      got_out[p] = int'(ig_gnt_out[p]);
      got_rt[p] = ig_gnt_rt[p];
      any |= got[p];
    end

    if (!aligned) begin
      if (!any)
        return;
      start = now - GRANT_PHASE;
      base = release_edge + 2 + CLEAR_CYCLES;
      if (start >= base && (start - base) % CELL_CYCLES == 0)
        first_phase0 = base;
      else if (start >= base + 1 && (start - base - 1) % CELL_CYCLES == 0)
        first_phase0 = base + 1;
      else begin
        fail($sformatf("first grant in cycle %0d, not in phase %0d of a cell time that starts %0d or %0d cycles after rst_n rose", now, GRANT_PHASE, CLEAR_CYCLES + 2, CLEAR_CYCLES + 3));
        first_phase0 = start;
      end
      aligned = 1;
      model.align(first_phase0);
      for (int p = 0; p < PORTS; p++)
        req_sampled[p] = req_ring[p][(now - GRANT_PHASE) % CELL_CYCLES];
      note($sformatf("cell time 0 starts in cycle %0d", first_phase0));
    end

    if ((now - first_phase0) % CELL_CYCLES != GRANT_PHASE || now < first_phase0) begin
      if (any)
        fail($sformatf("grant outside phase %0d", GRANT_PHASE));
      return;
    end
    cell_time = int'((now - first_phase0) / CELL_CYCLES);
    model.check_grants(cell_time, req_sampled, got, got_out, got_rt);
    for (int p = 0; p < PORTS; p++)
      if (got[p]) begin
        grants_seen[p][got_out[p]][got_rt[p] ? RT : NRT]++;
        serve_grant(p, got_out[p], got_rt[p], cell_time + 1);
      end
  endfunction

  function automatic void start_cell_time(int cell_time);
    ingress_cell cells [PORTS];
    current_cell_time = cell_time;
    for (int p = 0; p < PORTS; p++) begin
      cells[p] = plan[p].exists(cell_time) ? plan[p][cell_time] : null;
      req_sampled[p] = ig_req[p];
      if (plan[p].exists(cell_time - 1))
        plan[p].delete(cell_time - 1);
    end
    model.begin_cell_time(cell_time, cells);
  endfunction

  // Pin drive for the next cycle

  function automatic void drive_next();
    longint next = now + 1;
    int cell_time;
    int beat;
    ingress_cell item;

    update_committed();
    for (int p = 0; p < PORTS; p++) begin
      bit valid = 0;
      word_t data = 0;
      bit eop = 0;
      if (aligned && next >= first_phase0 && !raw_drive) begin
        cell_time = int'((next - first_phase0) / CELL_CYCLES);
        beat = int'((next - first_phase0) % CELL_CYCLES);
        if (plan[p].exists(cell_time)) begin
          item = plan[p][cell_time];
          if (item.valid[beat]) begin
            valid = 1;
            data = item.beats[beat];
            eop = beat == 0 ? item.eop : random_word() % 2;
          end else begin
            data = random_word();
            eop = random_word() % 2;
          end
        end
      end
      if (raw_drive) begin
        valid = 1;
        data = random_word();
        eop = 1;
      end
      ig_valid[p] <= valid;
      ig_data[p] <= data;
      ig_eop[p] <= eop;
      ig_req[p] <= raw_drive ? 16'hffff : requests(p);
    end
    for (int o = 0; o < PORTS; o++)
      case (ready_mode[o])
        0: eg_ready[o] <= 1;
        1: eg_ready[o] <= 0;
        default: eg_ready[o] <= pick(100) < ready_pct[o];
      endcase
  endfunction

  // Every rising edge
  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      check_outputs_low();
      reset_low = 1;
    end else begin
      if (reset_low) begin
        release_edge = now - 1;
        reset_low = 0;
      end
      check_known();
      for (int p = 0; p < PORTS; p++)
        req_ring[p][now % CELL_CYCLES] = ig_req[p];
      for (int o = 0; o < PORTS; o++)
        egress_monitor(o);
      grant_monitor();
      if (aligned && now >= first_phase0 && (now - first_phase0) % CELL_CYCLES == 0)
        start_cell_time(int'((now - first_phase0) / CELL_CYCLES));
      model.tick(now);
      while (model.errors.size() > 0)
        fail(model.errors.pop_front());
      while (model.notes.size() > 0)
        note(model.notes.pop_front());
    end
    drive_next();
    if (now >= watchdog && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", now));
      finish_run();
    end
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cells(int count);
    wait_cycles(count * CELL_CYCLES);
  endtask

  task automatic wait_aligned();
    while (!aligned)
      @(negedge clk);
  endtask

  function automatic void flush_bench();
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < PORTS; o++)
        for (int c = 0; c < 2; c++)
          voq[p][o][c].delete();
      plan[p].delete();
      req_extra[p] = 0;
      eg_beat[p] = 0;
      eg_seen[p] = 0;
      eg_floor[p] = -1000;
      prev_valid[p] = 0;
      prev_ready[p] = 1;
    end
    model.reset();
    aligned = 0;
    current_cell_time = -1;
    replies_seen = 0;
    controls_pushed = 0;
  endfunction

  // Assert rst_n in the middle of a cycle and release it on a falling edge
  task automatic apply_reset(int low_cycles);
    #(period_ns * 0.3);
    rst_n = 0;
    flush_bench();
    wait_cycles(low_cycles);
    rst_n = 1;
  endtask

  // Send one control cell and wait until it is answered or refused
  task automatic control(int opcode, int addr, word_t data, bit wait_reply = 1);
    int done = model.controls;
    int tag = pick(4096);
    longint limit = now + 2000;
    voq[0][ctrl_out][RT].push_back(control_cell(opcode, tag, addr, data));
    while (model.controls == done && now < limit)
      @(negedge clk);
    while (wait_reply && replies_seen < model.replies_sent && now < limit)
      @(negedge clk);
    if (now >= limit)
      fail($sformatf("control cell opcode %0d address %0h not answered", opcode, addr));
  endtask

  task automatic table_write(int flow, bit valid, bit rt, bit merge, int label);
    control(OP_TABLE_WRITE, flow, {9'd0, valid, rt, merge, label[19:0]});
  endtask

  task automatic register_write(int addr, int value);
    control(OP_REG_WRITE, addr, value);
  endtask

  task automatic register_read(int addr);
    control(OP_REG_READ, addr, random_word());
  endtask

  task automatic read_counters();
    register_read(REG_CTRL_REFUSED);
    for (int p = 0; p < PORTS; p++) begin
      register_read(REG_INGRESS_ERRORS + p);
      register_read(REG_OUTPUT_DROPS + p);
    end
  endtask

  // Wait until every cell has left and nothing more is expected
  task automatic drain(int limit_cells = 200);
    longint limit = now + limit_cells * CELL_CYCLES;
    int quiet = 0;
    while (quiet < 3 * CELL_CYCLES && now < limit) begin
      @(negedge clk);
      if (sources_empty() && model.idle() && !eg_seen_any() && plans_done())
        quiet++;
      else
        quiet = 0;
    end
    if (now >= limit) begin
      for (int o = 0; o < PORTS; o++)
        if (model.pending[o].size() > 0)
          fail($sformatf("eg%0d: %0d cells expected but never sent, first %s", o, model.waiting_cells(o), model.pending[o][0].cells[0].text()));
      if (!sources_empty())
        fail("cells still queued at the ingress, not granted");
      if (model.reply_waiting)
        fail("control reply never crossed");
    end
  endtask

  function automatic bit control_idle();
    return model.controls == controls_pushed && replies_seen == model.replies_sent;
  endfunction

  function automatic bit eg_seen_any();
    for (int o = 0; o < PORTS; o++)
      if (eg_seen[o])
        return 1;
    return 0;
  endfunction

  function automatic bit plans_done();
    for (int p = 0; p < PORTS; p++)
      foreach (plan[p][t])
        if (t >= current_cell_time)
          return 0;
    return 1;
  endfunction

  function automatic void set_ready(int mode, int pct = 100);
    for (int o = 0; o < PORTS; o++) begin
      ready_mode[o] = mode;
      ready_pct[o] = pct;
    end
  endfunction

  function automatic int flow_label(int flow);
    return 20'h40000 + flow * 20'h00731;
  endfunction

  function automatic void finish_run();
    finished = 1;
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
    for (int o = 0; o < PORTS; o++)
      if (model.admitted[o] + model.drops_lo[o] + model.ingress_errors[o] > 0)
        note($sformatf("eg%0d: %0d cells admitted, %0d discarded, ig%0d: %0d contract breaches", o, model.admitted[o], model.drops_lo[o], o, model.ingress_errors[o]));
    $display("[%0d] %s: %0d matches and %0d cells checked, %0d control cells, %0d errors", now, test_name, model.match_count, cells_out, model.controls, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Workload

  task automatic run_workload();
    int start_cells;
    longint start_cycle;
    real figure;

    for (int o = 0; o < PORTS; o++)
      table_write(16 + o, 1, o % 2 == 0, 0, flow_label(16 + o));
    note("table written, saturating every input");

    for (int t = 0; t < 190; t++) begin
      for (int i = 0; i < PORTS; i++)
        for (int o = 0; o < PORTS; o++) begin
          int cls = o % 2 == 0 ? RT : NRT;
          if (voq[i][o][cls].size() < 3)
            push_packet(i, o, cls, 16 + o, 1 + pick(4), pick(2), pick(2));
        end
      if (t == 30) begin
        start_cells = cells_out;
        start_cycle = now;
      end
      if (t % 40 == 0)
        note($sformatf("cell time %0d of 190, %0d cells out", t, cells_out));
      wait_cells(1);
    end
    figure = real'(cells_out - start_cells) * CELL_CYCLES / real'(now - start_cycle);
    $display("FIGURE cells_per_cell_time %0.3f", figure);
    if (figure < 8.0)
      fail($sformatf("throughput %0.3f cells per cell time, 8 required", figure));
    drain();
    read_counters();
  endtask

  // Latency

  task automatic check_latency(int uid, int expected);
    ingress_cell item = by_uid[uid];
    if (!seen_at.exists(uid))
      fail($sformatf("latency: cell %0d from ig%0d never left", uid, item.port));
    else if (seen_at[uid] - item.first_cycle != expected)
      fail($sformatf("latency: cell from ig%0d to eg%0d took %0d cycles, expected %0d", item.port, item.out, seen_at[uid] - item.first_cycle, expected));
    else
      note($sformatf("ig%0d to eg%0d: %0d cycles", item.port, item.out, expected));
  endtask

  task automatic run_latency();
    int uids [PORTS];
    int senders;
    int order;

    for (int o = 0; o < PORTS; o++)
      table_write(32 + o, 1, o % 2 == 0, 0, flow_label(32 + o));

    // One cell alone in its cell time
    for (int i = 0; i < PORTS; i++) begin
      int out = (i + 3) % PORTS;
      uids[i] = uid_count;
      push_packet(i, out, out % 2 == 0 ? RT : NRT, 32 + out, 1);
      drain();
      check_latency(uids[i], LATENCY);
    end

    // Several cells starting in one cell time
    for (int round = 0; round < 4; round++) begin
      bit sending [PORTS];
      for (int i = 0; i < PORTS; i++)
        sending[i] = round == 0 || pick(3) != 0;
      for (int i = 0; i < PORTS; i++)
        if (sending[i]) begin
          int out = (i + 5 + round) % PORTS;
          uids[i] = uid_count;
          push_packet(i, out, out % 2 == 0 ? RT : NRT, 32 + out, 1 + pick(2));
        end
      drain();
      order = 0;
      for (int i = 0; i < PORTS; i++)
        if (sending[i]) begin
          check_latency(uids[i], LATENCY + order);
          order++;
        end
    end

    // Merged packet and a cut-through cell behind it
    table_write(40, 1, 1, 1, flow_label(40));
    push_packet(2, 6, RT, 40, 3);
    push_packet(4, 6, RT, 38, 2);
    drain();
    read_counters();
  endtask

  // Merging

  task automatic run_merge();
    int first_uid;

    table_write(100, 1, 0, 1, 20'h00077);
    table_write(101, 1, 1, 1, 20'h00077);
    table_write(102, 1, 1, 0, 20'h00300);
    table_write(103, 1, 0, 1, 20'h00088);
    table_write(104, 1, 0, 0, 20'h00104);

    note("merged packets from three inputs to eg4");
    for (int round = 0; round < 3; round++)
      for (int i = 1; i <= 3; i++)
        push_packet(i, 4, NRT, 100, 2 + pick(4));
    drain();

    note("real-time packet into an open non-real-time merged packet");
    push_packet(2, 5, NRT, 103, 6);
    wait_cells(4);
    push_packet(2, 5, RT, 102, 3);
    wait_cells(1);
    push_packet(2, 5, RT, 101, 2);
    drain();

    note("two classes on one merged label, egress held");
    register_write(REG_THR_SERVE, 3);
    ready_mode[2] = 1;
    push_packet(1, 2, NRT, 100, 6);
    wait_cells(10);
    push_packet(3, 2, RT, 101, 2);
    wait_cells(3);
    push_packet(4, 2, NRT, 104, 5);
    push_packet(5, 2, RT, 102, 3);
    wait_cells(14);
    ready_mode[2] = 0;
    drain();

    note("merged packet held open on the egress while real-time cells arrive");
    register_write(REG_THR_SERVE, 16);
    push_packet(1, 2, NRT, 100, 8);
    wait_cells(9);
    push_packet(3, 2, RT, 102, 4);
    push_packet(5, 2, RT, 101, 3);
    drain();

    note("third threshold crossing with live traffic");
    register_write(REG_THR_SERVE, 2);
    ready_mode[3] = 2;
    ready_pct[3] = 40;
    for (int round = 0; round < 6; round++) begin
      push_packet(round % 7 + 1, 3, NRT, 104, 1 + pick(3));
      push_packet((round + 3) % 7 + 1, 3, RT, 102, 1 + pick(2));
      push_packet((round + 5) % 7 + 1, 3, NRT, 100, 1 + pick(3));
      wait_cells(3);
    end
    ready_mode[3] = 0;
    drain();
    register_write(REG_THR_SERVE, 16);

    // Raise reassembly_cap so that merge_cap is the limit that cuts these packets
    note("merged packets one cell over merge_cap for every input, output and class");
    table_write(105, 1, 1, 1, 20'h00105);
    table_write(106, 1, 0, 1, 20'h00106);
    register_write(REG_MERGE_CAP, 17);
    register_write(REG_REASSEMBLY_CAP, 127);
    for (int round = 0; round < 2 * PORTS; round++) begin
      for (int i = 0; i < PORTS; i++) begin
        int cls = (round / PORTS + i) % 2;
        push_packet(i, (i + round) % PORTS, cls, cls == RT ? 105 : 106, 18);
      end
      while (!sources_empty())
        @(negedge clk);
      wait_cells(1);
    end
    drain();

    note("merged packets discarded behind held cells of the same input and class");
    register_write(REG_MERGE_CAP, 17);
    set_ready(1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int o = 0; o < PORTS; o++) begin
        int i = (o + 5 + pass) % PORTS;
        int cls = (o + pass) % 2;
        for (int k = 0; k < 15; k++)
          push_packet(i, o, cls, cls == RT ? 102 : 104, 1);
        push_packet(i, o, cls, cls == RT ? 105 : 106, 18);
      end
      while (!sources_empty())
        @(negedge clk);
      wait_cells(2);
      set_ready(0);
      drain();
      set_ready(1);
    end
    set_ready(0);

    note("every output filled to its last slot after the discards");
    register_write(REG_MERGE_CAP, 8);
    register_write(REG_REASSEMBLY_CAP, 16);
    set_ready(1);
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < SLOTS + 2; k++)
        push_packet(i, (i + 3) % PORTS, RT, 102, 1);
    while (!sources_empty())
      @(negedge clk);
    wait_cells(2);
    set_ready(0);
    drain();
    read_counters();
  endtask

  // Admission

  task automatic push_one(int port, int out, int cls, int flow, int length, bit clp, bit ci);
    push_packet(port, out, cls, flow, length, clp, ci);
    while (voq[port][out][cls].size() > 0)
      @(negedge clk);
    wait_cells(2);
  endtask

  task automatic run_admission();
    table_write(200, 1, 1, 0, 20'h00200);
    table_write(201, 1, 0, 0, 20'h00201);
    table_write(202, 1, 1, 1, 20'h00202);
    table_write(203, 1, 0, 1, 20'h00203);

    note("thresholds on eg3 held not ready");
    ready_mode[3] = 1;
    for (int k = 0; k < 20; k++)
      push_packet(1 + k % 7, 3, RT, 200, 1);
    while (voq[1][3][RT].size() + voq[7][3][RT].size() > 0)
      @(negedge clk);
    wait_cells(3);
    for (int k = 0; k < 6; k++) begin
      push_one(2, 3, RT, 200, 2, 1, 0);
      push_one(3, 3, RT, 200, 1, 0, 0);
    end
    for (int k = 0; k < 4; k++) begin
      push_one(4, 3, NRT, 201, 2, 0, 0);
      push_one(5, 3, RT, 200, 1, 0, 0);
    end
    push_one(6, 3, NRT, 201, 3, 0, 0);
    push_one(6, 3, RT, 200, 3, 0, 0);
    push_one(6, 3, RT, 200, 2, 0, 0);
    push_one(2, 3, RT, 202, 2, 0, 0);
    note("draining eg3");
    ready_mode[3] = 0;
    drain();

    note("congestion thresholds on eg5");
    ready_mode[5] = 1;
    for (int k = 0; k < 15; k++)
      push_one(1 + k % 7, 5, RT, 200, 1, 0, 1);
    push_one(2, 5, RT, 200, 2, 1, 1);
    push_one(3, 5, RT, 200, 1, 0, 1);
    push_one(2, 5, RT, 200, 2, 1, 1);
    push_one(4, 5, NRT, 201, 2, 0, 1);
    push_one(4, 5, NRT, 201, 2, 0, 1);
    push_one(3, 5, RT, 200, 1, 0, 1);
    push_one(4, 5, NRT, 201, 1, 0, 1);
    push_one(4, 5, NRT, 201, 1, 0, 1);
    push_one(5, 5, RT, 200, 1, 0, 0);
    push_one(2, 5, RT, 200, 1, 1, 0);
    push_one(4, 5, NRT, 201, 1, 0, 0);
    push_one(5, 5, RT, 200, 1, 0, 1);
    push_one(2, 5, RT, 200, 1, 1, 1);
    ready_mode[5] = 0;
    drain();

    note("lowered thresholds on eg6");
    register_write(REG_THR_CLP, 3);
    register_write(REG_THR_NRT, 5);
    register_write(REG_THR_CLP_CONG, 1);
    register_write(REG_THR_NRT_CONG, 2);
    ready_mode[6] = 1;
    for (int k = 0; k < 5; k++) begin
      push_one(1 + k, 6, NRT, 201, 1, k % 2, 0);
      push_one(2 + k, 6, NRT, 201, 2, 1, 0);
      push_one(7 - k, 6, RT, 200, 1, 1, 0);
    end
    push_one(3, 6, RT, 200, 1, 0, 1);
    for (int k = 0; k < 4; k++) begin
      push_one(1 + k, 6, NRT, 201, 1, k % 2, 1);
      push_one(7 - k, 6, RT, 200, 1, 1, 1);
      push_one(6 - k, 6, RT, 200, 1, 0, 1);
    end
    ready_mode[6] = 0;
    drain();
    register_write(REG_THR_CLP, 24);
    register_write(REG_THR_NRT, 28);
    register_write(REG_THR_CLP_CONG, 16);
    register_write(REG_THR_NRT_CONG, 20);

    // Raise reassembly_cap so that the two packets run out of slots
    note("two long merged packets into eg4");
    register_write(REG_MERGE_CAP, 20);
    register_write(REG_REASSEMBLY_CAP, 127);
    push_packet(1, 4, RT, 202, 18);
    push_packet(2, 4, RT, 202, 18);
    drain();
    register_write(REG_REASSEMBLY_CAP, 16);
    push_packet(1, 4, RT, 202, 5);
    push_packet(3, 4, NRT, 203, 4);
    drain();

    note("merged packets against merge_cap");
    register_write(REG_MERGE_CAP, 8);
    push_packet(5, 7, RT, 202, 10);
    drain();
    push_packet(5, 7, RT, 202, 8);
    push_packet(6, 7, NRT, 203, 9);
    drain();
    register_write(REG_MERGE_CAP, 0);
    push_packet(6, 7, NRT, 203, 1);
    push_packet(6, 7, RT, 200, 1);
    drain();
    register_write(REG_MERGE_CAP, 8);
    read_counters();
  endtask

  // Control

  task automatic run_control();
    note("table and register access");
    table_write(300, 1, 0, 1, 20'habcde);
    control(OP_TABLE_WRITE, 301, 32'hff80_1234);
    control(OP_TABLE_READ, 300, 0);
    control(OP_TABLE_READ, 301, 0);
    control(OP_TABLE_READ, 302, 0);
    control(OP_TABLE_WRITE, CTRL_FLOW, 32'h0040_0001);
    control(OP_TABLE_READ, CTRL_FLOW, 0);
    for (int r = 0; r <= REG_THR_NRT_CELL; r++) begin
      register_read(r);
      register_write(r, 32'h5a5a_5a00 | (r * 7 + 3));
      register_read(r);
    end
    register_write(REG_THR_CLP, 24);
    register_write(REG_THR_NRT, 28);
    register_write(REG_THR_CLP_CONG, 16);
    register_write(REG_THR_NRT_CONG, 20);
    register_write(REG_THR_SERVE, 16);
    register_write(REG_MERGE_CAP, 8);
    register_write(REG_REASSEMBLY_CAP, 16);
    register_write(REG_THR_NRT_CELL, 28);
    foreach (read_only_or_unknown[k]) begin
      register_write(read_only_or_unknown[k], 32'h1234);
      register_read(read_only_or_unknown[k]);
    end
    control(0, 5, 1);
    control(6, 5, 1);
    control(15, 5, 1);
    run_status_reads();
    for (int o = 0; o < PORTS; o++) begin
      ctrl_out = o;
      control(OP_TABLE_READ, 300, 0);
    end
    ctrl_out = 7;

    note("table writes in mid-packet");
    table_write(400, 1, 1, 1, 20'h00400);
    table_write(401, 1, 1, 0, 20'h00401);
    table_write(402, 1, 0, 0, 20'h00402);
    for (int k = 0; k < 40; k++)
      push_packet(4, 7, RT, 401, 1);
    push_packet(3, 6, RT, 400, 6);
    push_packet(5, 6, NRT, 402, 6);
    wait_cells(3);
    table_write(400, 1, 1, 0, 20'h00400);
    table_write(401, 1, 1, 0, 20'h09999);
    table_write(402, 1, 1, 0, 20'h00777);
    table_write(401, 0, 1, 0, 20'h09999);
    table_write(400, 0, 0, 1, 20'h00401);
    table_write(401, 1, 1, 1, 20'h01111);
    push_packet(3, 6, RT, 400, 2);
    push_packet(5, 6, RT, 402, 2);
    drain();
    table_write(400, 1, 1, 0, 20'h00455);
    push_packet(3, 6, RT, 400, 2);
    push_packet(4, 7, RT, 401, 3);
    drain();

    note("replies with eg0 not ready and output 0 full");
    table_write(200, 1, 1, 0, 20'h00200);
    ready_mode[0] = 1;
    ctrl_out = 3;
    for (int k = 0; k < 40; k++)
      push_packet(5, 0, RT, 200, 1);
    wait_cells(36);
    control(OP_REG_READ, REG_THR_CLP, 0, 0);
    wait_cells(3);
    control(OP_REG_READ, REG_CTRL_REFUSED, 0, 0);
    wait_cells(3);
    control(OP_TABLE_WRITE, 310, 32'h0040_0310, 0);
    wait_cells(3);
    note("releasing eg0");
    ready_mode[0] = 0;
    drain();
    ctrl_out = 0;
    register_read(REG_CTRL_REFUSED);
    control(OP_TABLE_READ, 310, 0);
    ctrl_out = 7;
    read_counters();
  endtask

  int read_only_or_unknown [$] = '{'h08, 'h09, 'h0a, 'h0e, 'h0f, 'h10, 'h15, 'h17, 'h18, 'h1c, 'h1f, 'h20, 'h3ff};

  // Read the packet status of a flow and return beat 2 of its reply
  task automatic read_status(int flow, output word_t value);
    control(OP_PACKET_STATUS, flow, random_word());
    if (reply_beat1[31:28] != OP_PACKET_STATUS || reply_beat1[9:0] != flow[9:0] || reply_beat1[15])
      fail($sformatf("packet status of flow %0d: reply beat 1 is %08h", flow, reply_beat1));
    if (reply_beat2[31:16] != 0)
      fail($sformatf("packet status of flow %0d: bits 31:16 of %08h are not 0", flow, reply_beat2));
    value = reply_beat2;
  endtask

  task automatic expect_status(int flow, word_t expected, string what);
    word_t value;
    read_status(flow, value);
    if (value != expected)
      fail($sformatf("%s: packet status of flow %0d is %04h, expected %04h", what, flow, value, expected));
    else
      note($sformatf("%s: packet status of flow %0d is %04h", what, flow, value));
  endtask

  task automatic run_status_reads();
    ingress_cell held_unmerged [$];
    ingress_cell held_other [$];
    ingress_cell held_merged [$];
    ingress_cell held_unknown [$];

    note("packet status of open, discarded and closed packets");
    table_write(410, 1, 1, 0, 20'h00410);
    table_write(411, 1, 0, 1, 20'h00411);
    expect_status(5, 0, "no packet open");
    expect_status(410, 0, "no packet open");

    // Open packets and hold their last cells back
    push_packet(3, 6, RT, 410, 3);
    hold_back(3, 6, RT, 2, held_unmerged);
    push_packet(6, 1, RT, 410, 2);
    hold_back(6, 1, RT, 1, held_other);
    push_packet(5, 2, NRT, 411, 3);
    hold_back(5, 2, NRT, 1, held_merged);
    push_packet(4, 5, NRT, 412, 2);
    hold_back(4, 5, NRT, 1, held_unknown);
    wait_sent();
    expect_status(410, 16'h0042, "unmerged packets open at eg1 and eg6");
    expect_status(411, 16'h0400, "merged packet open at eg2");
    expect_status(412, 16'h0020, "packet of an unknown flow discarded at eg5");

    // Close them
    release_held(3, 6, RT, held_unmerged);
    release_held(6, 1, RT, held_other);
    release_held(5, 2, NRT, held_merged);
    release_held(4, 5, NRT, held_unknown);
    drain();
    expect_status(410, 0, "packets closed");
    expect_status(411, 0, "packets closed");
    expect_status(412, 0, "packets closed");
  endtask

  // Ingress contract breaches

  task automatic inject(int port, int ahead, bit [15:0] mask);
    ingress_cell item = new_cell(port, 201, 1, 0, 0);
    item.valid = mask;
    plan[port][current_cell_time + ahead] = item;
  endtask

  task automatic run_breach();
    ingress_cell item;

    table_write(200, 1, 1, 0, 20'h00200);
    table_write(201, 1, 0, 0, 20'h00201);
    table_write(203, 1, 0, 1, 20'h00203);

    note("beats without a grant");
    inject(3, 3, 16'h03f0);
    inject(6, 3, 16'hffff);
    wait_cells(4);
    inject(6, 2, 16'h8000);
    inject(1, 2, 16'h0001);
    wait_cells(4);

    note("granted cells with missing beats");
    item = new_cell(2, 200, 1, 0, 0);
    item.valid = 16'hfffe;
    voq[2][4][RT].push_back(item);
    item = new_cell(5, 200, 1, 0, 0);
    item.valid = 16'h7f77;
    voq[5][4][RT].push_back(item);
    item = new_cell(5, 200, 1, 0, 0);
    item.valid = 16'h0003;
    voq[5][4][RT].push_back(item);
    item = control_cell(OP_TABLE_WRITE, 0, 250, 32'h0040_0250);
    item.valid = 16'hfffd;
    voq[0][2][RT].push_back(item);
    drain();
    wait_cells(4);

    note("unused grants");
    req_extra[4] = 16'h0101;
    wait_cells(3);
    req_extra[4] = 0;
    wait_cells(2);

    note("second open packet for one output and class");
    push_packet(1, 4, NRT, 201, 1);
    voq[1][4][NRT][0].eop = 0;
    push_packet(1, 4, NRT, 202, 1);
    push_packet(1, 4, NRT, 204, 2);
    push_packet(1, 4, NRT, 201, 1);
    drain();
    push_packet(2, 5, NRT, 203, 2);
    voq[2][5][NRT][1].eop = 0;
    push_packet(2, 5, NRT, 201, 1);
    push_packet(2, 5, NRT, 203, 1);
    drain();

    note("second open packet at every output");
    table_write(205, 1, 0, 1, 20'h00205);
    table_write(206, 1, 0, 1, 20'h00206);
    table_write(207, 1, 1, 0, 20'h00207);
    table_write(208, 1, 1, 1, 20'h00208);
    for (int o = 0; o < PORTS; o++) begin
      push_packet((o + 1) % PORTS, o, NRT, 205, 1);
      voq[(o + 1) % PORTS][o][NRT][$].eop = 0;
      push_packet((o + 1) % PORTS, o, NRT, 206, 1);
      push_packet((o + 1) % PORTS, o, NRT, 205, 1);
      push_packet((o + 2) % PORTS, o, RT, 208, 1);
      voq[(o + 2) % PORTS][o][RT][$].eop = 0;
      push_packet((o + 2) % PORTS, o, RT, 207, 1);
      push_packet((o + 2) % PORTS, o, RT, 208, 2);
    end
    drain();

    note("unknown flows and flow 1023 on data ports");
    push_packet(4, 2, NRT, CTRL_FLOW, 1);
    push_packet(7, 2, RT, CTRL_FLOW, 2);
    push_packet(3, 1, NRT, 222, 3);
    push_packet(3, 1, NRT, 201, 1);
    drain();
    read_counters();
  endtask

  // Protocol model cases

  // Read a register and return beat 2 of its reply
  task automatic read_value(int addr, output word_t value);
    register_read(addr);
    if (reply_beat1[9:0] != addr[9:0] || reply_beat1[15])
      fail($sformatf("register %0h: reply beat 1 is %08h", addr, reply_beat1));
    value = reply_beat2;
  endtask

  task automatic expect_drops(int out, word_t earlier, int added, string what);
    word_t value;
    read_value(REG_OUTPUT_DROPS + out, value);
    if (value != earlier + added)
      fail($sformatf("%s: output_drops of eg%0d went from %0d to %0d, expected %0d", what, out, earlier, value, earlier + added));
    else
      note($sformatf("%s: eg%0d counted %0d discarded cells", what, out, added));
  endtask

  task automatic wait_sent();
    while (!sources_empty())
      @(negedge clk);
    wait_cells(2);
  endtask

  // Take the last cells of a queued packet back, to send them later
  function automatic void hold_back(int port, int out, int cls, int count, ref ingress_cell held [$]);
    repeat (count)
      held.push_front(voq[port][out][cls].pop_back());
  endfunction

  function automatic void release_held(int port, int out, int cls, ref ingress_cell held [$]);
    while (held.size() > 0)
      voq[port][out][cls].push_back(held.pop_front());
  endfunction

  function automatic void expect_left(int first_uid, int count, bit left, string what);
    for (int uid = first_uid; uid < first_uid + count; uid++)
      if (seen_at.exists(uid) != left)
        fail($sformatf("%s: cell %0d of %0d %s", what, uid - first_uid + 1, count, left ? "never left" : "left the egress"));
  endfunction

  // Single unmerged cells from the inputs other than skip, round robin
  function automatic void fill_output(int out, int count, int skip, int flow);
    int port = 0;
    for (int k = 0; k < count; k++) begin
      if (port == skip)
        port = (port + 1) % PORTS;
      push_packet(port, out, RT, flow, 1);
      port = (port + 1) % PORTS;
    end
  endfunction

  // Hold every egress, send one cell more than an output holds to each, and
  // check that exactly the slot count is kept
  task automatic fill_every_output(int flow, string what);
    word_t drops [PORTS];
    int sent [PORTS];

    for (int o = 0; o < PORTS; o++) begin
      read_value(REG_OUTPUT_DROPS + o, drops[o]);
      sent[o] = data_cells[o];
    end
    set_ready(1);
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k <= SLOTS; k++)
        push_packet(i, (i + 3) % PORTS, RT, flow, 1);
    wait_sent();
    set_ready(0);
    drain();
    for (int o = 0; o < PORTS; o++) begin
      int capacity = o == 0 ? SLOTS - 1 : SLOTS;
      if (data_cells[o] - sent[o] != capacity)
        fail($sformatf("%s: eg%0d sent %0d cells after a fill, %0d slots expected", what, o, data_cells[o] - sent[o], capacity));
      expect_drops(o, drops[o], SLOTS + 1 - capacity, what);
    end
  endtask

  task automatic run_models();
    ingress_cell held [$];
    word_t drops;
    int first;
    int sent;
    int over_cap = model.merge_cap + 1;

    table_write(500, 1, 1, 0, 20'h00500);
    table_write(501, 1, 0, 0, 20'h00501);
    table_write(502, 1, 1, 1, 20'h00502);
    table_write(503, 1, 0, 1, 20'h00503);

    // Send a merged packet over the cap
    note("merged packet one cell over merge_cap alone on eg5");
    read_value(REG_OUTPUT_DROPS + 5, drops);
    first = uid_count;
    push_packet(1, 5, NRT, 503, over_cap);
    drain();
    expect_left(first, over_cap, 0, "merged packet over the cap");
    expect_drops(5, drops, over_cap, "merged packet over the cap");

    // Fill eg5 to one cell past its slots
    note("eg5 filled to its slot count after the discard");
    read_value(REG_OUTPUT_DROPS + 5, drops);
    sent = data_cells[5];
    ready_mode[5] = 1;
    fill_output(5, SLOTS + 1, 1, 500);
    wait_sent();
    ready_mode[5] = 0;
    drain();
    if (data_cells[5] - sent != SLOTS)
      fail($sformatf("eg5 sent %0d cells after a fill, %0d slots expected", data_cells[5] - sent, SLOTS));
    expect_drops(5, drops, 1, "eg5 fill");

    // Let the first cell leave, then fill eg5
    note("unmerged packet cut short after its first cell left eg5");
    read_value(REG_OUTPUT_DROPS + 5, drops);
    first = uid_count;
    push_packet(1, 5, NRT, 501, 3);
    hold_back(1, 5, NRT, 2, held);
    wait_sent();
    if (!seen_at.exists(first))
      fail("cut-short packet: first cell has not left before eg5 is held");
    ready_mode[5] = 1;
    fill_output(5, SLOTS, 1, 500);
    wait_sent();

    // Send the second cell into the full output
    voq[1][5][NRT].push_back(held.pop_front());
    wait_sent();
    ready_mode[5] = 0;
    drain();

    // Send the end-of-packet cell into the empty output
    release_held(1, 5, NRT, held);
    drain();
    expect_left(first, 1, 1, "cut-short packet");
    if (left_eop.exists(first) && left_eop[first])
      fail("cut-short packet: first cell left with eg5_eop");
    expect_left(first + 1, 1, 0, "cut-short packet");
    expect_left(first + 2, 1, 1, "cut-short packet end");
    if (left_eop.exists(first + 2) && !left_eop[first + 2])
      fail("cut-short packet: end-of-packet cell left without eg5_eop");
    expect_drops(5, drops, 1, "cut-short packet");

    // Check the next packet of the flow
    first = uid_count;
    push_packet(1, 5, NRT, 501, 2);
    drain();
    expect_left(first, 2, 1, "packet after the cut-short one");
    if (left_eop.exists(first) && left_eop.exists(first + 1) && (left_eop[first] || !left_eop[first + 1]))
      fail("packet after the cut-short one: eg5_eop not on its last cell alone");

    // Refuse a first cell above thr_nrt
    note("packet refused at its first cell while eg5 is above thr_nrt");
    read_value(REG_OUTPUT_DROPS + 5, drops);
    ready_mode[5] = 1;
    fill_output(5, 30, 1, 500);
    wait_sent();
    first = uid_count;
    push_packet(1, 5, NRT, 501, 3);
    hold_back(1, 5, NRT, 2, held);
    wait_sent();

    // Empty eg5, then send the rest
    ready_mode[5] = 0;
    drain();
    release_held(1, 5, NRT, held);
    drain();
    expect_left(first, 3, 0, "refused packet");
    expect_drops(5, drops, 3, "refused packet");
    first = uid_count;
    push_packet(1, 5, NRT, 501, 1);
    drain();
    expect_left(first, 1, 1, "packet after the refused one");

    // A cut-through cell admitted between the cells of a merged packet must
    // leave the packet's slots marked for its partial packet discard.
    note("merged packets discarded behind a cut-through cell at every output");
    for (int o = 0; o < PORTS; o++) begin
      int depth = 2 * o + 8;

      // Hold cells ahead of the packet
      read_value(REG_OUTPUT_DROPS + o, drops);
      ready_mode[o] = 1;
      for (int k = 0; k < depth; k++)
        push_packet((o + 1) % PORTS, o, RT, 500, 1);
      wait_sent();

      // Send the merged cells, one cut-through cell, then the cell over the cap
      first = uid_count;
      push_packet((o + 2) % PORTS, o, RT, 502, over_cap);
      hold_back((o + 2) % PORTS, o, RT, 1, held);
      wait_sent();
      push_packet((o + 3) % PORTS, o, RT, 500, 1);
      wait_sent();
      release_held((o + 2) % PORTS, o, RT, held);
      wait_sent();
      ready_mode[o] = 0;
      drain();
      expect_left(first, over_cap, 0, "merged packet behind a cut-through cell");
      expect_drops(o, drops, over_cap, "merged packet behind a cut-through cell");
    end
    fill_every_output(500, "fill after the discards");
    read_counters();
  endtask

  // End mark of a cut-short unmerged packet

  // Check which cells of a flow, counted from first_uid, left and in what
  // order, with their eop marks and labels
  task automatic expect_sequence(int flow, int first_uid, int picks [$], bit eops [$], int labels [$], string what);
    int cells [$];
    int order [$];
    int index [int];
    int uid;

    for (uid = first_uid; uid < uid_count; uid++)
      if (by_uid[uid].flow() == flow) begin
        index[uid] = cells.size();
        cells.push_back(uid);
        if (seen_at.exists(uid))
          order.push_back(uid);
      end
    for (int a = 1; a < order.size(); a++)
      for (int b = a; b > 0 && seen_at[order[b]] < seen_at[order[b - 1]]; b--) begin
        uid = order[b];
        order[b] = order[b - 1];
        order[b - 1] = uid;
      end

    if (order.size() != picks.size()) begin
      fail($sformatf("%s: %0d of %0d cells left, expected %0d", what, order.size(), cells.size(), picks.size()));
      return;
    end
    foreach (picks[k]) begin
      uid = order[k];
      if (index[uid] != picks[k])
        fail($sformatf("%s: egress cell %0d is cell %0d, expected cell %0d", what, k + 1, index[uid] + 1, picks[k] + 1));
      else if (left_eop[uid] != eops[k])
        fail($sformatf("%s: cell %0d left with eop %0d, expected %0d", what, picks[k] + 1, left_eop[uid], eops[k]));
      else if (left_beat0[uid][19:0] != labels[k])
        fail($sformatf("%s: cell %0d left with label %05h, expected %05h", what, picks[k] + 1, left_beat0[uid][19:0], labels[k]));
    end
    note($sformatf("%s: %0d of %0d cells left as expected", what, order.size(), cells.size()));
  endtask

  task automatic run_ppd_end();
    ingress_cell held [$];
    word_t drops;
    int first;

    table_write(700, 1, 1, 0, 20'h00700);
    table_write(701, 1, 1, 0, 20'h0a701);

    // Hold eg6 with two slots free
    note("packet A loses its third cell at a full eg6, its end-of-packet cell is kept");
    read_value(REG_OUTPUT_DROPS + 6, drops);
    ready_mode[6] = 1;
    fill_output(6, SLOTS - 2, 1, 700);
    wait_sent();

    // Send A1 to A3 into the last two slots
    first = uid_count;
    push_packet(1, 6, RT, 701, 4);
    push_packet(1, 6, RT, 701, 2);
    hold_back(1, 6, RT, 3, held);
    wait_sent();
    ready_mode[6] = 0;
    drain();

    // Send A4, B1 and B2 into the empty output
    release_held(1, 6, RT, held);
    drain();
    expect_sequence(701, first, '{0, 1, 3, 4, 5}, '{0, 0, 1, 0, 1}, '{'h0a701, 'h0a701, 'h0a701, 'h0a701, 'h0a701}, "packets A and B on eg6");
    expect_drops(6, drops, 1, "packets A and B on eg6");

    // Lose A3 and A4, then move the flow to a new label
    note("packet A loses its end-of-packet cell too and stays open on its label");
    read_value(REG_OUTPUT_DROPS + 6, drops);
    ready_mode[6] = 1;
    fill_output(6, SLOTS - 2, 1, 700);
    wait_sent();
    first = uid_count;
    push_packet(1, 6, RT, 701, 4);
    wait_sent();
    expect_status(701, 16'h0040, "packet A owing its end mark");
    table_write(701, 1, 1, 0, 20'h0b701);
    ready_mode[6] = 0;
    drain();

    // Close A with the end mark of the next packet, then send C
    push_packet(1, 6, RT, 701, 3);
    drain();
    expect_status(701, 0, "packet A closed by a later end mark");
    push_packet(1, 6, RT, 701, 2);
    drain();
    expect_sequence(701, first, '{0, 1, 6, 7, 8}, '{0, 0, 1, 0, 1}, '{'h0a701, 'h0a701, 'h0a701, 'h0b701, 'h0b701}, "packets A, B and C on eg6");
    expect_drops(6, drops, 4, "packets A, B and C on eg6");
    read_counters();
  endtask

  // Truncated packet that lost its end mark, followed by another flow

  localparam int LOST_FLOW = 40;
  localparam int OTHER_FLOW = 41;
  localparam int LOST_FILL_FLOW = 42;
  localparam int LOST_PORT = 6;
  localparam int LOST_OUT = 3;

  // Table entries of the three flows, flows 40 and 41 in class cls
  task automatic lost_end_flows(int cls);
    table_write(LOST_FLOW, 1, cls == RT, 0, 'h00040);
    table_write(OTHER_FLOW, 1, cls == RT, 0, 'h00041);
    table_write(LOST_FILL_FLOW, 1, 1, 0, 'h00042);
  endtask

  // Send A1 into eg3 held not ready, fill the output with real-time cells of
  // ig7 and lose A2, the end-of-packet cell. Then let eg3 drain.
  task automatic lose_end_mark(int cls, int fill, string what);
    ingress_cell held [$];
    word_t drops;
    int first;
    int fill_first;
    int picks [$];
    bit eops [$];
    int labels [$];

    read_value(REG_OUTPUT_DROPS + LOST_OUT, drops);
    ready_mode[LOST_OUT] = 1;
    first = uid_count;
    push_packet(LOST_PORT, LOST_OUT, cls, LOST_FLOW, 2);
    hold_back(LOST_PORT, LOST_OUT, cls, 1, held);
    wait_sent();
    if (model.waiting_cells(LOST_OUT) != 1)
      fail($sformatf("%s: eg%0d holds %0d cells after A1, expected 1", what, LOST_OUT, model.waiting_cells(LOST_OUT)));

    // Fill eg3 from ig7
    fill_first = uid_count;
    for (int k = 0; k < fill; k++) begin
      push_packet(7, LOST_OUT, RT, LOST_FILL_FLOW, 1);
      picks.push_back(k);
      eops.push_back(1);
      labels.push_back('h00042);
    end
    wait_sent();
    if (model.waiting_cells(LOST_OUT) != fill + 1)
      fail($sformatf("%s: eg%0d holds %0d cells after the fill, expected %0d", what, LOST_OUT, model.waiting_cells(LOST_OUT), fill + 1));

    // Lose A2, then drain eg3
    release_held(LOST_PORT, LOST_OUT, cls, held);
    wait_sent();
    expect_drops(LOST_OUT, drops, 1, {what, ", A2 lost"});
    ready_mode[LOST_OUT] = 0;
    drain();
    expect_sequence(LOST_FLOW, first, '{0}, '{0}, '{'h00040}, {what, ", A1 without its end mark"});
    expect_sequence(LOST_FILL_FLOW, fill_first, picks, eops, labels, {what, ", fill cells"});
    expect_status(LOST_FLOW, 16'h0001 << LOST_OUT, {what, ", packet A owing its end mark"});
  endtask

  // Send ten packets of flow 41 from ig6 to eg3, which must pass whole
  task automatic other_flow_packets(int cls, string what);
    word_t drops;
    int first;
    int picks [$];
    bit eops [$];
    int labels [$];

    read_value(REG_OUTPUT_DROPS + LOST_OUT, drops);
    first = uid_count;
    for (int p = 0; p < 10; p++) begin
      int length = 1 + pick(3);
      push_packet(LOST_PORT, LOST_OUT, cls, OTHER_FLOW, length);
      for (int k = 0; k < length; k++) begin
        picks.push_back(picks.size());
        eops.push_back(k == length - 1);
        labels.push_back('h00041);
      end
    end
    drain();
    expect_sequence(OTHER_FLOW, first, picks, eops, labels, {what, ", packets of flow 41"});
    expect_drops(LOST_OUT, drops, 0, {what, ", packets of flow 41"});
    expect_status(LOST_FLOW, 0, {what, ", packet A closed by flow 41"});
  endtask

  task automatic run_lost_end();
    ingress_cell held [$];
    word_t drops;
    int first;

    // Lose A2 above thr_nrt_cell
    note("non-real-time packet A loses its end mark above thr_nrt_cell, flow 41 follows");
    lost_end_flows(NRT);
    lose_end_mark(NRT, model.thr_nrt_cell, "non-real-time, above thr_nrt_cell");
    other_flow_packets(NRT, "non-real-time, above thr_nrt_cell");

    // Lose A2 for want of a slot
    restart_case("the real-time case");
    note("real-time packet A loses its end mark at a full eg3, flow 41 follows");
    lost_end_flows(RT);
    lose_end_mark(RT, SLOTS - 1, "real-time, no free slot");
    other_flow_packets(RT, "real-time, no free slot");

    // Raise thr_nrt_cell so that only the slot count stops A2
    restart_case("the non-real-time case without a free slot");
    note("non-real-time packet A loses its end mark at a full eg3 with thr_nrt_cell raised, flow 41 follows");
    lost_end_flows(NRT);
    register_write(REG_THR_NRT_CELL, 127);
    lose_end_mark(NRT, SLOTS - 1, "non-real-time, no free slot");
    other_flow_packets(NRT, "non-real-time, no free slot");

    // Let flow 40 send the next packet itself, on a new label
    restart_case("the case of flow 40's next packet");
    note("flow 40 sends its next packet after the lost end mark, with a cell of flow 41 inside it");
    lost_end_flows(NRT);
    lose_end_mark(NRT, model.thr_nrt_cell, "flow 40 next");
    table_write(LOST_FLOW, 1, 0, 0, 'h00440);

    // Send B1, one cell of flow 41, then B2 and B3
    read_value(REG_OUTPUT_DROPS + LOST_OUT, drops);
    first = uid_count;
    push_packet(LOST_PORT, LOST_OUT, NRT, LOST_FLOW, 3);
    hold_back(LOST_PORT, LOST_OUT, NRT, 2, held);
    push_packet(LOST_PORT, LOST_OUT, NRT, OTHER_FLOW, 1);
    release_held(LOST_PORT, LOST_OUT, NRT, held);
    drain();
    expect_sequence(LOST_FLOW, first, '{2}, '{1}, '{'h00040}, "flow 40 next, B3 closes packet A");
    expect_left(first + 3, 1, 0, "flow 40 next, cell of flow 41 inside packet B");
    expect_drops(LOST_OUT, drops, 3, "flow 40 next");
    expect_status(LOST_FLOW, 0, "flow 40 next, packet A closed by B3");

    // Check that both flows pass again
    first = uid_count;
    push_packet(LOST_PORT, LOST_OUT, NRT, LOST_FLOW, 2);
    drain();
    expect_sequence(LOST_FLOW, first, '{0, 1}, '{0, 1}, '{'h00440, 'h00440}, "flow 40 next, packet C");
    other_flow_packets(NRT, "flow 40 next");
    read_counters();
  endtask

  // End mark of a cut-short packet at every output, input and class

  localparam int SWEEP_FILL_FLOW = 750;
  localparam int SWEEP_RT_FLOW = 751;
  localparam int SWEEP_NRT_FLOW = 752;

  int sweep_cut [2][PORTS][PORTS];
  int sweep_next [2][PORTS][PORTS];

  // Let count[o] more cells leave each egress, then hold it again
  task automatic release_cells(int count [PORTS]);
    int target [PORTS];
    longint limit = now + 4 * SLOTS * CELL_CYCLES;
    bit holding = 0;

    for (int o = 0; o < PORTS; o++) begin
      target[o] = data_cells[o] + count[o];
      ready_mode[o] = count[o] > 0 ? 0 : 1;
    end
    while (!holding && now < limit) begin
      @(negedge clk);
      holding = 1;
      for (int o = 0; o < PORTS; o++)
        if (data_cells[o] >= target[o])
          ready_mode[o] = 1;
        else
          holding = 0;
    end
    if (!holding)
      fail("sweep: egress ports did not release the expected cells");
  endtask

  // Each output is one cell short of its limit when the round starts. The
  // first cell of a three-cell packet fills it, so the second is lost, and
  // four cells leave before the end-of-packet cell and the next two-cell
  // packet of the flow arrive.
  task automatic sweep_round(int cls, int round);
    ingress_cell held [PORTS];
    int count [PORTS];
    int flow = cls == RT ? SWEEP_RT_FLOW : SWEEP_NRT_FLOW;

    // Send the first two cells
    for (int o = 0; o < PORTS; o++) begin
      int port = (round + o) % PORTS;
      sweep_cut[cls][round][o] = uid_count;
      push_packet(port, o, cls, flow, 3);
      held[o] = voq[port][o][cls].pop_back();
    end
    wait_sent();

    // Free four slots at every output
    for (int o = 0; o < PORTS; o++)
      count[o] = 4;
    release_cells(count);

    // Send the end-of-packet cells, then the next packets
    for (int o = 0; o < PORTS; o++) begin
      int port = (round + o) % PORTS;
      voq[port][o][cls].push_back(held[o]);
      sweep_next[cls][round][o] = uid_count;
      push_packet(port, o, cls, flow, 2);
    end
    wait_sent();
  endtask

  // Check one cut-short packet and the packet after it
  function automatic bit check_sweep(int cls, int round, int out);
    int cut = sweep_cut[cls][round][out];
    int next = sweep_next[cls][round][out];
    int uids [4] = '{cut, cut + 2, next, next + 1};
    bit eops [4] = '{0, 1, 0, 1};
    string names [4] = '{"first cell", "end-of-packet cell", "first cell of the next packet", "end-of-packet cell of the next packet"};
    int label = cls == RT ? 'h0a751 : 'h0a752;
    string what = $sformatf("%s packet of ig%0d at eg%0d", cls == RT ? "real-time" : "non-real-time", (round + out) % PORTS, out);
    bit good = 1;

    if (seen_at.exists(cut + 1)) begin
      fail($sformatf("%s: the lost second cell left the egress", what));
      good = 0;
    end
    foreach (uids[k]) begin
      if (!seen_at.exists(uids[k])) begin
        fail($sformatf("%s: %s never left", what, names[k]));
        return 0;
      end
      if (left_eop[uids[k]] != eops[k]) begin
        fail($sformatf("%s: %s left with eg%0d_eop %0d", what, names[k], out, left_eop[uids[k]]));
        good = 0;
      end
      if (left_beat0[uids[k]][19:0] != label) begin
        fail($sformatf("%s: %s left with label %05h, expected %05h", what, names[k], left_beat0[uids[k]][19:0], label));
        good = 0;
      end
      if (k > 0 && seen_at[uids[k]] <= seen_at[uids[k - 1]]) begin
        fail($sformatf("%s: %s left before the %s", what, names[k], names[k - 1]));
        good = 0;
      end
    end
    return good;
  endfunction

  task automatic run_ppd_sweep();
    word_t drops [PORTS];
    int count [PORTS];
    int kept [2] = '{0, 0};

    table_write(SWEEP_FILL_FLOW, 1, 1, 0, 20'h0a750);
    table_write(SWEEP_RT_FLOW, 1, 1, 0, 20'h0a751);
    table_write(SWEEP_NRT_FLOW, 1, 0, 0, 20'h0a752);
    for (int o = 0; o < PORTS; o++)
      read_value(REG_OUTPUT_DROPS + o, drops[o]);

    // Hold every egress one cell short of its data slots
    note("every egress held one cell short of its data slots");
    set_ready(1);
    for (int o = 0; o < PORTS; o++)
      for (int k = 0; k < model.data_capacity(o) - 1; k++)
        push_packet((o + 1 + k) % PORTS, o, RT, SWEEP_FILL_FLOW, 1);
    wait_sent();

    // Real-time packets lose their second cell for want of a slot
    for (int round = 0; round < PORTS; round++) begin
      note($sformatf("real-time round %0d of %0d, eg0 takes its packet from ig%0d", round + 1, PORTS, round));
      sweep_round(RT, round);
    end

    // Bring every output down to one cell below thr_nrt_cell
    for (int o = 0; o < PORTS; o++)
      count[o] = model.data_capacity(o) - model.thr_nrt_cell;
    release_cells(count);

    // Non-real-time packets lose their second cell above thr_nrt_cell
    for (int round = 0; round < PORTS; round++) begin
      note($sformatf("non-real-time round %0d of %0d, eg0 takes its packet from ig%0d", round + 1, PORTS, round));
      sweep_round(NRT, round);
    end
    set_ready(0);
    drain();

    for (int c = 0; c < 2; c++)
      for (int round = 0; round < PORTS; round++)
        for (int o = 0; o < PORTS; o++)
          kept[c] += check_sweep(c, round, o);
    note($sformatf("cut-short packets that kept their end mark: %0d of 64 real-time, %0d of 64 non-real-time", kept[RT], kept[NRT]));
    for (int o = 0; o < PORTS; o++)
      expect_drops(o, drops[o], 2 * PORTS, "sweep");
  endtask

  // Lost end mark at every output, input and class, and the next flow

  localparam int END_RT_FLOW = 760;
  localparam int END_NRT_FLOW = 761;
  localparam int NEXT_RT_FLOW = 762;
  localparam int NEXT_NRT_FLOW = 763;

  ingress_cell lost_ends [2][PORTS][PORTS];
  ingress_cell next_ends [2][PORTS][PORTS];
  int end_first [2][PORTS][PORTS];
  int end_linked [2][PORTS][PORTS];
  int next_first [2][PORTS][PORTS];

  // Send the end-of-packet cells held back for one round into the full outputs
  function automatic void send_lost_ends(int cls, int round);
    for (int o = 0; o < PORTS; o++) begin
      int port = (round + o) % PORTS;
      voq[port][o][cls].push_back(lost_ends[cls][port][o]);
    end
  endfunction

  // Open a two-cell packet of the next flow behind each lost end mark, and
  // keep its end-of-packet cell back
  function automatic void open_next(int cls, int round);
    int flow = cls == RT ? NEXT_RT_FLOW : NEXT_NRT_FLOW;
    for (int o = 0; o < PORTS; o++) begin
      int port = (round + o) % PORTS;
      next_first[cls][port][o] = uid_count;
      push_packet(port, o, cls, flow, 2);
      next_ends[cls][port][o] = voq[port][o][cls].pop_back();
    end
  endfunction

  // Check the truncated packet of one input, output and class, and the
  // packet of the next flow that took its place
  function automatic bit check_lost_end(int cls, int port, int out);
    int first = end_first[cls][port][out];
    int linked = end_linked[cls][port][out];
    int next = next_first[cls][port][out];
    int end_label = cls == RT ? 'h0a760 : 'h0a761;
    int next_label = cls == RT ? 'h0a762 : 'h0a763;
    string kind = cls == RT ? "real-time" : "non-real-time";
    string what = $sformatf("%s packets of ig%0d at eg%0d", kind, port, out);
    bit good = 1;

    for (int uid = first; uid < first + linked; uid++)
      if (!seen_at.exists(uid)) begin
        fail($sformatf("%s: cell %0d of the truncated packet never left", what, uid - first + 1));
        good = 0;
      end else if (left_eop[uid] || left_beat0[uid][19:0] != end_label) begin
        fail($sformatf("%s: cell %0d of the truncated packet left with eop %0d and label %05h", what, uid - first + 1, left_eop[uid], left_beat0[uid][19:0]));
        good = 0;
      end
    if (seen_at.exists(first + linked)) begin
      fail($sformatf("%s: the lost end-of-packet cell left the egress", what));
      good = 0;
    end
    for (int k = 0; k < 2; k++)
      if (!seen_at.exists(next + k)) begin
        fail($sformatf("%s: cell %0d of the next flow's packet never left", what, k + 1));
        return 0;
      end else if (left_eop[next + k] != k || left_beat0[next + k][19:0] != next_label) begin
        fail($sformatf("%s: cell %0d of the next flow's packet left with eop %0d and label %05h, expected %0d and %05h", what, k + 1, left_eop[next + k], left_beat0[next + k][19:0], k, next_label));
        good = 0;
      end
    if (seen_at[next + 1] <= seen_at[next]) begin
      fail($sformatf("%s: the next flow's packet left out of order", what));
      good = 0;
    end
    return good;
  endfunction

  task automatic run_lost_end_sweep();
    int count [PORTS];
    int whole [2] = '{0, 0};

    table_write(END_RT_FLOW, 1, 1, 0, 20'h0a760);
    table_write(END_NRT_FLOW, 1, 0, 0, 20'h0a761);
    table_write(NEXT_RT_FLOW, 1, 1, 0, 20'h0a762);
    table_write(NEXT_NRT_FLOW, 1, 0, 0, 20'h0a763);

    // Raise the non-real-time thresholds so that only the slot count stops a
    // cell, in both classes alike
    register_write(REG_THR_NRT, 127);
    register_write(REG_THR_NRT_CELL, 127);

    // Fill every output with an open packet from each input and class.
    // Output 0 keeps a slot for replies, so one of its packets links one cell
    // only.
    note("every egress held and filled with open packets of flows 760 and 761, one from each input and class");
    set_ready(1);
    for (int o = 0; o < PORTS; o++)
      for (int i = 0; i < PORTS; i++)
        for (int c = 0; c < 2; c++) begin
          int length = o == 0 && i == 0 && c == NRT ? 2 : 3;
          end_first[c][i][o] = uid_count;
          end_linked[c][i][o] = length - 1;
          push_packet(i, o, c, c == RT ? END_RT_FLOW : END_NRT_FLOW, length);
          lost_ends[c][i][o] = voq[i][o][c].pop_back();
        end
    wait_sent();
    for (int o = 0; o < PORTS; o++)
      if (model.waiting_cells(o) != model.data_capacity(o))
        fail($sformatf("lost end sweep: eg%0d holds %0d cells after the fill, expected %0d", o, model.waiting_cells(o), model.data_capacity(o)));

    // Lose one end mark at each full output per round, free a slot, and open
    // a packet of the next flow in its place. The next flow's packets stay
    // open until the last round, so every other packet state of the output
    // waits for an end mark, and a read of the wrong input's state refuses
    // the next flow.
    for (int o = 0; o < PORTS; o++)
      count[o] = 1;
    send_lost_ends(RT, 0);
    for (int step = 0; step < 2 * PORTS; step++) begin
      int cls = step < PORTS ? RT : NRT;
      int round = step % PORTS;
      string kind = cls == RT ? "real-time" : "non-real-time";
      note($sformatf("%s round %0d of %0d, eg0 loses the end mark of ig%0d", kind, round + 1, PORTS, round));

      // Free a slot once the end marks are decided, up to 18 cycles after their grant
      while (!sources_empty())
        @(negedge clk);
      wait_cycles(CELL_CYCLES + 5);
      release_cells(count);
      open_next(cls, round);
      if (step + 1 < 2 * PORTS) begin
        while (!sources_empty())
          @(negedge clk);
        send_lost_ends(step + 1 < PORTS ? RT : NRT, (step + 1) % PORTS);
      end
    end
    wait_sent();

    // Let every egress run for a few cell times first, so that no
    // end-of-packet cell meets a full output while the egress frees a slot
    note("every egress released, packets of flows 762 and 763 closed");
    set_ready(0);
    wait_cells(4);
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < PORTS; i++)
        for (int o = 0; o < PORTS; o++)
          voq[i][o][c].push_back(next_ends[c][i][o]);
    drain();

    // Check that no packet of the next flows still shows as open
    expect_status(NEXT_RT_FLOW, 0, "lost end sweep, real-time packets of the next flow closed");
    expect_status(NEXT_NRT_FLOW, 0, "lost end sweep, non-real-time packets of the next flow closed");
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < PORTS; i++)
        for (int o = 0; o < PORTS; o++)
          whole[c] += check_lost_end(c, i, o);
    note($sformatf("packets of the next flow that left whole after a lost end mark: %0d of 64 real-time, %0d of 64 non-real-time", whole[RT], whole[NRT]));

    // Expect one drop per input and class, counted from the reset before the case
    for (int o = 0; o < PORTS; o++)
      expect_drops(o, 0, 2 * PORTS, "lost end sweep");
  endtask

  // Reassembly cap and the non-real-time cell threshold

  task automatic run_nrt_reserve();
    ingress_cell later [$];
    ingress_cell held [$];
    word_t drops;
    int first;
    int probe;
    int whole = 0;
    int none = 0;
    int held_low;
    int held_high;

    table_write(720, 1, 0, 1, 20'h0a720);
    table_write(721, 1, 1, 0, 20'h0a721);
    table_write(722, 1, 1, 0, 20'h0a722);
    table_write(723, 1, 0, 0, 20'h0a723);

    // Send four cells of each packet, one input after the other
    note("eight interleaved six-cell merged packets into eg3");
    read_value(REG_OUTPUT_DROPS + 3, drops);
    first = uid_count;
    for (int i = 0; i < PORTS; i++) begin
      push_packet(i, 3, NRT, 720, 6);
      repeat (2)
        later.push_front(voq[i][3][NRT].pop_back());
    end
    wait_sent();
    model.reassembly_total(3, now, held_low, held_high);
    note($sformatf("reassembly queues of eg3 hold %0d cells after 32 cells", held_low));

    // Send a real-time cell while the reassembly queues are at the cap
    probe = uid_count;
    push_packet(2, 3, RT, 721, 1);
    wait_sent();
    expect_left(probe, 1, 1, "real-time cell beside full reassembly queues");

    // Send the fifth cells together, then each end-of-packet cell alone
    foreach (later[k])
      if (later[k].packet_index == 4)
        voq[later[k].port][3][NRT].push_back(later[k]);
    wait_sent();
    foreach (later[k])
      if (later[k].eop) begin
        voq[later[k].port][3][NRT].push_back(later[k]);
        wait_sent();
      end
    drain();

    for (int i = 0; i < PORTS; i++) begin
      int count = 0;
      for (int k = 0; k < 6; k++)
        if (seen_at.exists(first + 6 * i + k))
          count++;
      if (count == 6)
        whole++;
      else if (count == 0)
        none++;
      else
        fail($sformatf("merged packet of ig%0d: %0d of its 6 cells left", i, count));
    end
    if (whole != 3 || none != 5)
      fail($sformatf("merged packets on eg3: %0d left whole and %0d were discarded, expected 3 and 5", whole, none));
    else
      note("merged packets on eg3: 3 left whole, 5 were discarded");
    if (model.reassembly_peak[3] > model.reassembly_cap)
      fail($sformatf("reassembly queues of eg3 reached %0d cells, reassembly_cap is %0d", model.reassembly_peak[3], model.reassembly_cap));
    expect_drops(3, drops, 30, "merged packets on eg3");

    // Hold eg3 at 20 cells and send a long non-real-time packet
    note("non-real-time cells stop at thr_nrt_cell, real-time cells take the slots above");
    read_value(REG_OUTPUT_DROPS + 3, drops);
    ready_mode[3] = 1;
    fill_output(3, 20, 1, 722);
    wait_sent();
    first = uid_count;
    push_packet(1, 3, NRT, 723, 12);
    hold_back(1, 3, NRT, 1, held);
    wait_sent();

    // Fill the four slots above thr_nrt_cell with real-time cells
    probe = uid_count;
    fill_output(3, 4, 1, 722);
    wait_sent();
    ready_mode[3] = 0;
    drain();

    // Close the packet with its end-of-packet cell
    release_held(1, 3, NRT, held);
    drain();
    expect_left(probe, 4, 1, "real-time cells above thr_nrt_cell");
    expect_left(first, 8, 1, "non-real-time packet up to thr_nrt_cell");
    expect_left(first + 8, 3, 0, "non-real-time packet above thr_nrt_cell");
    expect_sequence(723, first, '{0, 1, 2, 3, 4, 5, 6, 7, 11}, '{0, 0, 0, 0, 0, 0, 0, 0, 1}, '{'h0a723, 'h0a723, 'h0a723, 'h0a723, 'h0a723, 'h0a723, 'h0a723, 'h0a723, 'h0a723}, "non-real-time packet on eg3");
    expect_drops(3, drops, 3, "non-real-time packet on eg3");
    read_counters();
  endtask

  // Grant and accept pointers per class

  task automatic run_class_pointers();
    int window = 200;
    int start [3];
    int count [3];

    table_write(730, 1, 1, 0, 20'h0a730);
    table_write(731, 1, 0, 0, 20'h0a731);

    note("ig1 real-time in every second cell time, ig0 and ig2 always non-real-time, all to eg0");
    for (int t = 0; t < window + 20; t++) begin
      if (t == 20) begin
        start[0] = grants_seen[0][0][NRT];
        start[1] = grants_seen[1][0][RT];
        start[2] = grants_seen[2][0][NRT];
      end
      if (voq[0][0][NRT].size() < 2)
        push_packet(0, 0, NRT, 731, 1);
      if (voq[2][0][NRT].size() < 2)
        push_packet(2, 0, NRT, 731, 1);
      if (t % 2 == 0)
        push_packet(1, 0, RT, 730, 1);
      if (t % 50 == 0)
        note($sformatf("cell time %0d of %0d", t, window + 20));
      wait_cells(1);
    end
    count[0] = grants_seen[0][0][NRT] - start[0];
    count[1] = grants_seen[1][0][RT] - start[1];
    count[2] = grants_seen[2][0][NRT] - start[2];
    note($sformatf("over %0d cell times: ig1 real-time %0d, ig0 non-real-time %0d, ig2 non-real-time %0d", window, count[1], count[0], count[2]));

    if (count[1] < window / 2 - 1 || count[1] > window / 2 + 1)
      fail($sformatf("ig1 granted in %0d of %0d cell times, expected every second one", count[1], window));
    if (count[0] + count[1] + count[2] < window - 1)
      fail($sformatf("eg0 granted in %0d of %0d cell times, expected every one", count[0] + count[1] + count[2], window));
    if (count[0] - count[2] > 1 || count[2] - count[0] > 1)
      fail($sformatf("non-real-time grants not shared: ig0 %0d, ig2 %0d", count[0], count[2]));
    drain();
    read_counters();
  endtask

  // Merging a flow onto a label in use

  localparam int FIRST_FLOW = 740;
  localparam int SECOND_FLOW = 741;
  localparam int SHARED_LABEL = 'h0a740;
  localparam int FIRST_GAP = 20;

  bit first_on = 0;
  bit first_open = 0;
  int first_wait = 0;
  bit second_on = 0;
  int sender_cell_time = -1;

  // Drive the two flows once per cell time. The first flow sends two-cell
  // packets with FIRST_GAP cell times between its cells, the second one
  // two-cell packets back to back.
  function automatic void feed_flows();
    ingress_cell item;
    if ((first_on || first_open) && voq[1][4][NRT].size() == 0) begin
      if (first_wait > 0)
        first_wait--;
      else begin
        item = new_cell(1, FIRST_FLOW, first_open, 0, 0);
        voq[1][4][NRT].push_back(item);
        first_open = !first_open;
        first_wait = FIRST_GAP;
      end
    end
    if (second_on && voq[2][4][NRT].size() == 0)
      push_packet(2, 4, NRT, SECOND_FLOW, 2);
  endfunction

  always @(negedge clk)
    if (aligned && current_cell_time != sender_cell_time) begin
      sender_cell_time = current_cell_time;
      feed_flows();
    end

  task automatic run_merge_order();
    string order = "right";
    word_t value;
    int reads = 0;
    bit seen_open = 0;

    void'($value$plusargs("order=%s", order));
    if (order != "right" && order != "wrong")
      fail($sformatf("unknown order %s", order));
    table_write(FIRST_FLOW, 1, 0, 0, SHARED_LABEL);
    watch_out = 4;
    watch_label = SHARED_LABEL;

    // Start the first flow and wait until its second packet has opened
    note($sformatf("flow %0d sends unmerged packets on label %05h to eg4", FIRST_FLOW, SHARED_LABEL));
    first_on = 1;
    wait_cells(FIRST_GAP * 2 + 4);
    while (!first_open || voq[1][4][NRT].size() > 0)
      @(negedge clk);

    // Follow the documented order, or enable the second flow at once
    note($sformatf("flow %0d set to merged while its unmerged packet is open", FIRST_FLOW));
    table_write(FIRST_FLOW, 1, 0, 1, SHARED_LABEL);
    if (order == "right") begin
      do begin
        read_status(FIRST_FLOW, value);
        reads++;
        if (reads == 1 && value[4])
          seen_open = 1;
      end while (value[4] && reads < 20);
      if (!seen_open)
        fail("packet status did not show the open unmerged packet of the first flow");
      if (value[4])
        fail($sformatf("unmerged packet of flow %0d still open after %0d status reads", FIRST_FLOW, reads));
      else
        note($sformatf("unmerged packet of flow %0d ended, seen in %0d status reads", FIRST_FLOW, reads));
    end else
      note("order=wrong: second flow enabled without waiting for the open packet to end");
    table_write(SECOND_FLOW, 1, 0, 1, SHARED_LABEL);
    second_on = 1;

    // Read the status while a merged packet of the first flow is open
    wait_cells(FIRST_GAP * 2 + 4);
    while (!first_open || voq[1][4][NRT].size() > 0)
      @(negedge clk);
    wait_cells(2);
    expect_status(FIRST_FLOW, 16'h1000, "merged packet of the first flow open at eg4");
    wait_cells(FIRST_GAP * 4);

    // Stop both flows at a packet end
    first_on = 0;
    second_on = 0;
    while (first_open || !sources_empty())
      @(negedge clk);
    drain();
    expect_status(FIRST_FLOW, 0, "both flows stopped");
    expect_status(SECOND_FLOW, 0, "both flows stopped");
    foreach (watch_packets[flow])
      note($sformatf("label %05h: %0d packets of flow %0d", SHARED_LABEL, watch_packets[flow], flow));
    if (!watch_packets.exists(FIRST_FLOW) || watch_packets[FIRST_FLOW] < 4 || !watch_packets.exists(SECOND_FLOW) || watch_packets[SECOND_FLOW] < 20)
      fail("too few packets of the two flows on the shared label");
    if (interleaves > 0)
      note($sformatf("%0d cells interleaved on label %05h", interleaves, SHARED_LABEL));
    read_counters();
  endtask

  // Random traffic

  int flow_entry [int];

  task automatic random_flows();
    for (int f = 64; f < 80; f++) begin
      bit rt = pick(2);
      bit merge = pick(3) == 0;
      flow_entry[f] = {9'd0, 1'b1, rt, merge, 20'(random_word())};
      table_write(f, 1, rt, merge, int'(flow_entry[f][19:0]));
    end
  endtask

  task automatic random_traffic(int cell_times, int load, bit extras);
    for (int t = 0; t < cell_times; t++) begin
      for (int i = 0; i < PORTS; i++) begin
        int queued = 0;
        for (int o = 0; o < PORTS; o++)
          queued += voq[i][o][RT].size() + voq[i][o][NRT].size();
        if (queued < 8 && pick(100) < load) begin
          int flow = 64 + pick(16);
          int out = pick(PORTS);
          int cls = flow_entry[flow][ENTRY_RT] ? RT : NRT;
          int length = flow_entry[flow][ENTRY_MERGE] ? 1 + pick(4) : 1 + pick(5);
          if (extras && pick(40) == 0)
            flow = pick(2) ? 80 + pick(4) : (i == 0 ? 81 : CTRL_FLOW);
          push_packet(i, out, cls, flow, length, pick(2), pick(2));
          if (extras && pick(30) == 0)
            voq[i][out][cls][$].valid = 16'hffff ^ (16'h1 << (1 + pick(15)));
        end
      end
      if (extras && pick(25) == 0)
        req_extra[pick(PORTS)] = 16'h1 << pick(16);
      else if (t % 4 == 0)
        for (int p = 0; p < PORTS; p++)
          req_extra[p] = 0;
      if (extras && t % 20 == 10 && control_idle()) begin
        int flow = 64 + pick(16);
        flow_entry[flow][19:0] = 20'(random_word());
        voq[0][pick(PORTS)][RT].push_back(control_cell(OP_TABLE_WRITE, 0, flow, flow_entry[flow]));
      end
      if (extras && t % 20 == 0 && t > 0 && control_idle())
        voq[0][pick(PORTS)][RT].push_back(control_cell(OP_REG_READ, pick(4096), REG_OUTPUT_DROPS + pick(PORTS), 0));
      for (int o = 0; o < PORTS; o++)
        if (ready_mode[o] == 2 && t % 8 == 0)
          ready_pct[o] = 10 + pick(91);
      if (t % 50 == 0)
        note($sformatf("cell time %0d of %0d, %0d cells out", t, cell_times, cells_out));
      wait_cells(1);
    end
    for (int p = 0; p < PORTS; p++)
      req_extra[p] = 0;
  endtask

  task automatic run_backpressure();
    random_flows();
    throttle = 1;
    set_ready(2, 60);
    random_traffic(220, 70, 0);
    set_ready(0);
    drain();
    read_counters();
  endtask

  task automatic run_random();
    random_flows();
    throttle = 1;
    for (int o = 0; o < PORTS; o++) begin
      ready_mode[o] = pick(3) == 0 ? 2 : 0;
      ready_pct[o] = 80;
    end
    random_traffic(220, 60, 1);
    set_ready(0);
    drain();
    read_counters();
  endtask

  // Reset in mid-traffic

  task automatic run_reset();
    random_flows();
    throttle = 1;
    random_traffic(40, 80, 0);
    note("reset in mid-traffic");
    apply_reset(3);

    // Requests and beats in the first cycles after reset
    raw_drive = 1;
    wait_cycles(4);
    raw_drive = 0;
    note("table cleared, flows now unknown");
    for (int f = 64; f < 72; f++)
      push_packet(f % 7 + 1, f % PORTS, RT, f, 1);
    wait_aligned();
    drain();
    control(OP_TABLE_READ, 64, 0);
    read_counters();
    note("traffic after reset");
    random_flows();
    random_traffic(40, 80, 0);
    drain();
    read_counters();
  endtask

  // Second review cases in one run, each from a reset
  task automatic restart_case(string next);
    drain();
    if (model.open_reassembly() > 0)
      fail("reassembly queues still hold cells at the end of a case");
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
    note($sformatf("reset before %s", next));
    set_ready(0);
    throttle = 0;
    apply_reset(3);
  endtask

  // Each case runs in a process of its own, as in the run selection below
  task automatic run_review();
    // Seven cases, each from a reset, need more than the default watchdog
    watchdog = 65000;
    fork run_ppd_end(); join
    restart_case("ppd_sweep");
    fork run_ppd_sweep(); join
    restart_case("nrt_reserve");
    fork run_nrt_reserve(); join
    restart_case("class_pointers");
    fork run_class_pointers(); join
    restart_case("merge_order");
    fork run_merge_order(); join
    restart_case("lost_end_sweep");
    fork run_lost_end_sweep(); join
    restart_case("lost_end");
    fork run_lost_end(); join
  endtask

  // Run selection
  initial begin
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      ig_data[p] = 0;
      ig_valid[p] = 0;
      ig_eop[p] = 0;
      ig_req[p] = 0;
      eg_ready[p] = 1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    flush_bench();
    set_ready(0);
    note($sformatf("seed %0d, clock %0.3f ns", seed, period_ns));

    // Assert reset at its level, then release it between edges
    wait_cycles(4);
    rst_n = 1;
    note("reset released");

    // Run each test in a process of its own. Verilator inlines every task into the
    // process that calls it, and all tests in one process made a single C++ function of
    // 33 MB that took minutes to compile for each build of the sign-off command.
    case (test_name)
      "workload": fork run_workload(); join
      "latency": fork run_latency(); join
      "merge": fork run_merge(); join
      "admission": fork run_admission(); join
      "control": fork run_control(); join
      "breach": fork run_breach(); join
      "models": fork run_models(); join
      "backpressure": fork run_backpressure(); join
      "reset": fork run_reset(); join
      "random": fork run_random(); join
      "ppd_end": fork run_ppd_end(); join
      "lost_end": fork run_lost_end(); join
      "lost_end_sweep": fork run_lost_end_sweep(); join
      "ppd_sweep": fork run_ppd_sweep(); join
      "nrt_reserve": fork run_nrt_reserve(); join
      "class_pointers": fork run_class_pointers(); join
      "merge_order": fork run_merge_order(); join
      "review": fork run_review(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    for (int o = 0; o < PORTS; o++)
      if (model.open_reassembly() > 0)
        fail("reassembly queues still hold cells at the end");
    finish_run();
  end

endmodule
