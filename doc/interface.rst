Interface
=========

This page gives everything that is seen at the ports of ``xbar`` and
through its control registers. You can verify the block from it alone.
Cycle numbers count rising edges of ``clk``. A signal is "on the pins in
cycle c" when it is sampled at the rising edge that ends cycle c.

Ports
-----

N runs from 0 to 7. Every input is sampled on the rising edge of ``clk``
and every output is driven from a register, except ``scan_out``.

================ ===== ===== =====================================================
Port             Dir   Width Meaning
================ ===== ===== =====================================================
``clk``          in    1     core clock, 10 ns (9.615 ns in the ECO revision,
                             the derivative and ``xbar_eco2``, 8.0 ns in the
                             fast speed grade)
``rst_n``        in    1     reset, asserted low asynchronously, released through
                             a two-stage synchronizer
``test_mode``    in    1     1 during scan test: bypasses the reset synchronizer
``scan_en``      in    1     1 during scan shift
``scan_in``      in    20    scan chain inputs
``scan_out``     out   20    scan chain outputs; not defined in functional
                             mode
``igN_data``     in    32    cell beat from ingress manager N
``igN_valid``    in    1     beat valid
``igN_eop``      in    1     the cell is the last of its packet, sampled with beat 0
``igN_req``      in    16    requests: bit o real-time for output o, bit 8+o
                             non-real-time for output o
``igN_gnt``      out   1     one-cycle grant pulse
``igN_gnt_out``  out   3     granted output, valid with ``igN_gnt``
``igN_gnt_rt``   out   1     the grant is for a real-time request
``egN_data``     out   32    cell beat to egress framer N
``egN_valid``    out   1     beat valid
``egN_first``    out   1     beat 0 of a cell
``egN_eop``      out   1     every beat of the last cell of a packet
``egN_ready``    in    1     the framer takes a beat in this cycle
================ ===== ===== =====================================================

Cell format
-----------

A cell is 64 bytes, carried as 16 beats of 32 bits, beat 0 first. Beats 0
to 3 are the header and beats 4 to 15 the 48-byte payload. Only beat 0 is
read by the block:

======== ======== ============================================================
Bits     Field    Use
======== ======== ============================================================
31       CLP      cell loss priority: 1 for packets that are shed first
30       CI       congestion indication
29:20    --       passed through unchanged
19:0     label    incoming label; bits 9:0 are the flow ID, the table index
======== ======== ============================================================

At the egress, beat 0 bits 19:0 carry the outgoing label of the packet.
Every other bit of every beat leaves as it came in.

Cell time
---------

Once the label table has been cleared after reset, a free-running counter
divides time into cell times of 16 cycles, phases 0 to 15. Every cell time
follows the same schedule:

===================== ========================================================
Phase                 What happens
===================== ========================================================
0                     ``igN_req`` is sampled on every port
7                     ``igN_gnt`` pulses for the matched ports, with
                      ``igN_gnt_out`` and ``igN_gnt_rt``
0 to 15 (next)        a granted port sends beats 0 to 15 of its cell, one a
                      cycle with ``igN_valid`` high
===================== ========================================================

So a port that sees ``igN_gnt`` high in cycle g must put beat 0 on the pins
in cycle g + 9 and beat 15 in cycle g + 24. The requests in cycle g + 9 are
the ones sampled for the following cell time, so a manager has eight cycles
after a grant to withdraw a request that the grant used up.

The first phase 0 comes after the table clear (1024 cycles), 1025 cycles
after the internal reset ends. Requests and beats before it are ignored and
count no breach, and no grant is given. A manager can take the first grant
as the start of cell time.

Scheduling
----------

Requests are matched with iSLIP, as in "A Study on Implementation of a
VC-Merge Capable High-Speed Switch on MPLS over ATM" (section 5), with four
request-grant-accept iterations and a real-time class ahead of the
non-real-time one. Each output has a grant pointer and each input an accept
pointer for each class, four pointer sets in all, reset to 0.

A request of input i for output o is real-time if ``igi_req[o]`` is set,
else non-real-time if ``igi_req[8+o]`` is set. In each iteration, among the
inputs and outputs not yet matched:

1. Each output grants the first input, in round-robin order from its
   real-time grant pointer, that has a real-time request for it. If there
   is none, it grants the first input, in round-robin order from its
   non-real-time grant pointer, that has a non-real-time request.
2. Each input accepts the first granting output, in round-robin order from
   its real-time accept pointer, whose grant is real-time. If there is
   none, it accepts the first non-real-time grant, in round-robin order
   from its non-real-time accept pointer.
3. In the first iteration only, an accepted pair (i, o) of class c sets the
   class c grant pointer of o to i + 1 and the class c accept pointer of i
   to o + 1, modulo 8. The pointers of the other class do not move.

Because the classes keep their own pointers, real-time grants cannot move
the non-real-time pointer past an input. For example, with input 1 sending
a real-time cell to output 0 in every second cell time and inputs 0 and 2
always requesting output 0 in the non-real-time class, inputs 0 and 2 take
turns in the cell times left to the non-real-time class.

``igN_gnt_rt`` gives the class of the accepted request. While a control
reply waits to cross (see below), output 0 takes no part in the match.

A grant that is not used (no ``igN_valid`` in the cycle of beat 0) sends
no cell: the granted output receives nothing in that cell time. It is
allowed on every level but ``xbar_eco3``, where it is a contract breach of
the port (see "Ingress contract breaches").

Label table
-----------

The table has 1024 entries of 32 bits, indexed by flow ID. It reads as 0
after every reset.

======== ======== ============================================================
Bits     Field    Meaning
======== ======== ============================================================
31:23    --       0 on read, ignored on write
22       valid    the flow is known; cells of an unknown flow are discarded
21       rt       the packet goes to the real-time output queue
20       merge    the packet is merged (VC merge) with others on its label
19:0     label    outgoing label
======== ======== ============================================================

Flow ID 1023 on ingress port 0 is the control flow (see below). Entry 1023
cannot be written, so cells of flow 1023 on ports 1 to 7 are always
discarded.

Every cell is looked up once, at its beat 0. The lookups of one cell time
are served one a cycle in port order, 0 first. A table write from a control
cell received in cell time k is made in cell time k + 1, after the lookups
of that cell time. Cells sent in cell time k + 1 or earlier see the old
entry, and cells sent in cell time k + 2 or later see the new one.

Packets, admission and queues
-----------------------------

Each output module keeps, for every input and class, one packet state: the
flow ID of the open packet and the table entry that its first cell read.
A cell belongs to an open packet of its input if its flow ID matches. Every
cell of a packet uses the table entry of the first cell, so a table write
takes effect from the next packet, and a packet never changes class, merge
flag or label. A cell whose flow ID matches no open packet of its input
opens a packet in the class that its table entry gives. A packet closes
with its end-of-packet cell.

Each output module has 32 cell slots (31 for data at output 0, which keeps
one for control replies). The occupancy is the number of slots in use. A
packet is admitted or discarded at its first cell, against these registers:

- An unknown flow (valid = 0) is discarded.
- With CLP set, it is discarded if the occupancy is above ``thr_clp``.
- A non-real-time packet is discarded if the occupancy is above
  ``thr_nrt``.

While the output's congestion flag is set, ``thr_clp_cong`` and
``thr_nrt_cong`` take the place of the first two. The flag is the CI bit of
the last cell that arrived at that output, whatever became of the cell,
control replies included, so a cell's own CI bit already applies to its
own admission. The occupancy counts every slot in use when the
decision is made, the arriving cell's own slot and a reply slot in use
included.

Every cell of an admitted packet, the first included, must also meet these
rules, or it is lost:

- It needs a free slot.
- A cell of a non-real-time packet is lost if the occupancy is above
  ``thr_nrt_cell``. The slots above it are kept for real-time cells.
- A cell of a merged packet needs its reassembly queue to hold fewer than
  ``merge_cap`` cells, and the reassembly queues of the output to hold
  fewer than ``reassembly_cap`` cells together. The longest merged packet
  that can pass is therefore the smaller of the two (8 cells after reset).

When a cell of an admitted packet is lost, the rest of the packet is
discarded (partial packet discard):

- A merged packet's reassembly queue is freed, so nothing of the packet
  leaves. Its later cells are discarded through its end-of-packet cell,
  which closes it.
- An unmerged packet with no cell linked yet is discarded through its
  end-of-packet cell in the same way.
- An unmerged packet that has linked cells still owes its end mark. Its
  later cells are discarded, except its end-of-packet cell, which is kept
  if it meets the rules above and closes the packet. The framer then sees a
  short packet that ends correctly, and the next packet is not joined to
  it. If that end-of-packet cell is lost as well (or if it was the lost
  cell), the packet stays open for its own flow. Every later cell of the
  flow at that input, output and class is discarded until an end-of-packet
  cell of the flow is kept, and that cell carries the packet's label and
  closes the packet. The input has no open packet there any more, so a
  cell of another flow at that input, output and class opens a packet as
  usual, and the truncated packet then closes without its end mark. Once
  the flow sends a cell there that does not end a packet, its input has an
  open packet there again.

A beat is written only into a slot allocated to its cell, so a lost cell
never overwrites a slot in use. A slot that is freed in a cycle can be
allocated from the next cycle on.

An admitted unmerged cell is linked into its class's output queue as soon
as it is admitted, so it leaves before its last beat has arrived. Cells of
a merged packet wait in the reassembly queue of their input and class, and
the whole packet is linked into its output queue after the last beat of its
end-of-packet cell.

Each egress port serves the real-time queue first, unless more than
``thr_serve`` cells wait in the non-real-time queue (linked and not yet
started); then that queue comes first. Once the egress starts a merged
packet it stays on that queue until the packet's end-of-packet cell, so
packets on one merged label never interleave.

An input may have at most one open packet for each output and class, from
its first cell to its end-of-packet cell. A cell that would open a second
one is discarded, and the open packet is left as it was.

A packet that is discarded at its first cell stays open, in the class that
its table entry gives, until its end-of-packet cell, and all its cells are
discarded. ``output_drops`` counts every discarded cell once, including the
cells of a reassembly queue freed by partial packet discard.

A merged packet that an input leaves unfinished keeps its reassembly queue
until its end-of-packet cell arrives, because the block has no reassembly
timeout. ``reassembly_cap`` and ``thr_nrt_cell`` bound what such packets can
hold, so other packets still find slots. Until the unfinished packet ends,
its input can open no other packet for that output and class.

Where two events meet on one queue or slot, the outcome is fixed:

- Two links into one output queue in one cycle cannot happen, because an
  output receives at most one cell per cell time and links a cut-through
  cell after its lookup and a merged packet after its last beat.
- A merged packet is linked ahead of any cell or reply that reaches the
  same output in the next cell time.
- A link into a queue and the egress taking a cell from it in one cycle:
  the egress takes the old head, and a cell linked into an empty queue
  becomes its head.
- A slot is freed when the read of its beat 15 is issued, up to four beats
  before that beat leaves the pins.

Egress
------

A beat moves on a rising edge at which ``egN_valid`` and ``egN_ready`` are
both high. While ``egN_ready`` is low, ``egN_valid`` and the beat stay as
they are. Beats of a cell leave in order, and cells of a packet leave in
order. ``egN_first`` is high with beat 0, and ``egN_eop`` with every beat of
a packet's last cell. ``egN_ready`` can stay low as long as the framer
wants; cells arriving meanwhile are held in the slots or discarded by
admission.

Latency
-------

With ``egN_ready`` high and no other cell for the same output or egress port
in that cell time, beat 0 of an unmerged cell that is on the ingress pins in
cycle c is on the egress pins in cycle c + 8 + k. The table serves one
lookup a cycle in port order, so k is the number of lower-numbered ports
also sending cells that are looked up (a control cell is not) in that cell
time. A cell alone leaves in cycle c + 8, and with all eight ports sending,
the cell of port 7 leaves in cycle c + 15.

Control cells and registers
---------------------------

A control cell is a cell of flow ID 1023 on ingress port 0, sent under a
grant for any output. It is taken by the control unit, it is not looked up in the table, and
the granted output receives no cell in that cell time.

====== ============================================================
Beat   Content
====== ============================================================
0      header with flow ID 1023; ``ig0_eop`` is not read
1      bits 31:28 opcode, 27:16 tag, 9:0 address
2      write data
3-15   not read
====== ============================================================

====== =============== ========================================================
Opcode Command         Action
====== =============== ========================================================
1      table write     entry at the address = beat 2
2      table read      reads the entry at the address
3      register write  register at the address = beat 2
4      register read   reads the register at the address
5      packet status   reads which outputs have an open packet of the flow ID
                       at the address
other  --              error, nothing changes
====== =============== ========================================================

The packet status read returns in beat 2 bit o set if output o has an open
unmerged packet of that flow ID, and bit 8 + o set if it has an open merged
one, from any input and in either class. A packet that is being discarded
counts as open, and so does one that owes its end mark. Bits 31:16 are 0.
The status is taken in the cell time after the control cell arrived, at the
same time as a table access. It includes every cell sent
up to and including the cell time of the control cell, and no cell sent
two or more cell times after it. A cell sent in the cell time in between
may or may not be included.

Each accepted control cell gets one reply cell on egress port 0, with
``eg0_first`` on beat 0 and ``eg0_eop`` on every beat. Its beat 0 is the
control cell's beat 0 unchanged. Beat 1 repeats opcode, tag and address,
with bit 15 set for an error (unknown opcode, unknown or read-only address,
or a write to table entry 1023) and bits 14:10 at 0. Beat 2 holds the data
read, or the write data as it arrived, and is 0 after an error. Beats 3 to 15 are 0.

The reply waits in a one-entry reply buffer until output 0's reply slot is
free. If a reply waits and output 0's reply slot is free at the edge that
ends phase 1 of a cell time, output 0 is left out of that cell time's match,
and the reply crosses to output 0 in the next cell time. There it is linked
into the real-time queue as an admitted unmerged cell without label
rewrite, outside the thresholds. The buffer is free again from the cell
time after the one in which the reply crosses, so a control cell sent while
the reply crosses is refused. A control cell that arrives while the buffer
is full is refused whole: nothing is written, no reply is sent, and
``ctrl_refused`` increments.

======= =================== ====== ======= ===================================
Address Register            Access Reset   Meaning
======= =================== ====== ======= ===================================
0x00    ``thr_clp``         RW     24      CLP discard threshold
0x01    ``thr_nrt``         RW     28      non-real-time discard threshold
0x02    ``thr_clp_cong``    RW     16      CLP threshold while congested
0x03    ``thr_nrt_cong``    RW     20      non-real-time threshold while
                                           congested
0x04    ``thr_serve``       RW     16      non-real-time queue length above
                                           which that queue is served first
0x05    ``merge_cap``       RW     8       longest merged packet, in cells
0x06    ``reassembly_cap``  RW     16      cells that the reassembly queues of
                                           one output can hold together
0x07    ``thr_nrt_cell``    RW     28      occupancy above which every
                                           non-real-time cell is lost
0x08    ``ctrl_refused``    RO     0       control cells refused
0x10+N  ``ingress_errors``  RO     0       contract breaches of port N
0x18+N  ``output_drops``    RO     0       cells discarded at output N
======= =================== ====== ======= ===================================

The eight threshold registers are 7 bits wide (bits 6:0 of the write data).
The counters are 16 bits wide and stop at 65535.

A register write is made at the edge that ends phase 9 of the cell time
after the control cell arrived. Decisions up to that edge use the old value,
and decisions from the edge that ends phase 11 on use the new one; at the
edge that ends phase 10 either may apply.

Counter reads
-------------

The 17 counters are read the same way on every level, by a register read
(opcode 4) of their address. What the read does to the counter depends on
the level:

=============================== ===========================================
Level                           Counter after a register read
=============================== ===========================================
``xbar`` (release 1.0),         unchanged: the counter keeps counting from
``xbar_eco``, ``xbar_compact``, its value until reset
``xbar_fast``
``xbar_eco2``, ``xbar_eco3``    cleared: the read returns the value and the
                                counter starts again from 0
=============================== ===========================================

On every level the value is taken into the reply at the edge that ends
phase 11 of the cell time after the control cell arrived, the same edge at
which a table read or a packet status is taken. In ``xbar_eco2`` and
``xbar_eco3`` the counter is cleared at that edge (the clear edge). An
event counted at the clear edge is not in the reply. The counter loads that edge's own count from 0, so the event is
the first count of the next interval and appears in the next read:

=========================================== ===============================
Event at the clear edge                     Counter after the edge
=========================================== ===============================
none                                        0
breach on port N (``ingress_errors``)       1
cell lost at output N (``output_drops``)    1
reassembly queue of k cells purged at       k + 1
output N, with its lost cell
=========================================== ===============================

A cell discarded at its output is counted at the edge that ends phase 5 + k
of the cell time in which it is sent, with k as under "Latency".
``ctrl_refused`` counts at the edge that ends phase 1 of a cell time, so it
has no event at the clear edge. An event between the access in phase 9 and
the clear edge is in the reply. Every event is counted in exactly one read,
as long as the counter does not reach 65535 between two reads. A counter
that has reached 65535 returns 65535 and starts again from 0 (or from the
clear edge's count).

Only an accepted register read of a counter's own address clears it, and
only that counter. These leave every counter as it was, on every level: a
refused control cell, a command with an error, a write to a counter's
address (an error, since the counters are read-only), a table read or
write, a packet status read and a read or write of a threshold register.
Reset clears every counter.

Merging a flow onto a label in use
----------------------------------

A table write takes effect from the next packet of a flow, so a packet
that is open when the write is made keeps its old merge flag. If a second
flow is merged onto a label while the first flow still has an unmerged
packet open there, a complete merged packet of the second flow is linked
between the cells of the open packet, and both are corrupted. To merge flow
F2 onto label L, which flow F1 uses unmerged, you must follow this order:

1. Write the entry of F1 with the merge flag set, keeping its label and
   class.
2. After its reply has arrived, read the packet status of F1, and repeat
   the read until the unmerged bit of the output that carries L is 0. Any
   packet of F1 that opens after the write is merged, so once the bit is 0
   no unmerged packet of F1 is left. A packet of F1 that owes its end mark
   keeps the bit set until it closes.
3. Write the entry of F2 with the merge flag set.

Ingress contract breaches
-------------------------

==================================== ===========================================
Breach                               Outcome
==================================== ===========================================
``igN_valid`` high in a cell time    beats ignored; ``ingress_errors`` of the
without a grant for the port, or     port increments once for that cell time
without ``igN_valid`` on beat 0
``igN_valid`` low on some of beats   the missing beats cross as zero words; the
1 to 15 of a granted cell            counter increments once for the cell
grant left unused (``xbar_eco3``     no cell crosses; the counter increments
only)                                once for that cell time
second open packet for an output     the cell is discarded at the output and
and class                            counted in ``output_drops`` alone, not in
                                     ``ingress_errors``
==================================== ===========================================

A breach is counted at the rising edge after the first beat that breaks the
contract, and at most once in a cell time. The cases of a grant are counted
as follows:

============================================ ========================= =========================
Cell time of port N                          ``xbar_eco3``             every other level
============================================ ========================= =========================
grant used (``igN_valid`` on beat 0)         nothing                   nothing
no grant, no ``igN_valid``                   nothing                   nothing
grant left unused, no ``igN_valid``          1, at the edge that ends  nothing
                                             phase 1
grant left unused, ``igN_valid`` on some     1, at the edge that ends  1, at the edge after the
of beats 1 to 15                             phase 1                   first beat sent
grant left unused on port 0, where a         1, at the edge that ends  nothing
control cell could have been sent            phase 1
============================================ ========================= =========================

A control cell refused because the reply buffer is full was sent with
``igN_valid`` on beat 0, so its grant counts as used and no breach is
counted; the refusal is counted in ``ctrl_refused`` alone.

An unused grant is counted at the edge that ends phase 1, so it is never
at the clear edge of a counter read, and a grant left unused in the
execute cell time of a read of the port's own counter is in that read. A
grant left unused and followed by beats counts once on every level, but in
``xbar_eco3`` it is counted at beat 0, so a beat sent after the clear edge
no longer moves it into the next read.

Reset
-----

The block has one clock and one reset. While ``rst_n`` is low, every
output is 0 and every input is ignored. When the internal reset ends, two
clock edges after ``rst_n`` rises, all slots are free, all packet states
closed, all counters and pointers 0, the registers at their reset values
and the table is cleared. A reset in mid-traffic ends a cell in progress on
an egress port without its remaining beats, and every buffered cell is
lost. A request or beat in the first cycle after reset is ignored, like
every request before the first cell time.

Test
----

With ``test_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n``
acts directly. With ``scan_en`` at 1 every flip-flop shifts in one of 20
chains from ``scan_in`` to ``scan_out``, and the clock gates are open. In
functional mode both are 0.
