-- Output module buffer manager, message level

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
    phase: enum { IDLE, HEAD };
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

procedure release(s: slot_t);
begin
  assert !free[s] "slot freed twice";
  undefine descriptor[s];
  free[s] := true;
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
    if packet[i][c].open then
      if !isundefined(arrival[i].slot) then
        release(arrival[i].slot);
        undefine arrival[i].slot;
      end;
      return;
    end;
    assert arrival[i].seq = 0 "packet opened by a later cell";
    packet[i][c].open := true;
    packet[i][c].flow := arrival[i].flow;
    packet[i][c].merged := flow_merged(arrival[i].flow);
    packet[i][c].label := flow_label(i, arrival[i].flow);
    packet[i][c].linked := false;
    occupied := occupancy();
    packet[i][c].discard := (arrival[i].clp & occupied > (congested ? THR_CLP_CONG : THR_CLP))
      | (c = NRT & occupied > (congested ? THR_NRT_CONG : THR_NRT));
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
    if arrival[i].eop & !owes_end_mark(packet[i][c]) then
      close_packet(i, c);
    end;
    return;
  end;

  -- keep the cell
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

startstate
begin
  for s: slot_t do
    free[s] := true;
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
  egress_lock := false;
  undefine egress_lock_class;
  merged_open := false;
  undefine merged_source;
  undefine merged_class;
end;

-- ingress manager sends beat 0, the output module allocates
function may_send(i: input_t; c: class_t; f: flow_t; clp: boolean; eop: boolean): boolean;
begin
  if ingress_cell[i].busy | flow_class(f) != c | !flow_known(i, f) then
    return false;
  end;
  if ingress[i][c].active then
    return ingress[i][c].flow = f & ingress[i][c].clp = clp
      & (eop | ingress[i][c].seq + 1 < MAX_LEN);
  end;
  return eop | MAX_LEN > 1;
end;

procedure beat_zero(i: input_t; c: class_t; f: flow_t; clp: boolean; eop: boolean; ci: boolean);
begin
  assert arrival[i].phase = IDLE "beat 0 while a cell is in progress";
  if !ingress[i][c].active then
    ingress[i][c].active := true;
    ingress[i][c].flow := f;
    ingress[i][c].clp := clp;
    ingress[i][c].seq := 0;
  end;
  ingress_cell[i].busy := true;
  ingress_cell[i].class := c;
  ingress_cell[i].eop := eop;

  arrival[i].phase := HEAD;
  arrival[i].flow := f;
  arrival[i].eop := eop;
  arrival[i].clp := clp;
  arrival[i].class := c;
  arrival[i].seq := ingress[i][c].seq;
  arrival[i].close_merged := false;
  congested := ci;
  lookup_pending[i] := true;
end;

ruleset i: input_t; c: class_t; f: flow_t; eop: boolean do
  ruleset s: slot_t do
    rule "beat 0 into a free slot"
      may_send(i, c, f, false, eop) & free[s]
    ==>
    begin
      beat_zero(i, c, f, false, eop, false);
      free[s] := false;
      arrival[i].slot := s;
    end;
  end;

  rule "beat 0 with no free slot"
    may_send(i, c, f, false, eop) & occupancy() = SLOTS
  ==>
  begin
    -- Both inputs can reach the output in one cell time here, so the other input's cell may hold a
    -- slot while it waits for its lookup. THR_NRT_CELL leaves room for that cell as well.
    if c = RT then
      cover "real-time cell finds no free slot" true;
      assert exists s: slot_t do !held_by_non_real_time(s) end
        "real-time cell finds every slot taken by non-real-time cells";
    end;

    beat_zero(i, c, f, false, eop, false);
    undefine arrival[i].slot;
  end;
end;

ruleset i: input_t do
  rule "lookup result"
    lookup_pending[i]
  ==>
  var c: class_t;
  begin
    assert arrival[i].phase = HEAD "lookup result without a cell";
    lookup_pending[i] := false;
    decide(i);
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

-- egress picks the next cell
function egress_choice(): class_t;
begin
  if egress_lock then
    return egress_lock_class;
  end;
  if output_queue[NRT].count > THR_SERVE | output_queue[RT].count = 0 then
    return NRT;
  end;
  return RT;
end;

rule "egress starts a cell"
  isundefined(egress_slot) & output_queue[RT].count + output_queue[NRT].count > 0
==>
var q: class_t;
    s: slot_t;
begin
  q := egress_choice();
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
end;

rule "egress ends a cell"
  !isundefined(egress_slot)
==>
begin
  release(egress_slot);
  undefine egress_slot;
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
