// Output module

module out_module #(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reply_slot_enable,
  input  logic        leg_valid,
  input  logic        leg_first,
  input  logic        leg_eop,
  input  logic        leg_reply,
  input  logic [2:0]  leg_source,
  input  logic [31:0] leg_data,
  input  logic        lkp_valid,
  input  logic [2:0]  lkp_port,
  input  logic [22:0] lkp_entry,
  input  logic [6:0]  thr_clp,
  input  logic [6:0]  thr_nrt,
  input  logic [6:0]  thr_clp_cong,
  input  logic [6:0]  thr_nrt_cong,
  input  logic [6:0]  thr_serve,
  input  logic [6:0]  merge_cap,
  input  logic [6:0]  reassembly_cap,
  input  logic [6:0]  thr_nrt_cell,
  input  logic [9:0]  status_flow,
  output logic        status_unmerged,
  output logic        status_merged,
  output logic [31:0] eg_data,
  output logic        eg_valid,
  output logic        eg_first,
  output logic        eg_eop,
  input  logic        eg_ready,
  output logic        reply_slot_free,
  output logic [15:0] drops
);

  localparam int SW = $clog2(SLOTS);
  localparam int CW = SW + 1;
  localparam logic [SW-1:0] REPLY_SLOT = SW'(SLOTS - 1);

  // Free list

  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] reserved_mask;
  logic [SLOTS-1:0] alloc_onehot;
  logic [SLOTS-1:0] done_onehot;
  logic [SLOTS-1:0] release_onehot;
  logic [SLOTS-1:0] purge_onehot;
  logic [SLOTS-1:0] data_free;
  logic             done_data;
  logic [SW-1:0]    free_slot;
  logic             free_any;
  logic [CW-1:0]    used_count;
  logic             reply_free;
  logic             alloc;
  logic [SW-1:0]    alloc_slot;

  // Cell on the leg

  logic             cell_start;
  logic [SW-1:0]    in_slot;
  logic             in_slot_valid;
  logic [3:0]       in_beat;
  logic [2:0]       in_source;
  logic             in_reply;
  logic             in_eop;
  logic             in_clp;
  logic [9:0]       in_flow;
  logic [1:0]       in_match;
  logic             in_pending;
  logic             congested;
  logic [1:0]       match;

  // Packet states, index {input, non-real-time}

  logic             state_open    [16];
  logic             state_discard [16];
  logic             state_sent    [16];
  logic             state_live    [16];
  logic [9:0]       state_flow    [16];
  logic [19:0]      state_label   [16];
  logic             state_merge   [16];
  logic [SW-1:0]    state_head    [16];
  logic [SW-1:0]    state_tail    [16];
  logic [CW-1:0]    state_count   [16];

  // Decision

  logic             decide;
  logic             decide_data;
  logic             matched;
  logic             cell_class;
  logic [3:0]       state_index;
  logic [3:0]       read_index;
  logic             new_class;
  logic             clp_over;
  logic             nrt_over;
  logic             second_open;
  logic             packet_admitted;
  logic             packet_merge;
  logic [19:0]      packet_label;
  logic [CW-1:0]    queued_before;
  logic             cell_fits;
  logic             early_discard;
  logic             early_sent;
  logic             reassembly_room;
  logic             owed_end;
  logic             nrt_cell_over;
  logic             sent_next;
  logic             early_merge;
  logic [CW-1:0]    early_count;
  logic             early_fits;
  logic [1:0]       early_open;
  logic             accept;
  logic             lost;
  logic             purge;
  logic [7:0]       occupancy;
  logic [6:0]       clp_limit;
  logic [6:0]       nrt_limit;
  logic             threshold_drop;
  logic             state_write;
  logic             state_new;
  logic [CW-1:0]    count_next;

  // Frees and drops applied a cycle after the decision

  logic             release_valid;
  logic [SW-1:0]    release_slot;
  logic             purge_valid;
  logic [3:0]       purge_tag;
  logic [CW-1:0]    purge_count;
  logic [CW:0]      drop_increment;
  logic [SLOTS-1:0] queued_flag;
  logic [CW-1:0]    reassembly_used;

  // Packet status for the control unit

  logic [9:0]       status_flow_held;
  logic [15:0]      status_hit;
  logic [15:0]      status_merge;

  // Completion of a merged packet

  logic             complete_pending;
  logic             complete_class;
  logic [3:0]       complete_tag;
  logic [SW-1:0]    complete_head;
  logic [SW-1:0]    complete_tail;
  logic [CW-1:0]    complete_count;
  logic             complete;

  // Links into the output queues

  logic             link_valid;
  logic             link_class;
  logic [SW-1:0]    link_head;
  logic [SW-1:0]    link_tail;
  logic [CW-1:0]    link_count;
  logic             pointer_write;
  logic [SW-1:0]    pointer_slot;
  logic [SW-1:0]    pointer_value;

  // Output queues, 0 real-time and 1 non-real-time

  logic [SW-1:0]    queue_head  [2];
  logic [SW-1:0]    queue_tail  [2];
  logic [CW-1:0]    queue_count [2];

  // Egress scheduler

  logic             lock;
  logic             lock_class;
  logic             serve_class;
  logic             serve_ready;
  logic             pop;
  logic [SW-1:0]    pop_slot;
  logic [SW-1:0]    head_next   [2];
  logic [19:0]      pop_label;
  logic             pop_eop;
  logic             pop_merged;
  logic             cell_request;
  logic             slot_done;
  logic [SW-1:0]    done_slot;

  // Cell buffer

  logic             write_enable;
  logic [SW+3:0]    write_address;
  logic             read_enable;
  logic [SW+3:0]    read_address;
  logic [31:0]      read_data;

  // Descriptor file

  logic             admit_write;
  logic [3:0]       match_tag;
  logic [SLOTS-1:0] tag_match;

  // keep the reply slot out of data allocation
  assign reserved_mask   = reply_slot_enable ? {1'b1, {(SLOTS-1){1'b0}}} : '0;
  assign reply_free      = reply_slot_enable && free_mask[SLOTS-1];
  assign reply_slot_free = reply_free;

  // allocate at beat 0 from the precomputed free slot
  assign cell_start   = leg_valid && leg_first;
  assign alloc_slot   = leg_reply ? REPLY_SLOT : free_slot;
  assign alloc        = cell_start && (leg_reply ? reply_free : free_any);
  assign alloc_onehot = alloc ? (SLOTS'(1) << alloc_slot) : '0;

  // slots freed in this cycle
  assign done_onehot    = slot_done ? (SLOTS'(1) << done_slot) : '0;
  assign release_onehot = release_valid ? (SLOTS'(1) << release_slot) : '0;
  assign purge_onehot   = purge_valid ? (tag_match & queued_flag & ~free_mask) : '0;

  // The encoder looks at the registered mask, so an allocation or a drop
  // shows a cycle late. That is safe because cells start at least 16
  // cycles apart and a decision comes 2 to 9 cycles after a start. A slot
  // read out in this cycle is offered at once when no other slot is free.
  assign data_free = free_mask & ~reserved_mask;
  assign done_data = slot_done && !(reply_slot_enable && done_slot == REPLY_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask  <= '1;
      free_slot  <= '0;
      free_any   <= 1'b1;
      used_count <= '0;
    end else begin
      free_mask  <= (free_mask & ~alloc_onehot) | done_onehot | release_onehot | purge_onehot;
      free_slot  <= (|data_free) ? lowest_index(data_free) : done_slot;
      free_any   <= (|data_free) || done_data;
      used_count <= used_count + CW'(alloc) - CW'(slot_done) - CW'(release_valid) - (purge_valid ? purge_count : '0);
    end
  end

  // match the flow against the live packets of its input
  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_match
    assign match[class_index] = state_live[{leg_source, 1'(class_index)}] &&
                                state_flow[{leg_source, 1'(class_index)}] == leg_data[9:0];
  end

  // write address from registers
  assign write_enable  = leg_valid && (leg_first ? alloc : in_slot_valid);
  assign write_address = leg_first ? {alloc_slot, 4'd0} : {in_slot, in_beat};

  // hold the cell until its lookup result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot_valid <= 1'b0;
      in_beat       <= 4'd0;
      in_pending    <= 1'b0;
      congested     <= 1'b0;
    end else begin
      if (cell_start) begin
        in_slot_valid <= alloc;
        in_beat       <= 4'd1;
        in_pending    <= 1'b1;
        congested     <= leg_data[30];
      end else begin
        if (leg_valid) begin
          in_beat <= in_beat + 4'd1;
        end
        if (decide) begin
          in_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_start) begin
      in_slot   <= alloc_slot;
      in_source <= leg_source;
      in_reply  <= leg_reply;
      in_eop    <= leg_eop;
      in_clp    <= leg_data[31];
      in_flow   <= leg_data[9:0];
      in_match  <= match;
    end
  end

  // take the result for this input, none for a reply
  assign decide      = in_pending && (in_reply || (lkp_valid && lkp_port == in_source));
  assign decide_data = decide && !in_reply;

  // Pick the packet state. A matched cell reads its state by a registered
  // index. The class bit of a lookup result arrives late, so it only
  // selects between the two states of the input at the end.
  assign matched     = |in_match;
  assign read_index  = {in_source, in_match[1]};
  assign new_class   = !lkp_entry[21];
  assign cell_class  = in_reply ? 1'b0 : (matched ? in_match[1] : new_class);
  assign state_index = {in_source, cell_class};

  // admission thresholds
  assign occupancy      = 8'(used_count);
  assign clp_limit      = congested ? thr_clp_cong : thr_clp;
  assign nrt_limit      = congested ? thr_nrt_cong : thr_nrt;
  assign clp_over       = occupancy > {1'b0, clp_limit};
  assign nrt_over       = occupancy > {1'b0, nrt_limit};
  assign threshold_drop = !lkp_entry[22] || (in_clp && clp_over) || (new_class && nrt_over);

  // Read the matched state a cycle ahead. The state of the input cannot
  // change between the first beat and the decision, and a result comes
  // two cycles after the first beat at the earliest.
  always_ff @(posedge clk) begin
    early_discard <= state_discard[read_index];
    early_sent    <= state_sent[read_index];
    early_merge   <= state_merge[read_index];
    early_count   <= state_count[read_index];
    early_fits    <= in_slot_valid && (!state_merge[read_index] || 8'(state_count[read_index]) < {1'b0, merge_cap});
    early_open    <= {state_open[{in_source, 1'b1}], state_open[{in_source, 1'b0}]};
  end

  // The reassembly total cannot change between a cell's first beat and its
  // decision, so it is compared a cycle early like the packet state.
  always_ff @(posedge clk) begin
    reassembly_room <= 8'(reassembly_used) < {1'b0, reassembly_cap};
  end

  // Packet verdict and the cell's own rules. An unmerged packet that lost a
  // cell after linking others still owes its end mark, so its
  // end-of-packet cell is tried like a cell of an admitted packet. Only a
  // packet that its input has not ended counts as open against a cell of
  // another flow.
  assign second_open     = !matched && early_open[new_class];
  assign queued_before   = matched ? early_count : '0;
  assign packet_admitted = matched ? !early_discard : (!second_open && !threshold_drop);
  assign owed_end        = matched && early_discard && early_sent && in_eop;
  assign packet_merge    = matched ? early_merge : lkp_entry[20];
  assign packet_label    = matched ? state_label[read_index] : lkp_entry[19:0];
  assign nrt_cell_over   = occupancy > {1'b0, thr_nrt_cell};
  assign cell_fits       = (matched ? early_fits : (in_slot_valid && (!lkp_entry[20] || merge_cap != '0))) &&
                           (!packet_merge || reassembly_room) &&
                           !(cell_class && nrt_cell_over);
  assign accept          = in_reply ? in_slot_valid : ((packet_admitted || owed_end) && cell_fits);
  assign lost            = !in_reply && packet_admitted && !cell_fits;
  assign purge           = lost && packet_merge && queued_before != '0;

  // Update the packet state. Open follows the input, so it clears at every
  // end-of-packet cell. A state closed while still discarding after linked
  // cells owes its end mark and stays live for its own flow; a packet that
  // closes any other way never leaves both bits set.
  assign state_write = decide_data && !second_open;
  assign state_new   = !matched;
  assign count_next  = (accept && packet_merge) ? queued_before + CW'(1) : '0;
  assign sent_next   = (matched && early_sent) || (accept && !packet_merge);

  for (genvar index = 0; index < 16; index++) begin : g_state
    logic          open_clk;
    logic          queue_clk;
    logic          selected;
    logic          open;
    logic          discard;
    logic          sent;
    logic [9:0]    flow;
    logic [19:0]   label;
    logic          merge;
    logic [SW-1:0] head;
    logic [SW-1:0] tail;
    logic [CW-1:0] count;

    assign selected = state_write && state_index == 4'(index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open    <= 1'b0;
        discard <= 1'b0;
        sent    <= 1'b0;
      end else if (selected) begin
        open    <= !in_eop;
        discard <= !accept;
        sent    <= sent_next;
      end
    end

    // A merged packet starts its reassembly queue with its first cell,
    // so the head is written only when a packet opens.
    clock_gate u_open_gate (
      .clk       (clk),
      .enable    (selected && state_new),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    always_ff @(posedge open_clk) begin
      flow  <= in_flow;
      label <= lkp_entry[19:0];
      merge <= lkp_entry[20];
      head  <= in_slot;
    end

    clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (selected && (state_new || (accept && packet_merge))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      count <= count_next;
      tail  <= in_slot;
    end

    assign state_open[index]    = open;
    assign state_discard[index] = discard;
    assign state_sent[index]    = sent;
    assign state_live[index]    = open || (discard && sent);
    assign state_flow[index]    = flow;
    assign state_label[index]   = label;
    assign state_merge[index]   = merge;
    assign state_head[index]    = head;
    assign state_tail[index]    = tail;
    assign state_count[index]   = count;
  end

  // write the descriptor of an accepted cell
  assign admit_write = decide && accept;

  // mark cells waiting in a reassembly queue
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (admit_write && in_slot == SW'(slot)) begin
        queued_flag[slot] <= !in_reply && packet_merge;
      end else if (complete && tag_match[slot]) begin
        queued_flag[slot] <= 1'b0;
      end
    end
  end

  // register frees and drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid  <= 1'b0;
      purge_valid    <= 1'b0;
      drop_increment <= '0;
    end else begin
      release_valid  <= decide && !accept && in_slot_valid;
      purge_valid    <= decide && purge;
      drop_increment <= (decide && !accept) ? (CW+1)'(1) + (purge ? (CW+1)'(queued_before) : '0) : '0;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= in_slot;
    purge_tag    <= state_index;
    purge_count  <= queued_before;
  end

  // count drops, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (drop_increment != '0) begin
      drops <= (17'(drops) + 17'(drop_increment) > 17'hffff) ? 16'hffff : drops + 16'(drop_increment);
    end
  end

  // count the cells held in all reassembly queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reassembly_used <= '0;
    end else begin
      reassembly_used <= reassembly_used + CW'(decide_data && accept && packet_merge) - (complete ? complete_count : '0) - (purge_valid ? purge_count : '0);
    end
  end

  // compare the status flow with the open packets
  always_ff @(posedge clk) begin
    status_flow_held <= status_flow;
  end

  for (genvar index = 0; index < 16; index++) begin : g_status
    assign status_hit[index]   = state_live[index] && state_flow[index] == status_flow_held;
    assign status_merge[index] = state_merge[index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_unmerged <= 1'b0;
      status_merged   <= 1'b0;
    end else begin
      status_unmerged <= |(status_hit & ~status_merge);
      status_merged   <= |(status_hit & status_merge);
    end
  end

  // close a merged packet after the last beat of its end-of-packet cell
  assign complete = complete_pending && leg_valid && in_beat == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_pending <= 1'b0;
    end else if (decide_data && accept && packet_merge && in_eop) begin
      complete_pending <= 1'b1;
    end else if (complete) begin
      complete_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_data && accept && packet_merge && in_eop) begin
      complete_class <= cell_class;
      complete_tag   <= state_index;
      complete_head  <= (queued_before == '0) ? in_slot : state_head[read_index];
      complete_tail  <= in_slot;
      complete_count <= queued_before + CW'(1);
    end
  end

  // A cut-through cell links at its decision and a merged packet at its
  // completion. Both come from the one leg, so two links never meet in
  // one cycle.
  assign link_valid = complete || (decide && accept && (in_reply || !packet_merge));
  assign link_class = complete ? complete_class : cell_class;
  assign link_head  = complete ? complete_head : in_slot;
  assign link_tail  = complete ? complete_tail : in_slot;
  assign link_count = complete ? complete_count : CW'(1);

  // chain the new cells behind the tail
  always_comb begin
    pointer_write = 1'b0;
    pointer_slot  = queue_tail[link_class];
    pointer_value = link_head;
    if (link_valid) begin
      pointer_write = queue_count[link_class] != '0;
    end else if (decide_data && accept && packet_merge) begin
      pointer_write = queued_before != '0;
      pointer_slot  = state_tail[read_index];
      pointer_value = in_slot;
    end
  end

  // update the output queues, pop selecting last
  for (genvar queue = 0; queue < 2; queue++) begin : g_queue
    logic          linked;
    logic          popped;
    logic [CW-1:0] count_linked;

    assign linked       = link_valid && link_class == 1'(queue);
    assign popped       = pop && serve_class == 1'(queue);
    assign count_linked = queue_count[queue] + (linked ? link_count : '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[queue] <= '0;
      end else begin
        queue_count[queue] <= popped ? count_linked - CW'(1) : count_linked;
      end
    end

    always_ff @(posedge clk) begin
      if (linked) begin
        queue_tail[queue] <= link_tail;
      end
      if (linked && (queue_count[queue] == '0 || (queue_count[queue] == CW'(1) && popped))) begin
        queue_head[queue] <= link_head;
      end else if (popped) begin
        queue_head[queue] <= head_next[queue];
      end
    end
  end

  // Serve real-time first unless the non-real-time queue is long. A
  // merged packet holds its queue until its end-of-packet cell.
  always_comb begin
    if (lock) begin
      serve_class = lock_class;
    end else if (8'(queue_count[1]) > {1'b0, thr_serve}) begin
      serve_class = 1'b1;
    end else if (queue_count[0] != '0) begin
      serve_class = 1'b0;
    end else begin
      serve_class = 1'b1;
    end
  end

  assign serve_ready = queue_count[serve_class] != '0;
  assign pop         = cell_request && serve_ready;
  assign pop_slot    = queue_head[serve_class];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock       <= 1'b0;
      lock_class <= 1'b0;
    end else if (pop && pop_merged) begin
      lock       <= !pop_eop;
      lock_class <= serve_class;
    end
  end

  // descriptor file
  assign match_tag = complete ? complete_tag : purge_tag;

  out_descriptors #(
    .SLOTS (SLOTS)
  ) u_descriptors (
    .clk          (clk),
    .scan_en      (scan_en),
    .admit_write  (admit_write),
    .admit_slot   (in_slot),
    .admit_label  (packet_label),
    .admit_eop    (in_reply || in_eop),
    .admit_merged (!in_reply && packet_merge),
    .admit_tag    (state_index),
    .link_write   (pointer_write),
    .link_slot    (pointer_slot),
    .link_next    (pointer_value),
    .head_slot    (queue_head),
    .head_next    (head_next),
    .read_slot    (pop_slot),
    .read_label   (pop_label),
    .read_eop     (pop_eop),
    .read_merged  (pop_merged),
    .match_tag    (match_tag),
    .tag_match    (tag_match)
  );

  // cell buffer
  sram_2p #(
    .DEPTH (SLOTS * 16)
  ) u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (leg_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // egress pipeline
  out_egress #(
    .SW (SW)
  ) u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cell_request (cell_request),
    .cell_start   (pop),
    .cell_slot    (pop_slot),
    .cell_label   (pop_label),
    .cell_eop     (pop_eop),
    .cell_rewrite (!(reply_slot_enable && pop_slot == REPLY_SLOT)),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .slot_done    (slot_done),
    .done_slot    (done_slot),
    .eg_data      (eg_data),
    .eg_valid     (eg_valid),
    .eg_first     (eg_first),
    .eg_eop       (eg_eop),
    .eg_ready     (eg_ready)
  );

  // Lowest set bit by a prefix OR, so no chain runs across the slots.
  function automatic logic [SW-1:0] lowest_index(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] below;
    logic [SLOTS-1:0] onehot;
    logic [SW-1:0]    index;
    below = mask << 1;
    for (int distance = 1; distance < SLOTS; distance = distance * 2) begin
      below = below | (below << distance);
    end
    onehot = mask & ~below;
    index  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      index = index | (onehot[slot] ? SW'(slot) : '0);
    end
    return index;
  endfunction

endmodule
