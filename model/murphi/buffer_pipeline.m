-- Output module buffer manager, cycle level

const
  SLOTS: 4;
  INPUTS: 2;
  MAX_LEN: 3;
  MERGE_CAP: 2;
  REASSEMBLY_CAP: 3;
  THR_CLP: 1;
  THR_NRT: 3;
  THR_NRT_CELL: 2;
  THR_CLP_CONG: 0;
  THR_NRT_CONG: 1;
  THR_SERVE: 1;
  RT: 0;
  NRT: 1;
  MERGED_LABEL: 0;
  BEATS: 4;

type
  slot_t: scalarset(SLOTS);
  input_t: 0..INPUTS-1;
  class_t: 0..1;
  flow_t: 0..3;
  label_t: 0..2*INPUTS;
  seq_t: 0..MAX_LEN-1;
  count_t: 0..SLOTS;

  queue_t: record
    head: slot_t;
    tail: slot_t;
    count: count_t;
  end;

  descriptor_t: record
    next: slot_t;
    label: label_t;
    eop: boolean;
    merged: boolean;
    source: input_t;
    class: class_t;
    flow: flow_t;
    seq: seq_t;
    closes_truncated: boolean;
    written: 0..BEATS;
  end;

  packet_t: record
    open: boolean;
    flow: flow_t;
    merged: boolean;
    label: label_t;
    discard: boolean;
    linked: boolean;
    reassembly: queue_t;
  end;

  arrival_t: record
    phase: enum { IDLE, HEAD, KEPT, DROPPED };
    slot: slot_t;
    flow: flow_t;
    eop: boolean;
    clp: boolean;
    class: class_t;
    seq: seq_t;
    close_merged: boolean;
  end;

  ingress_packet_t: record
    active: boolean;
    flow: flow_t;
    clp: boolean;
    seq: seq_t;
  end;

  ingress_cell_t: record
    busy: boolean;
    class: class_t;
    eop: boolean;
  end;

  stream_t: record
    open: boolean;
    next: seq_t;
  end;

var
  -- output module
  free: array [slot_t] of boolean;
  descriptor: array [slot_t] of descriptor_t;
  packet: array [input_t] of array [class_t] of packet_t;
  arrival: array [input_t] of arrival_t;
  output_queue: array [class_t] of queue_t;
  congested: boolean;
  egress_slot: slot_t;
  egress_beat: 0..BEATS-1;
  releasing: array [slot_t] of boolean;
  cycle: 0..BEATS-1;
  egress_lock: boolean;
  egress_lock_class: class_t;

  -- ingress managers and label lookup
  ingress: array [input_t] of array [class_t] of ingress_packet_t;
  ingress_cell: array [input_t] of ingress_cell_t;
  lookup_pending: array [input_t] of boolean;

  -- framer view
  stream: array [input_t] of array [class_t] of stream_t;
  merged_open: boolean;
  merged_source: input_t;
  merged_class: class_t;

-- table contents
function flow_merged(f: flow_t): boolean;
begin
  return f < 2;
end;

function flow_class(f: flow_t): class_t;
begin
  return f % 2;
end;

function flow_label(i: input_t; f: flow_t): label_t;
begin
  if f < 2 then
    return MERGED_LABEL;
  end;
  return 1 + 2 * i + f % 2;
end;

-- input 0 sends merged packets of both classes, input 1 merged real-time and unmerged non-real-time ones
function flow_known(i: input_t; f: flow_t): boolean;
begin
  return f = 3 * i | f = 1 - i;
end;

-- list helpers
procedure append(var q: queue_t; s: slot_t);
begin
  undefine descriptor[s].next;
  if q.count = 0 then
    q.head := s;
  else
    descriptor[q.tail].next := s;
  end;
  q.tail := s;
  q.count := q.count + 1;
end;

procedure splice(var q: queue_t; var r: queue_t);
begin
  if r.count > 0 then
    if q.count = 0 then
      q.head := r.head;
    else
      descriptor[q.tail].next := r.head;
    end;
    q.tail := r.tail;
    q.count := q.count + r.count;
  end;
  undefine r;
  r.count := 0;
end;

-- a freed slot returns to the free list at the end of the cycle
procedure release(s: slot_t);
begin
  assert !free[s] & !releasing[s] "slot freed twice";
  undefine descriptor[s];
  releasing[s] := true;
end;

procedure release_queue(var r: queue_t);
var cursor: slot_t;
    following: slot_t;
    n: count_t;
begin
  n := r.count;
  if n > 0 then
    cursor := r.head;
    for k := 1 to n do
      if k < n then
        following := descriptor[cursor].next;
      end;
      release(cursor);
      if k < n then
        cursor := following;
      end;
    end;
  end;
  undefine r;
  r.count := 0;
end;

procedure close_packet(i: input_t; c: class_t);
begin
  undefine packet[i][c];
  packet[i][c].open := false;
  packet[i][c].reassembly.count := 0;
end;

function occupancy(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if !free[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function reassembly_total(): count_t;
var n: count_t;
begin
  n := 0;
  for i: input_t do
    for c: class_t do
      n := n + packet[i][c].reassembly.count;
    end;
  end;
  return n;
end;

-- an unmerged packet that lost a cell after linking one still owes its end mark
function owes_end_mark(p: packet_t): boolean;
begin
  return p.open & !p.merged & p.linked & p.discard;
end;

function kept_non_real_time(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(descriptor[s].class) then
      if descriptor[s].class = NRT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- count a slot taken at beat 0 by a non-real-time cell as held before its lookup
function held_by_non_real_time(s: slot_t): boolean;
begin
  if !isundefined(descriptor[s].class) then
    return descriptor[s].class = NRT;
  end;
  for i: input_t do
    if arrival[i].phase = HEAD & !isundefined(arrival[i].slot) then
      if arrival[i].slot = s then
        return arrival[i].class = NRT;
      end;
    end;
  end;
  return false;
end;

-- ownership walk
function in_queue(q: queue_t; s: slot_t): 0..1;
var cursor: slot_t;
    found: 0..1;
begin
  found := 0;
  if q.count > 0 then
    cursor := q.head;
    for k := 1 to q.count do
      if cursor = s then
        found := 1;
      end;
      if k < q.count then
        cursor := descriptor[cursor].next;
      end;
    end;
  end;
  return found;
end;

function owners(s: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if free[s] then
    n := n + 1;
  end;
  for i: input_t do
    for c: class_t do
      n := n + in_queue(packet[i][c].reassembly, s);
    end;
    if arrival[i].phase = HEAD & !isundefined(arrival[i].slot) then
      if arrival[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for c: class_t do
    n := n + in_queue(output_queue[c], s);
  end;
  if !isundefined(egress_slot) then
    if egress_slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_sound(q: queue_t): boolean;
var cursor: slot_t;
begin
  if q.count = 0 then
    return isundefined(q.head) & isundefined(q.tail);
  end;
  cursor := q.head;
  for k := 1 to q.count do
    if free[cursor] then
      return false;
    end;
    if k < q.count then
      if isundefined(descriptor[cursor].next) then
        return false;
      end;
      cursor := descriptor[cursor].next;
    end;
  end;
  return cursor = q.tail & isundefined(descriptor[cursor].next);
end;

-- check the rules that every cell of an admitted packet must meet
function cell_fits(i: input_t; c: class_t): boolean;
begin
  if isundefined(arrival[i].slot) then
    return false;
  end;
  if c = NRT & occupancy() > THR_NRT_CELL then
    return false;
  end;
  if packet[i][c].merged then
    return packet[i][c].reassembly.count < MERGE_CAP & reassembly_total() < REASSEMBLY_CAP;
  end;
  return true;
end;

-- admission, link and partial packet discard on the lookup result
procedure decide(i: input_t);
var c: class_t;
    matched: boolean;
    occupied: count_t;
    fits: boolean;
    closing: boolean;
begin
  matched := false;
  for k: class_t do
    if packet[i][k].open then
      if packet[i][k].flow = arrival[i].flow then
        matched := true;
        c := k;
      end;
    end;
  end;

  -- open a packet
  if !matched then
    c := flow_class(arrival[i].flow);
    assert !packet[i][c].open "second open packet from a legal input";
    assert arrival[i].seq = 0 "packet opened by a later cell";
    packet[i][c].open := true;
    packet[i][c].flow := arrival[i].flow;
    packet[i][c].merged := flow_merged(arrival[i].flow);
    packet[i][c].label := flow_label(i, arrival[i].flow);
    packet[i][c].linked := false;
    occupied := occupancy();
    packet[i][c].discard := c = NRT & occupied > THR_NRT;
  end;
  assert arrival[i].class = c "cell joined a packet of the other class";

  -- lost cell of an admitted packet
  fits := cell_fits(i, c);
  if !packet[i][c].discard & !fits then
    cover "non-real-time cell lost above thr_nrt_cell"
      !isundefined(arrival[i].slot) & c = NRT & occupancy() > THR_NRT_CELL;
    cover "merged cell lost at reassembly_cap"
      packet[i][c].merged & packet[i][c].reassembly.count < MERGE_CAP & reassembly_total() >= REASSEMBLY_CAP;
    if packet[i][c].merged then
      release_queue(packet[i][c].reassembly);
    end;
    packet[i][c].discard := true;
  end;

  -- keep the next end-of-packet cell that fits while the end mark is owed
  closing := owes_end_mark(packet[i][c]) & arrival[i].eop & fits;
  cover "end mark kept after a partial packet discard" closing;
  cover "truncated packet closed by a later packet" closing & arrival[i].seq = 0;

  if packet[i][c].discard & !closing then
    cover "end mark lost" owes_end_mark(packet[i][c]) & arrival[i].eop;
    if !isundefined(arrival[i].slot) then
      release(arrival[i].slot);
      undefine arrival[i].slot;
    end;
    arrival[i].phase := DROPPED;
    if arrival[i].eop & !owes_end_mark(packet[i][c]) then
      close_packet(i, c);
    end;
    return;
  end;

  -- keep the cell
  arrival[i].phase := KEPT;
  alias s: arrival[i].slot; d: descriptor[arrival[i].slot] do
    d.label := packet[i][c].label;
    d.eop := arrival[i].eop;
    d.merged := packet[i][c].merged;
    d.source := i;
    d.class := c;
    d.flow := arrival[i].flow;
    d.seq := arrival[i].seq;
    d.closes_truncated := closing;
    if packet[i][c].merged then
      append(packet[i][c].reassembly, s);
      arrival[i].close_merged := arrival[i].eop;
    else
      append(output_queue[c], s);
      packet[i][c].linked := true;
      if arrival[i].eop then
        close_packet(i, c);
      end;
    end;
  end;
end;

-- which flow an ingress choice sends, 0 for none
function choice_flow(i: input_t; choice: 0..4): flow_t;
begin
  return (choice <= 2) ? 3 * i : 1 - i;
end;

function choice_allowed(i: input_t; choice: 0..4): boolean;
var f: flow_t;
    c: class_t;
begin
  if choice = 0 then
    return true;
  end;
  f := choice_flow(i, choice);
  if !flow_known(i, f) then
    return false;
  end;
  c := flow_class(f);
  if ingress[i][c].active then
    return ingress[i][c].flow = f & (choice % 2 = 0 | ingress[i][c].seq + 1 < MAX_LEN);
  end;
  return true;
end;

-- beat 0 of a new cell, slot from the free list as it stood at the start of the cycle
procedure beat_zero(i: input_t; choice: 0..4);
var f: flow_t;
    c: class_t;
begin
  f := choice_flow(i, choice);
  c := flow_class(f);
  if !ingress[i][c].active then
    ingress[i][c].active := true;
    ingress[i][c].flow := f;
    ingress[i][c].clp := false;
    ingress[i][c].seq := 0;
  end;
  ingress_cell[i].busy := true;
  ingress_cell[i].class := c;
  ingress_cell[i].eop := choice % 2 = 0;

  arrival[i].phase := HEAD;
  arrival[i].flow := f;
  arrival[i].eop := choice % 2 = 0;
  arrival[i].clp := false;
  arrival[i].class := c;
  arrival[i].seq := ingress[i][c].seq;
  arrival[i].close_merged := false;
  for s: slot_t do
    if free[s] & isundefined(arrival[i].slot) then
      arrival[i].slot := s;
      free[s] := false;
      undefine descriptor[s];
      descriptor[s].written := 0;
    end;
  end;

  -- Both inputs reach the output in one cell time here, so the other input's cell may hold a
  -- slot while it waits for its lookup. THR_NRT_CELL leaves room for that cell as well.
  if c = RT & isundefined(arrival[i].slot) then
    cover "real-time cell finds no free slot" true;
    assert exists s: slot_t do !held_by_non_real_time(s) end
      "real-time cell finds every slot taken by non-real-time cells";
  end;
end;

-- egress reads one beat a cycle while the framer is ready
procedure egress_step();
var q: class_t;
    s: slot_t;
begin
  if isundefined(egress_slot) then
    if output_queue[RT].count + output_queue[NRT].count = 0 then
      return;
    end;
    if egress_lock then
      q := egress_lock_class;
    elsif output_queue[NRT].count > THR_SERVE | output_queue[RT].count = 0 then
      q := NRT;
    else
      q := RT;
    end;
    assert output_queue[q].count > 0 "egress locked on an empty queue";
    s := output_queue[q].head;
    if output_queue[q].count = 1 then
      undefine output_queue[q];
      output_queue[q].count := 0;
    else
      output_queue[q].head := descriptor[s].next;
      output_queue[q].count := output_queue[q].count - 1;
    end;
    undefine descriptor[s].next;
    egress_slot := s;
    egress_beat := 0;

    alias d: descriptor[s]; st: stream[descriptor[s].source][descriptor[s].class] do
      assert !egress_lock | d.merged "merged packet broken in its queue";
      assert d.label = flow_label(d.source, d.flow) "cell leaves with another packet's label";

      -- order within the packet
      if d.closes_truncated then
        assert st.open "end mark without an open packet";
      elsif d.seq = 0 then
        assert !st.open "packet starts before the previous one ended";
      else
        assert st.open "packet leaves without its first cell";
        assert st.next = d.seq "cell out of order";
      end;
      if d.eop then
        st.open := false;
        undefine st.next;
      else
        st.open := true;
        st.next := d.seq + 1;
      end;

      -- no interleave on the merged label
      if d.label = MERGED_LABEL then
        if merged_open then
          assert merged_source = d.source & merged_class = d.class "packets interleave on a merged label";
        end;
        if d.eop then
          merged_open := false;
          undefine merged_source;
          undefine merged_class;
        else
          merged_open := true;
          merged_source := d.source;
          merged_class := d.class;
        end;
      end;

      if d.merged & !d.eop then
        egress_lock := true;
        egress_lock_class := q;
      else
        egress_lock := false;
        undefine egress_lock_class;
      end;
    end;
  else
    egress_beat := egress_beat + 1;
  end;

  -- the 2P macro returns old data on a read of the word written in the same cycle
  assert descriptor[egress_slot].written > egress_beat "egress reads a beat before it is written";
  if egress_beat = BEATS - 1 then
    release(egress_slot);
    undefine egress_slot;
    undefine egress_beat;
  end;
end;

startstate
begin
  cycle := 0;
  for s: slot_t do
    free[s] := true;
    releasing[s] := false;
    undefine descriptor[s];
  end;
  for i: input_t do
    for c: class_t do
      close_packet(i, c);
      undefine ingress[i][c];
      ingress[i][c].active := false;
      undefine stream[i][c];
      stream[i][c].open := false;
    end;
    undefine arrival[i];
    arrival[i].phase := IDLE;
    undefine ingress_cell[i];
    ingress_cell[i].busy := false;
    lookup_pending[i] := false;
  end;
  for c: class_t do
    undefine output_queue[c];
    output_queue[c].count := 0;
  end;
  congested := false;
  undefine egress_slot;
  undefine egress_beat;
  egress_lock := false;
  undefine egress_lock_class;
  merged_open := false;
  undefine merged_source;
  undefine merged_class;
end;

-- One rule is one clock cycle. A cell time is shrunk to four cycles and four beats.
-- Beat k is written in phase k, and the lookup results reach the output module
-- in phase 1 for input 0 and phase 2 for input 1.
ruleset first: 0..4; second: 0..4; ready: boolean do
  rule "clock"
    (cycle = 0 | (first = 0 & second = 0))
    & choice_allowed(0, first) & choice_allowed(1, second)
  ==>
  var c: class_t;
  begin
    -- egress against the queues of the previous cycle
    if ready then
      egress_step();
    end;

    -- beat 0 and slot allocation
    if cycle = 0 then
      if first != 0 then
        beat_zero(0, first);
      end;
      if second != 0 then
        beat_zero(1, second);
      end;
    end;

    -- beat writes
    for i: input_t do
      if arrival[i].phase != IDLE & !isundefined(arrival[i].slot) then
        assert !free[arrival[i].slot] & !releasing[arrival[i].slot] "beat written into a free slot";
        descriptor[arrival[i].slot].written := cycle + 1;
      end;
    end;

    -- lookup results
    for i: input_t do
      if cycle = i + 1 & arrival[i].phase = HEAD then
        decide(i);
      end;
    end;

    -- end of cell, merged packets linked after their last beat in input order
    if cycle = BEATS - 1 then
      for i: input_t do
        if arrival[i].phase != IDLE then
          c := arrival[i].class;
          if arrival[i].close_merged then
            splice(output_queue[c], packet[i][c].reassembly);
            close_packet(i, c);
          end;
          undefine arrival[i];
          arrival[i].phase := IDLE;
          if ingress_cell[i].eop then
            undefine ingress[i][c];
            ingress[i][c].active := false;
          else
            ingress[i][c].seq := ingress[i][c].seq + 1;
          end;
          undefine ingress_cell[i];
          ingress_cell[i].busy := false;
        end;
      end;
    end;

    -- freed slots allocatable from the next cycle
    for s: slot_t do
      if releasing[s] then
        releasing[s] := false;
        free[s] := true;
      end;
    end;
    cycle := (cycle + 1) % BEATS;
  end;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "queues are sound"
  forall c: class_t do queue_sound(output_queue[c]) end
  & forall i: input_t do forall c: class_t do queue_sound(packet[i][c].reassembly) end end;

invariant "reassembly stays within the cap"
  forall i: input_t do forall c: class_t do packet[i][c].reassembly.count <= MERGE_CAP end end;

invariant "reassembly queues of the output stay within reassembly_cap"
  reassembly_total() <= REASSEMBLY_CAP;

invariant "kept non-real-time cells stay within thr_nrt_cell"
  kept_non_real_time() <= THR_NRT_CELL;

invariant "an idle input leaves open only a packet that owes its end mark"
  forall i: input_t do
    (!ingress_cell[i].busy & !ingress[i][RT].active & !ingress[i][NRT].active)
    -> forall c: class_t do !packet[i][c].open | owes_end_mark(packet[i][c]) end
  end;
