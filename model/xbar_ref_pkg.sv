// Crossbar reference model

package xbar_ref_pkg;

  localparam int PORTS = 8;
  localparam int BEATS = 16;
  localparam int SLOTS = 32;
  localparam int TABLE_SIZE = 1024;
  localparam int CTRL_FLOW = 1023;
  localparam int CELL_CYCLES = 16;

  // Interface numbers
  localparam int CLEAR_CYCLES = 1024;
  localparam int GRANT_PHASE = 7;
  localparam int LATENCY = 8;
  localparam int ITERATIONS = 4;
  localparam int COUNTER_MAX = 65535;

  // Register map
  localparam int REG_THR_CLP = 'h00;
  localparam int REG_THR_NRT = 'h01;
  localparam int REG_THR_CLP_CONG = 'h02;
  localparam int REG_THR_NRT_CONG = 'h03;
  localparam int REG_THR_SERVE = 'h04;
  localparam int REG_MERGE_CAP = 'h05;
  localparam int REG_REASSEMBLY_CAP = 'h06;
  localparam int REG_THR_NRT_CELL = 'h07;
  localparam int REG_CTRL_REFUSED = 'h08;
  localparam int REG_INGRESS_ERRORS = 'h10;
  localparam int REG_OUTPUT_DROPS = 'h18;

  // Opcodes
  localparam int OP_TABLE_WRITE = 1;
  localparam int OP_TABLE_READ = 2;
  localparam int OP_REG_WRITE = 3;
  localparam int OP_REG_READ = 4;
  localparam int OP_PACKET_STATUS = 5;

  // Table entry fields
  localparam int ENTRY_VALID = 22;
  localparam int ENTRY_RT = 21;
  localparam int ENTRY_MERGE = 20;
  localparam bit [31:0] ENTRY_MASK = 32'h007f_ffff;

  // Classes
  localparam int RT = 0;
  localparam int NRT = 1;

  // Implementation allowances
  // The interface fixes the latency of an uncontended unmerged cell but not
  // how many beats the egress holds between its slot read and the pins, nor
  // when a merged packet or a reply is linked. These bounds keep the order
  // checks exact wherever the two readings cannot differ.
  localparam int EGRESS_DEPTH = 6;
  localparam int PICK_TO_PINS = 3;
  localparam int MERGED_LINK_MIN = 16;
  localparam int MERGED_LINK_MAX = 30;
  localparam int REPLY_AVAIL_MIN = 4;
  localparam int REPLY_AVAIL_MAX = 26;
  localparam int REPLY_DEADLINE = 2;
  localparam int FREE_MARGIN = 3;

  typedef bit [31:0] word_t;

  class ingress_cell;
    int uid;
    int port;
    int cell_time = -1;
    longint first_cycle;
    word_t beats[BEATS];
    bit [BEATS-1:0] valid = '1;
    bit eop;
    bit granted;
    int out;
    int order_lo;
    int order_hi;
    int packet_len = 1;
    int packet_index;
    bit control;

    function int flow();
      return int'(beats[0][9:0]);
    endfunction
  endclass

  class egress_cell;
    int uid;
    int source;
    word_t beats[BEATS];
    bit eop;
    word_t beat2_alt[$];
    word_t beat2_free;
    bit unresolved;

    function bit same_as(word_t got[BEATS], bit got_eop);
      bit alt_ok;
      if (got_eop != eop)
        return 0;
      for (int b = 0; b < BEATS; b++) begin
        if (b == 2 && got[b] != beats[b]) begin
          alt_ok = ((got[b] ^ beats[b]) & ~beat2_free) == 0;
          foreach (beat2_alt[a])
            if (beat2_alt[a] == got[b])
              alt_ok = 1;
          if (!alt_ok)
            return 0;
        end else if (b != 2 && got[b] != beats[b])
          return 0;
      end
      return 1;
    endfunction

    function string text();
      return $sformatf("uid %0d from %0d beat0 %08h beat1 %08h eop %0d", uid, source, beats[0], beats[1], eop);
    endfunction
  endclass

  class egress_unit;
    int id;
    int cls;
    bit merged;
    bit reply;
    longint avail_lo;
    longint avail_hi;
    longint start_cycle = -1;
    egress_cell cells[$];

    function int size();
      return cells.size();
    endfunction
  endclass

  class packet_state;
    bit open;
    int flow;
    word_t entry;
    bit discarding;
    bit owes_eop;
    bit ended;
    int linked;
    egress_cell queue[$];
  endclass

  class status_read;
    int cell_time;
    int flow;
    egress_cell reply;
    bit taken;
  endclass

  class table_write;
    int apply_cell_time;
    int addr;
    word_t data;
  endclass

  class pending_decision;
    longint due;
    ingress_cell item;
  endclass

  class xbar_ref;
    string errors[$];
    string notes[$];

    // Table, registers and counters
    word_t lookup_table[TABLE_SIZE];
    word_t control_table[TABLE_SIZE];
    table_write table_writes[$];
    int thr_clp;
    int thr_nrt;
    int thr_clp_cong;
    int thr_nrt_cong;
    int thr_serve;
    int merge_cap;
    int reassembly_cap;
    int thr_nrt_cell;
    int ctrl_refused;
    int ingress_errors[PORTS];
    int drops_lo[PORTS];
    int drops_hi[PORTS];

    // Scheduler, pointers per class
    int grant_ptr[2][PORTS];
    int accept_ptr[2][PORTS];
    int result_out[2][PORTS];
    bit result_rt[2][PORTS];
    int result_gp[2][2][PORTS];
    int result_ap[2][2][PORTS];
    int match_count;

    // Output modules
    packet_state state[PORTS][PORTS][2];
    bit congested[PORTS];
    egress_unit pending[PORTS][$];
    egress_unit locked[PORTS];
    pending_decision decisions[$];
    int unit_count;
    int delivered[PORTS];
    int admitted[PORTS];
    int reassembly_peak[PORTS];

    // Egress progress, reported by the bench every cycle
    bit eg_active[PORTS];
    word_t eg_beat0[PORTS];
    int eg_count[PORTS];
    longint eg_done[PORTS];
    bit eg_done_reply[PORTS];
    longint eg_ready_since[PORTS];

    // Control unit
    longint phase0;
    bit aligned;
    bit reply_waiting;
    int reply_cell_time;
    int reply_maybe_first;
    bit reply_maybe;
    int reply_cross_time;
    int reply_maybe_last;
    egress_unit reply_unit;
    int replies_sent;
    int controls;
    int last_uid;
    bit last_reply;
    status_read status_reads[$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (lookup_table[a]) begin
        lookup_table[a] = 0;
        control_table[a] = 0;
      end
      table_writes.delete();
      thr_clp = 24;
      thr_nrt = 28;
      thr_clp_cong = 16;
      thr_nrt_cong = 20;
      thr_serve = 16;
      merge_cap = 8;
      reassembly_cap = 16;
      thr_nrt_cell = 28;
      ctrl_refused = 0;
      for (int p = 0; p < PORTS; p++) begin
        ingress_errors[p] = 0;
        drops_lo[p] = 0;
        drops_hi[p] = 0;
        for (int c = 0; c < 2; c++) begin
          grant_ptr[c][p] = 0;
          accept_ptr[c][p] = 0;
        end
        congested[p] = 0;
        pending[p].delete();
        locked[p] = null;
        eg_active[p] = 0;
        eg_count[p] = 0;
        eg_done[p] = -1000;
        eg_done_reply[p] = 0;
        eg_ready_since[p] = 0;
        for (int i = 0; i < PORTS; i++)
          for (int c = 0; c < 2; c++)
            state[p][i][c] = new();
      end
      decisions.delete();
      status_reads.delete();
      aligned = 0;
      reply_waiting = 0;
      reply_maybe = 0;
      reply_cross_time = -10;
      reply_unit = null;
      replies_sent = 0;
      controls = 0;
      match_count = 0;
      unit_count = 0;
      for (int p = 0; p < PORTS; p++) begin
        delivered[p] = 0;
        admitted[p] = 0;
        reassembly_peak[p] = 0;
      end
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function longint cell_start(int cell_time);
      return phase0 + longint'(cell_time) * CELL_CYCLES;
    endfunction

    function void align(longint first_phase0);
      phase0 = first_phase0;
      aligned = 1;
    endfunction

    function int saturate(int value);
      return value > COUNTER_MAX ? COUNTER_MAX : value;
    endfunction

    // iSLIP

    function void islip(int slot, bit [15:0] req[PORTS], bit exclude0);
      bit in_matched[PORTS];
      bit out_matched[PORTS];
      int grant_to[PORTS];
      bit grant_rt[PORTS];
      int pick;
      bit pick_rt;
      int o;
      int i;

      for (int p = 0; p < PORTS; p++) begin
        in_matched[p] = 0;
        out_matched[p] = 0;
        result_out[slot][p] = -1;
        result_rt[slot][p] = 0;
        for (int c = 0; c < 2; c++) begin
          result_gp[slot][c][p] = grant_ptr[c][p];
          result_ap[slot][c][p] = accept_ptr[c][p];
        end
      end

      for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
        // Grant step
        for (o = 0; o < PORTS; o++) begin
          grant_to[o] = -1;
          grant_rt[o] = 0;
          if (out_matched[o] || (exclude0 && o == 0))
            continue;
          for (int k = 0; k < PORTS; k++) begin
            i = (grant_ptr[RT][o] + k) % PORTS;
            if (!in_matched[i] && req[i][o]) begin
              grant_to[o] = i;
              grant_rt[o] = 1;
              break;
            end
          end
          if (grant_to[o] < 0)
            for (int k = 0; k < PORTS; k++) begin
              i = (grant_ptr[NRT][o] + k) % PORTS;
              if (!in_matched[i] && req[i][PORTS + o]) begin
                grant_to[o] = i;
                break;
              end
            end
        end

        // Accept step
        for (i = 0; i < PORTS; i++) begin
          if (in_matched[i])
            continue;
          pick = -1;
          pick_rt = 0;
          for (int k = 0; k < PORTS; k++) begin
            o = (accept_ptr[RT][i] + k) % PORTS;
            if (grant_to[o] == i && grant_rt[o]) begin
              pick = o;
              pick_rt = 1;
              break;
            end
          end
          if (pick < 0)
            for (int k = 0; k < PORTS; k++) begin
              o = (accept_ptr[NRT][i] + k) % PORTS;
              if (grant_to[o] == i) begin
                pick = o;
                break;
              end
            end
          if (pick < 0)
            continue;
          in_matched[i] = 1;
          out_matched[pick] = 1;
          result_out[slot][i] = pick;
          result_rt[slot][i] = pick_rt;

          // Move the pointers of the accepted class only
          if (iteration == 0) begin
            result_gp[slot][pick_rt ? RT : NRT][pick] = (i + 1) % PORTS;
            result_ap[slot][pick_rt ? RT : NRT][i] = (pick + 1) % PORTS;
          end
        end
      end
    endfunction

    function bit same_result(int slot, bit got[PORTS], int got_out[PORTS], bit got_rt[PORTS]);
      for (int i = 0; i < PORTS; i++) begin
        if (got[i] != (result_out[slot][i] >= 0))
          return 0;
        if (got[i] && (got_out[i] != result_out[slot][i] || got_rt[i] != result_rt[slot][i]))
          return 0;
      end
      return 1;
    endfunction

    function bit results_equal();
      for (int i = 0; i < PORTS; i++)
        if (result_out[0][i] != result_out[1][i] || result_rt[0][i] != result_rt[1][i])
          return 0;
      return 1;
    endfunction

    function string result_text(int slot);
      string text = "";
      for (int i = 0; i < PORTS; i++)
        if (result_out[slot][i] >= 0)
          text = {text, $sformatf(" %0d>%0d%s", i, result_out[slot][i], result_rt[slot][i] ? "r" : "n")};
      return text == "" ? " none" : text;
    endfunction

    function void adopt(int slot);
      for (int c = 0; c < 2; c++)
        for (int p = 0; p < PORTS; p++) begin
          grant_ptr[c][p] = result_gp[slot][c][p];
          accept_ptr[c][p] = result_ap[slot][c][p];
        end
    endfunction

    // Reply slot at output 0

    function bit reply_in_output();
      foreach (pending[0][u])
        if (pending[0][u].reply)
          return 1;
      return 0;
    endfunction

    function bit reply_slot_free_possibly(int cell_time);
      if (!reply_in_output())
        return 1;
      return eg_active[0] && pending[0].size() > 0 && reply_on_egress() && eg_count[0] >= BEATS - EGRESS_DEPTH;
    endfunction

    function bit reply_slot_free_surely(int cell_time);
      if (reply_in_output())
        return 0;
      return !eg_done_reply[0] || eg_done[0] <= cell_start(cell_time) - FREE_MARGIN;
    endfunction

    function bit reply_on_egress();
      foreach (pending[0][u])
        if (pending[0][u].reply && pending[0][u].cells[0].beats[0] == eg_beat0[0])
          return 1;
      return 0;
    endfunction

    // Grants of one match, seen at phase 7 of cell time cell_time
    function void check_grants(int cell_time, bit [15:0] req[PORTS], bit got[PORTS], int got_out[PORTS], bit got_rt[PORTS]);
      bit candidate;
      bit required;
      bit seen_plain;
      bit seen_excluded;

      match_count++;
      islip(1, req, 0);
      candidate = reply_waiting && cell_time >= reply_cell_time && reply_slot_free_possibly(cell_time);
      if (!candidate) begin
        if (!same_result(1, got, got_out, got_rt))
          error($sformatf("cell time %0d: grants%s, model iSLIP gives%s", cell_time, got_text(got, got_out, got_rt), result_text(1)));
        adopt(1);
        return;
      end

      islip(0, req, 1);
      required = cell_time >= reply_cell_time + REPLY_DEADLINE && reply_slot_free_surely(cell_time);
      seen_plain = same_result(1, got, got_out, got_rt);
      seen_excluded = same_result(0, got, got_out, got_rt);
      if (results_equal()) begin
        adopt(1);
        if (!reply_maybe) begin
          reply_maybe = 1;
          reply_maybe_first = cell_time;
        end
        reply_maybe_last = cell_time;
        if (required)
          reply_crossed(cell_time);
        if (!seen_plain)
          error($sformatf("cell time %0d: grants%s, model iSLIP gives%s", cell_time, got_text(got, got_out, got_rt), result_text(1)));
      end else if (seen_excluded) begin
        adopt(0);
        if (!reply_maybe)
          reply_maybe_first = cell_time;
        reply_maybe = 1;
        reply_crossed(cell_time);
      end else if (seen_plain) begin
        adopt(1);
        if (required)
          error($sformatf("cell time %0d: output 0 still in the match while a reply waits since cell time %0d", cell_time, reply_cell_time));
      end else begin
        error($sformatf("cell time %0d: grants%s, model iSLIP gives%s, or%s with output 0 left out", cell_time, got_text(got, got_out, got_rt), result_text(1), result_text(0)));
        adopt(1);
      end
    endfunction

    function string got_text(bit got[PORTS], int got_out[PORTS], bit got_rt[PORTS]);
      string text = "";
      for (int i = 0; i < PORTS; i++)
        if (got[i])
          text = {text, $sformatf(" %0d>%0d%s", i, got_out[i], got_rt[i] ? "r" : "n")};
      return text == "" ? " none" : text;
    endfunction

    // The reply crosses in the cell time after the match that left output 0 out
    function void reply_crossed(int cell_time);
      if (!reply_maybe)
        reply_maybe_first = cell_time;
      reply_waiting = 0;
      reply_cross_time = cell_time + 1;
      reply_unit.avail_lo = cell_start(reply_maybe_first + 1) + REPLY_AVAIL_MIN;
      reply_unit.avail_hi = cell_start(cell_time + 1) + REPLY_AVAIL_MAX;
      pending[0].push_back(reply_unit);
      reply_unit = null;
      reply_maybe = 0;
    endfunction

    // A status read sees every cell sent up to its own cell time k and may
    // see those of cell time k + 1, so bits that change in k + 1 are free
    function void take_status(int cell_time);
      word_t value;
      for (int r = status_reads.size() - 1; r >= 0; r--) begin
        status_read read = status_reads[r];
        if (cell_time < read.cell_time + 1)
          continue;
        value = packet_status(read.flow);
        if (!read.taken) begin
          read.reply.beats[2] = value;
          read.taken = 1;
        end
        if (cell_time >= read.cell_time + 2) begin
          read.reply.beat2_free = read.reply.beats[2] ^ value;
          read.reply.unresolved = 0;
          status_reads.delete(r);
        end
      end
    endfunction

    // Cells of one cell time, in port order
    function void begin_cell_time(int cell_time, ingress_cell cells[PORTS]);
      int order_lo = 0;
      int order_hi = 0;
      pending_decision decision;

      take_status(cell_time);

      while (table_writes.size() > 0 && table_writes[0].apply_cell_time <= cell_time) begin
        lookup_table[table_writes[0].addr] = table_writes[0].data;
        void'(table_writes.pop_front());
      end

      for (int p = 0; p < PORTS; p++) begin
        ingress_cell item = cells[p];
        if (item == null || item.valid == 0)
          continue;
        item.cell_time = cell_time;
        item.first_cycle = cell_start(cell_time);
        if (!item.granted || !item.valid[0]) begin
          ingress_errors[p] = saturate(ingress_errors[p] + 1);
          continue;
        end
        if (item.valid != '1) begin
          ingress_errors[p] = saturate(ingress_errors[p] + 1);
          for (int b = 1; b < BEATS; b++)
            if (!item.valid[b])
              item.beats[b] = 0;
        end
        item.control = p == 0 && item.flow() == CTRL_FLOW;
        item.order_lo = order_lo;
        item.order_hi = order_hi;
        // A control cell may or may not take a lookup cycle
        order_hi++;
        if (!item.control)
          order_lo++;
        decision = new();
        decision.item = item;
        decision.due = item.first_cycle + (item.control ? 4 : 5 + item.order_hi);
        decisions.push_back(decision);
      end
    endfunction

    // Work that falls due in this cycle
    function void tick(longint now);
      while (decisions.size() > 0 && decisions[0].due <= now) begin
        pending_decision decision = decisions.pop_front();
        if (decision.item.control)
          control(decision.item);
        else
          arrive(decision.item, now);
      end
    endfunction

    // Occupancy bounds

    function int held_cells(int o, bit with_replies);
      int count = 0;
      foreach (pending[o][u])
        if (!pending[o][u].reply || with_replies)
          count += pending[o][u].size();
      for (int i = 0; i < PORTS; i++)
        for (int c = 0; c < 2; c++)
          count += state[o][i][c].queue.size();
      return count;
    endfunction

    function void occupancy(int o, longint now, output int low, output int high);
      low = held_cells(o, 0);
      high = held_cells(o, o == 0);
      if (eg_active[o] && eg_count[o] >= BEATS - EGRESS_DEPTH)
        low--;
      if (now - eg_done[o] <= FREE_MARGIN && !eg_done_reply[o])
        high++;
      if (low < 0)
        low = 0;
    endfunction

    function int data_capacity(int o);
      return o == 0 ? SLOTS - 1 : SLOTS;
    endfunction

    function bit admit_rule(bit flag, int occ, bit clp, bit nrt);
      int limit_clp = flag ? thr_clp_cong : thr_clp;
      int limit_nrt = flag ? thr_nrt_cong : thr_nrt;
      if (clp && occ > limit_clp)
        return 0;
      if (nrt && occ > limit_nrt)
        return 0;
      return 1;
    endfunction

    function void drop(int o, int count_hi_only);
      drops_lo[o] = saturate(drops_lo[o] + 1);
      drops_hi[o] = saturate(drops_hi[o] + 1 + count_hi_only);
    endfunction

    // Cells in the reassembly queues of output o. A merged packet that has
    // just closed may still be counted until it is linked.
    function void reassembly_total(int o, longint now, output int low, output int high);
      low = 0;
      for (int i = 0; i < PORTS; i++)
        for (int c = 0; c < 2; c++)
          low += state[o][i][c].queue.size();
      high = low;
      foreach (pending[o][u])
        if (pending[o][u].merged && pending[o][u] != locked[o] && now < pending[o][u].avail_hi)
          high += pending[o][u].size();
    endfunction

    function bit cell_rules_fail(int o, packet_state packet, int held, int reassembly);
      if (held >= data_capacity(o))
        return 1;
      if (!packet.entry[ENTRY_RT] && held + 1 > thr_nrt_cell)
        return 1;
      if (packet.entry[ENTRY_MERGE] && (packet.queue.size() >= merge_cap || reassembly >= reassembly_cap))
        return 1;
      return 0;
    endfunction

    // Whether a cell of an admitted packet is lost; low and high bound the
    // slots in use without the cell
    function bit cell_lost(int o, packet_state packet, int low, int high, longint now);
      int reassembly_low;
      int reassembly_high;
      bit lost_few;
      bit lost_many;

      reassembly_total(o, now, reassembly_low, reassembly_high);
      lost_few = cell_rules_fail(o, packet, low, reassembly_low);
      lost_many = cell_rules_fail(o, packet, high, reassembly_high);
      if (lost_few != lost_many)
        error($sformatf("bench: cell at output %0d in cycle %0d kept or lost depending on timing the interface leaves open (occupancy %0d to %0d, reassembly %0d to %0d)", o, now, low + 1, high + 1, reassembly_low, reassembly_high));
      return lost_few;
    endfunction

    function word_t packet_status(int flow);
      word_t value = 0;
      for (int o = 0; o < PORTS; o++)
        for (int i = 0; i < PORTS; i++)
          for (int c = 0; c < 2; c++)
            if (state[o][i][c].open && state[o][i][c].flow == flow)
              value[state[o][i][c].entry[ENTRY_MERGE] ? PORTS + o : o] = 1;
      return value;
    endfunction

    // Cell at its output module
    function void arrive(ingress_cell item, longint now);
      int o = item.out;
      int i = item.port;
      int flow = item.flow();
      bit flag_before = congested[o];
      bit flag_own = item.beats[0][30];
      bit clp = item.beats[0][31];
      packet_state packet = null;
      int cls;
      word_t entry;
      int low;
      int high;
      bit verdict[4];
      egress_cell expected;
      egress_unit unit;

      congested[o] = flag_own;
      for (int c = 0; c < 2; c++)
        if (state[o][i][c].open && state[o][i][c].flow == flow)
          packet = state[o][i][c];

      occupancy(o, now, low, high);

      // First cell of a packet
      if (packet == null) begin
        entry = lookup_table[flow];
        cls = entry[ENTRY_RT] ? RT : NRT;

        // A packet that owes its end mark after its input's end-of-packet
        // cell no longer counts as open for a packet of another flow
        if (state[o][i][cls].open && !(state[o][i][cls].owes_eop && state[o][i][cls].ended)) begin
          drop(o, 0);
          return;
        end
        packet = state[o][i][cls];
        packet.open = 1;
        packet.flow = flow;
        packet.entry = entry;
        packet.discarding = 0;
        packet.owes_eop = 0;
        packet.linked = 0;
        packet.queue.delete();
        if (!entry[ENTRY_VALID]) begin
          packet.discarding = 1;
        end else begin
          verdict[0] = admit_rule(flag_before, low + 1, clp, cls == NRT);
          verdict[1] = admit_rule(flag_before, high + 1, clp, cls == NRT);
          verdict[2] = admit_rule(flag_own, low + 1, clp, cls == NRT);
          verdict[3] = admit_rule(flag_own, high + 1, clp, cls == NRT);
          if (verdict[0] != verdict[1] || verdict[0] != verdict[2] || verdict[0] != verdict[3])
            error($sformatf("bench: admission at output %0d in cycle %0d depends on timing the interface leaves open (occupancy %0d to %0d, flag %0d/%0d)", o, now, low + 1, high + 1, flag_before, flag_own));
          packet.discarding = !verdict[0];
        end
      end

      // Note whether the input has sent its end-of-packet cell here
      packet.ended = item.eop;

      if (packet.discarding) begin
        drop(o, 0);
        if (item.eop)
          packet.open = 0;
        return;
      end

      // Skip to the end mark that an unmerged packet still owes
      if (packet.owes_eop && !item.eop) begin
        drop(o, 0);
        return;
      end

      // Per-cell rules, then partial packet discard
      if (cell_lost(o, packet, low, high, now)) begin
        if (packet.entry[ENTRY_MERGE]) begin
          drop(o, packet.queue.size());
          packet.queue.delete();
          packet.discarding = 1;
          if (item.eop)
            packet.open = 0;
        end else if (packet.linked == 0) begin
          drop(o, 0);
          packet.discarding = 1;
          if (item.eop)
            packet.open = 0;
        end else begin
          drop(o, 0);
          packet.owes_eop = 1;
        end
        return;
      end

      admitted[o]++;
      expected = new();
      expected.uid = item.uid;
      expected.source = i;
      expected.beats = item.beats;
      expected.beats[0][19:0] = packet.entry[19:0];
      expected.eop = item.eop;

      if (!packet.entry[ENTRY_MERGE]) begin
        unit = new();
        unit.id = unit_count++;
        unit.cls = packet.entry[ENTRY_RT] ? RT : NRT;
        unit.avail_lo = item.first_cycle + LATENCY + item.order_lo;
        unit.avail_hi = item.first_cycle + LATENCY + item.order_hi;
        unit.start_cycle = item.first_cycle;
        unit.cells.push_back(expected);
        pending[o].push_back(unit);
        packet.linked++;
      end else begin
        packet.queue.push_back(expected);
        reassembly_total(o, now, low, high);
        if (low > reassembly_peak[o])
          reassembly_peak[o] = low;
        if (item.eop) begin
          unit = new();
          unit.id = unit_count++;
          unit.cls = packet.entry[ENTRY_RT] ? RT : NRT;
          unit.merged = 1;
          unit.avail_lo = item.first_cycle + MERGED_LINK_MIN;
          unit.avail_hi = item.first_cycle + MERGED_LINK_MAX;
          unit.cells = packet.queue;
          packet.queue.delete();
          pending[o].push_back(unit);
        end
      end
      if (item.eop)
        packet.open = 0;
    endfunction

    // Control unit

    function void control(ingress_cell item);
      int cell_time = item.cell_time;
      int opcode = int'(item.beats[1][31:28]);
      int tag = int'(item.beats[1][27:16]);
      int addr = int'(item.beats[1][9:0]);
      word_t data = item.beats[2];
      bit fault = 0;
      bit status = 0;
      word_t result = 0;
      word_t alt[$];
      egress_cell reply;
      table_write write;

      controls++;
      if (reply_waiting) begin
        if (reply_maybe && reply_maybe_first <= cell_time - 2)
          error($sformatf("bench: control cell in cell time %0d while the reply buffer state is unknown", cell_time));
        ctrl_refused = saturate(ctrl_refused + 1);
        notes.push_back($sformatf("control cell in cell time %0d refused", cell_time));
        return;
      end
      if (reply_cross_time >= cell_time)
        error($sformatf("bench: control cell in cell time %0d while the last reply crosses", cell_time));

      case (opcode)
        OP_TABLE_WRITE: begin
          if (addr == CTRL_FLOW)
            fault = 1;
          else begin
            control_table[addr] = data & ENTRY_MASK;
            write = new();
            write.apply_cell_time = cell_time + 2;
            write.addr = addr;
            write.data = data & ENTRY_MASK;
            table_writes.push_back(write);
            result = data;
            if (data != (data & ENTRY_MASK))
              alt.push_back(data & ENTRY_MASK);
          end
        end
        OP_TABLE_READ:
          result = control_table[addr];
        OP_REG_WRITE: begin
          if (addr <= REG_THR_NRT_CELL) begin
            case (addr)
              REG_THR_CLP: thr_clp = int'(data[6:0]);
              REG_THR_NRT: thr_nrt = int'(data[6:0]);
              REG_THR_CLP_CONG: thr_clp_cong = int'(data[6:0]);
              REG_THR_NRT_CONG: thr_nrt_cong = int'(data[6:0]);
              REG_THR_SERVE: thr_serve = int'(data[6:0]);
              REG_MERGE_CAP: merge_cap = int'(data[6:0]);
              REG_REASSEMBLY_CAP: reassembly_cap = int'(data[6:0]);
              default: thr_nrt_cell = int'(data[6:0]);
            endcase
            result = data;
            if (data[31:7] != 0)
              alt.push_back({25'd0, data[6:0]});
          end else
            fault = 1;
        end
        OP_REG_READ: begin
          if (addr == REG_THR_CLP)
            result = thr_clp;
          else if (addr == REG_THR_NRT)
            result = thr_nrt;
          else if (addr == REG_THR_CLP_CONG)
            result = thr_clp_cong;
          else if (addr == REG_THR_NRT_CONG)
            result = thr_nrt_cong;
          else if (addr == REG_THR_SERVE)
            result = thr_serve;
          else if (addr == REG_MERGE_CAP)
            result = merge_cap;
          else if (addr == REG_REASSEMBLY_CAP)
            result = reassembly_cap;
          else if (addr == REG_THR_NRT_CELL)
            result = thr_nrt_cell;
          else if (addr == REG_CTRL_REFUSED)
            result = ctrl_refused;
          else if (addr >= REG_INGRESS_ERRORS && addr < REG_INGRESS_ERRORS + PORTS)
            result = ingress_errors[addr - REG_INGRESS_ERRORS];
          else if (addr >= REG_OUTPUT_DROPS && addr < REG_OUTPUT_DROPS + PORTS) begin
            result = drops_lo[addr - REG_OUTPUT_DROPS];
            if (drops_hi[addr - REG_OUTPUT_DROPS] != drops_lo[addr - REG_OUTPUT_DROPS])
              alt.push_back(drops_hi[addr - REG_OUTPUT_DROPS]);
          end else
            fault = 1;
        end
        OP_PACKET_STATUS:
          status = 1;
        default:
          fault = 1;
      endcase
      if (fault) begin
        result = 0;
        alt.delete();
      end

      reply = new();
      reply.uid = item.uid;
      reply.source = 8;
      reply.eop = 1;
      foreach (reply.beats[b])
        reply.beats[b] = 0;
      reply.beats[0] = item.beats[0];
      reply.beats[1] = {item.beats[1][31:16], fault, 5'd0, item.beats[1][9:0]};
      reply.beats[2] = result;
      reply.beat2_alt = alt;

      // Take the packet status in the next two cell times
      if (status) begin
        status_read read = new();
        read.cell_time = cell_time;
        read.flow = addr;
        read.reply = reply;
        reply.unresolved = 1;
        status_reads.push_back(read);
      end

      reply_unit = new();
      reply_unit.id = unit_count++;
      reply_unit.cls = RT;
      reply_unit.reply = 1;
      reply_unit.cells.push_back(reply);
      reply_waiting = 1;
      reply_maybe = 0;
      reply_cell_time = cell_time;
      replies_sent++;
    endfunction

    // Egress service order

    // An unmerged cell with the egress port idle and ready, and nothing else
    // for its output in its cell time, must meet the stated latency exactly
    function bit uncontended(int o, egress_unit unit, longint first_seen);
      if (unit.merged || unit.reply || unit.start_cycle < 0 || unit.avail_lo != unit.avail_hi)
        return 0;
      if (eg_done[o] >= unit.start_cycle || eg_ready_since[o] > unit.start_cycle)
        return 0;
      foreach (pending[o][u])
        if (pending[o][u] != unit && pending[o][u].avail_lo <= first_seen)
          return 0;
      return 1;
    endfunction

    function bit precedes(egress_unit first, egress_unit second);
      return first.avail_hi < second.avail_lo;
    endfunction

    function bit eligible(int o, egress_unit unit);
      foreach (pending[o][v])
        if (pending[o][v] != unit && pending[o][v].cls == unit.cls && precedes(pending[o][v], unit))
          return 0;
      return 1;
    endfunction

    // A whole cell left egress port o; first_seen is the cycle of its beat 0
    // on the pins and pick_floor the earliest cycle at which the egress can
    // have chosen it.
    function void egress_cell_done(int o, word_t got[BEATS], bit got_eop, longint first_seen, longint pick_floor);
      egress_unit chosen = null;
      egress_cell item;
      int index = -1;
      longint pick_lo;
      int nrt_min = 0;
      int nrt_max = 0;
      bit rt_sure = 0;
      bit rt_maybe = 0;
      bit nrt_sure = 0;
      int wanted = -1;
      string heads = "";

      last_reply = 0;
      if (o == 0 && reply_waiting && reply_unit.cells[0].same_as(got, got_eop)) begin
        if (!reply_maybe)
          error($sformatf("eg0: reply %s left at cycle %0d, but output 0 was never left out of a match for it", reply_unit.cells[0].text(), first_seen));
        reply_crossed(reply_maybe ? reply_maybe_last : reply_cell_time);
      end

      if (locked[o] != null) begin
        item = locked[o].cells[0];
        if (!item.same_as(got, got_eop)) begin
          error($sformatf("eg%0d: cell at cycle %0d breaks merged packet, expected %s, got beat0 %08h beat1 %08h eop %0d", o, first_seen, item.text(), got[0], got[1], got_eop));
          return;
        end
        void'(locked[o].cells.pop_front());
        delivered[o]++;
        last_uid = item.uid;
        if (locked[o].cells.size() == 0) begin
          foreach (pending[o][u])
            if (pending[o][u] == locked[o])
              index = u;
          pending[o].delete(index);
          locked[o] = null;
        end
        return;
      end

      foreach (pending[o][u])
        if (eligible(o, pending[o][u])) begin
          heads = {heads, " ", pending[o][u].cells[0].text()};
          if (chosen == null && pending[o][u].cells[0].same_as(got, got_eop)) begin
            chosen = pending[o][u];
            index = u;
          end
        end
      if (chosen == null) begin
        error($sformatf("eg%0d: unexpected cell at cycle %0d, beat0 %08h beat1 %08h eop %0d; queue heads:%s", o, first_seen, got[0], got[1], got_eop, heads == "" ? " none" : heads));
        return;
      end
      if (chosen.avail_lo > first_seen)
        error($sformatf("eg%0d: cell %s on the pins at cycle %0d, before it could arrive (%0d)", o, chosen.cells[0].text(), first_seen, chosen.avail_lo));
      else if (uncontended(o, chosen, first_seen) && first_seen != chosen.avail_lo)
        error($sformatf("eg%0d: uncontended cell %s on the pins at cycle %0d, %0d cycles after its beat 0 came in, expected %0d", o, chosen.cells[0].text(), first_seen, first_seen - chosen.start_cycle, chosen.avail_lo - chosen.start_cycle));

      // Service order between the two queues
      pick_lo = chosen.avail_lo - PICK_TO_PINS;
      if (pick_floor > pick_lo)
        pick_lo = pick_floor;
      foreach (pending[o][u]) begin
        egress_unit unit = pending[o][u];
        bit sure = unit.avail_hi <= pick_lo + PICK_TO_PINS;
        bit maybe = unit.avail_lo <= first_seen;
        if (unit.cls == NRT) begin
          if (sure)
            nrt_min += unit.size();
          if (maybe)
            nrt_max += unit.size();
          if (sure)
            nrt_sure = 1;
        end else begin
          if (sure)
            rt_sure = 1;
          if (maybe)
            rt_maybe = 1;
        end
      end
      if (nrt_min > thr_serve)
        wanted = NRT;
      else if (nrt_max <= thr_serve) begin
        if (rt_sure)
          wanted = RT;
        else if (!rt_maybe && nrt_sure)
          wanted = NRT;
      end
      if (wanted >= 0 && chosen.cls != wanted)
        error($sformatf("eg%0d: cell %s served from the %s queue at cycle %0d, but the %s queue comes first (%0d to %0d non-real-time cells waiting, thr_serve %0d)", o, chosen.cells[0].text(), chosen.cls == RT ? "real-time" : "non-real-time", first_seen, wanted == RT ? "real-time" : "non-real-time", nrt_min, nrt_max, thr_serve));

      item = chosen.cells.pop_front();
      if (item.unresolved)
        error($sformatf("eg%0d: status reply %s left at cycle %0d, before the packet status could be taken", o, item.text(), first_seen));
      last_reply = chosen.reply;
      delivered[o]++;
      last_uid = item.uid;
      if (chosen.cells.size() == 0)
        pending[o].delete(index);
      else
        locked[o] = chosen;
    endfunction

    // Bench reports of egress progress
    function void egress_progress(int o, bit active, word_t beat0, int count, bit ready, longint now);
      if (!ready)
        eg_ready_since[o] = now + 1;
      eg_active[o] = active;
      eg_beat0[o] = beat0;
      eg_count[o] = count;
    endfunction

    function void egress_finished(int o, bit was_reply, longint now);
      eg_done[o] = now;
      eg_done_reply[o] = was_reply;
    endfunction

    function int waiting_cells(int o);
      return held_cells(o, 1);
    endfunction

    function bit idle();
      if (reply_waiting || decisions.size() > 0)
        return 0;
      for (int o = 0; o < PORTS; o++)
        if (pending[o].size() > 0)
          return 0;
      return 1;
    endfunction

    function int open_reassembly();
      int count = 0;
      for (int o = 0; o < PORTS; o++)
        for (int i = 0; i < PORTS; i++)
          for (int c = 0; c < 2; c++)
            count += state[o][i][c].queue.size();
      return count;
    endfunction
  endclass

endpackage
