Protocol models
===============

The buffer manager of the output module decides which cell owns which SRAM
slot, in which order cells leave and when a merged packet may be linked. Two
Murphi models check these rules as the Interface page states them, before
the output module's RTL is relied on. Both model one output module fed by
two inputs, with four slots, so that the reassembly queues can reach
``reassembly_cap`` while a slot is still free for an unmerged cell. You run
them with ``make model``, which installs the checker (Debian package
``rumur``) when it is missing, compiles each generated verifier with
``cc -O2 -mcx16`` and fails on any error or stuck state. The models are not
part of CI.

Common setup
------------

Both models use the same table and the same sizes:

================== ===== ====================================================
Item               Value Reason
================== ===== ====================================================
slots              4     one more than ``reassembly_cap``
``merge_cap``      2     a merged packet of three cells hits the cap
``reassembly_cap`` 3     reached by three one-cell queues, or by a queue
                         below ``merge_cap`` beside a full one
longest packet     3     one cell past ``merge_cap``
``thr_nrt``        3     a non-real-time packet is refused when all slots
                         are in use
``thr_nrt_cell``   2     a non-real-time cell of an admitted packet is lost
                         when three slots are in use
``thr_serve``      1     two waiting non-real-time cells take the egress
================== ===== ====================================================

In the models both inputs can send to the output in the same cell time, which
the crossbar never does. A cell that waits for its lookup then holds a slot
that the other input's cell cannot use. ``thr_nrt_cell`` is therefore set two
below the slot count rather than one, so that the kept non-real-time cells and
one waiting non-real-time cell still leave a slot free for a real-time cell.
With ``thr_nrt_cell`` at 3, the message model finds a real-time cell facing
four non-real-time cells, which cannot happen in the RTL.

Input 0 sends merged packets in both classes. Input 1 sends merged real-time
packets and unmerged non-real-time packets. Every merged flow has the same
outgoing label, so merged packets of both inputs and both classes meet on
one label (the case of design review finding DR7), and input 0 can have a
real-time and a non-real-time packet open at once (DR3). Packet length, class
and the interleaving of the inputs are free. Each input obeys the ingress
contract, so it never opens a second packet for the output and class.

Every run checks these properties after every step:

- Every slot is in exactly one place: the free list, one reassembly queue,
  one output queue, the egress port, or held by a cell whose lookup result
  has not arrived.
- Every queue is a sound linked list whose length matches its count, no
  reassembly queue holds more than ``merge_cap`` cells, and the reassembly
  queues together never hold more than ``reassembly_cap`` cells.
- A cell leaves with the outgoing label of its own flow.
- The cells of a packet leave in order, and a packet never starts on the
  egress port before the previous packet of the same input and class ended.
  A packet cut short by partial packet discard must end with an end mark
  before the next packet starts, so a packet that leaves whole is never
  joined to a truncated one. Only the end-of-packet cell kept to close a
  truncated packet may follow a gap in the order.
- Two packets on the merged label never interleave, and the egress never
  waits on an empty queue while it is locked on a merged packet.
- An input that has sent its last end-of-packet cell leaves no packet state
  open at the output, except an unmerged packet that still owes its end mark.
- A packet is never opened by a cell other than its first.
- Kept non-real-time cells never hold more than ``thr_nrt_cell`` slots, and a
  real-time cell that finds no free slot never finds every slot held by
  non-real-time cells, kept or waiting for their lookup.

Each run must also reach these cases within the depth limit, or it fails:

- A non-real-time cell of an admitted packet is lost above ``thr_nrt_cell``.
- A merged cell is lost at ``reassembly_cap`` while its own queue is below
  ``merge_cap``.
- A truncated unmerged packet keeps its end-of-packet cell.
- The end-of-packet cell of a truncated packet is lost as well.
- A truncated packet is closed by the end-of-packet cell of a later packet
  of its flow.
- A real-time cell finds no free slot.

Fields that are idle (a free slot's descriptor, a closed packet state, an
empty queue's pointers) are undefined, so the checker does not count them as
distinct states.

Message model
-------------

``model/murphi/buffer_messages.m`` treats each cell as two messages to the
output module: beat 0 from the crossbar, which takes a slot from the free
list if one is free, and the lookup result, which opens or joins the packet
state of its input and class, admits or discards the packet at its first
cell, links an unmerged cell into its output queue, appends a merged cell to
its reassembly queue and, on a merged end-of-packet cell, links the whole
queue. A cell of an admitted packet is lost if it finds no slot, if it is a
non-real-time cell above ``thr_nrt_cell``, or if it is a merged cell that
finds its reassembly queue at ``merge_cap`` or the reassembly queues at
``reassembly_cap``. The rest of the packet is then discarded, and a merged
packet's queue is freed. An unmerged packet that has linked cells keeps its
next end-of-packet cell that meets these rules, which closes it. The egress
takes one cell at a time from its queue under the real-time, ``thr_serve``
and merged-lock rules, and frees the slot when the cell has left. A message
that the output module does not expect in its state (a result without a
cell, beat 0 during a cell) is an error.

The model leaves out the CLP and congestion thresholds, because they use the
same admission step as ``thr_nrt``, and unknown flows, table writes, the
packet status command and control replies. Each input sends one flow per
class, so a second flow of an input and class never meets a packet that owes
its end mark.

Pipeline model
--------------

``model/murphi/buffer_pipeline.m`` steps one clock cycle per rule. A cell time
is shrunk to four cycles and four beats. Beat k is written in phase k, the
lookup result reaches the output module in phase 1 for input 0 and phase 2
for input 1 (the table serves the ports in order), and a merged end-of-packet
cell is linked after its last beat. The egress reads one beat a cycle while
``egN_ready`` is high and frees the slot after the last beat. Inside a cycle
the egress sees the queues as they stood at the end of the previous cycle,
and a slot freed in a cycle returns to the free list at the end of that
cycle, so it can be allocated from the next cycle on. No other bypass or stall
is modelled. The model also checks that a beat is written only into a slot
allocated to its cell, and that the egress never reads a beat in or before
the cycle in which it is written.

It leaves out the same features as the message model, and with four beats
per cell the lookup of input 1 comes one phase before the last beat rather
than four or more.

Decisions made in the models
----------------------------

The Interface page leaves these points open, or states them only in part.
Both models take the choices below, and the RTL and testbench must do the
same, except where an item names the models' own simplification.

1. A packet that is discarded at its first cell (by a threshold, or because
   no slot was free) still opens its packet state, marked for discard, until
   its end-of-packet cell. Otherwise its second cell would open a packet and
   the tail of a refused packet would leave.
2. Every cell takes a slot at beat 0, before its lookup result is known, and
   a discarded cell returns it when the result arrives. A first cell that
   finds no free slot discards its packet. A cell waiting for its result
   counts in the occupancy seen by other cells.
3. The reassembly cap refuses a merged cell when its queue already holds
   ``merge_cap`` cells, so a packet of ``merge_cap`` cells passes. In the
   same way a merged cell is refused when the reassembly queues of the
   output already hold ``reassembly_cap`` cells together.
4. When an unmerged packet loses a cell after earlier cells have been
   linked, those cells still leave. Its later cells are discarded, except the
   next end-of-packet cell of the flow that meets the per-cell rules. That
   cell leaves with the packet's label and end mark and closes the packet,
   even when it belongs to a later packet of the flow. The framer therefore
   sees the truncated packet end before the flow's next packet starts. If the
   end-of-packet cell were discarded with the rest, the next packet of the
   flow would be joined to the truncated one and lost with it. A cell of
   another flow of the input opens a packet in place of the truncated one,
   which then closes without its end mark. The models never reach that case,
   because each input sends one flow per class.
5. All inputs write their last beat in the same cycle, so several merged
   packets can be linked into one output queue in one cycle. This is the
   models' own simplification, since the crossbar gives an output at most
   one cell per cell time. The pipeline model links them one after another
   in input order, 0 first.
6. A cell linked in a cycle can be taken by the egress from the next cycle
   on, and a link and an egress read of the same queue in one cycle are
   both applied.

Results
-------

Neither model completes the full search in five minutes, so ``make model``
runs each to a depth of 16 steps, with two threads.

=============== ======== ========== ======== ================
Model           Depth    States     Time     Result
=============== ======== ========== ======== ================
message         16       1,548,039  126 s    no error found
pipeline        16       1,175,730  50 s     no error found
=============== ======== ========== ======== ================

The state counts change by about 5% from run to run, because the two threads
reach the depth limit in a different order each time. Every case listed
under "Common setup" was reached in both models.

The end-mark property was also run against the earlier rule, in which the
end-of-packet cell of a truncated packet is discarded with the rest. Both
models then report "packet starts before the previous one ended". In the
message model's trace, input 1 sends an unmerged non-real-time cell that is
linked while a merged cell of input 0 holds a slot. Its end-of-packet cell
then finds three slots in use and is lost above ``thr_nrt_cell``, and the
first cell of the flow's next packet is linked and leaves straight after the
first packet's only cell. The pipeline model fails the same way at step 16.

An earlier, larger version of the message model, with four flows per input
and free CLP and congestion bits, ran for 29 minutes without a depth limit
and reached 15 million states without an error before it was stopped.

The depth limit leaves out drain as a liveness property. A liveness check
run on the depth-limited pipeline model reported a violation at a state on
the depth limit, whose successors were not explored, so it proves nothing
and is not used. Drain is covered only by the stuck-state check and the
egress lock assertion.

No property fails on the models as they stand, so there is no
counterexample to turn into a test. These cases from the decisions and
properties above should still be run on the testbench:

- Merged packet longer than the cap. Input 1 sends a merged packet of
  ``merge_cap`` + 1 cells to output 5 with nothing else for output 5. No
  cell of it leaves, ``output_drops`` of output 5 counts
  ``merge_cap`` + 1, and every slot is free afterwards.
- Unmerged packet cut short. With ``eg5_ready`` low, input 1 sends the
  first cell of a three-cell unmerged non-real-time packet to output 5, and
  inputs 2 to 7 then fill output 5 up to ``thr_nrt_cell``, so that the second
  cell of input 1 is lost. ``eg5_ready`` then goes high, and the third cell
  arrives after at least one cell has left. The first cell leaves without
  ``eg5_eop``, the second is dropped, the third leaves as the next cell of
  the flow with ``eg5_eop``, and the next packet of the flow starts with
  ``eg5_first`` on its first cell.
- End mark lost. As in the case above, but ``eg5_ready`` stays low until the
  third cell has been lost as well. Input 1 then sends a two-cell packet of
  the same flow after at least one cell has left. Its first cell is dropped,
  its second cell leaves with ``eg5_eop`` and the flow's label and closes
  the truncated packet, and the packet after it leaves whole.
- Real-time cell above ``thr_nrt_cell``. With ``eg5_ready`` low,
  non-real-time cells fill output 5 up to ``thr_nrt_cell``. A further
  non-real-time cell is lost, and a real-time cell that arrives next is
  kept and leaves.
- Reassembly queues at the cap. With ``reassembly_cap`` written to 4,
  inputs 0 and 1 send the first two cells each of four-cell merged packets
  to output 5, in turns. Input 2 then sends a one-cell merged packet, which
  is lost, and inputs 0 and 1 send their last two cells. The third cell of
  input 0 is lost and frees its queue. The packet of input 1 leaves whole,
  nothing of input 0 or input 2 leaves, and ``output_drops`` of output 5
  counts 5.
- Refused packet stays refused. Output 5 is held above ``thr_nrt`` with
  ``eg5_ready`` low while input 1 sends the first cell of a non-real-time
  packet, then ``eg5_ready`` goes high so that the occupancy falls before its
  second cell. No cell of that packet leaves.
