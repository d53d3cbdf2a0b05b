Specification
=============

``xbar`` is the switching core of a multiservice aggregation switch. It
sits between eight ingress traffic managers and eight egress framers and
switches 64-byte cells (a 16-byte header and a 48-byte payload) from any
input to any output. An iSLIP scheduler matches inputs to outputs once per
cell time, a registered crossbar carries the cells, and eight output
modules buffer them in two-port SRAMs. The output modules reassemble merged
flows (VC merge) packet by packet, so that cells of two packets on one
merged label never interleave, rewrite the outgoing label and send the
cells to the framers. A single-port label table gives each flow its
outgoing label, merge flag and class, and is written by in-band control
cells. The output module follows "A Study on Implementation of a VC-Merge
Capable High-Speed Switch on MPLS over ATM" (section 3), and the scheduler
and crossbar follow section 5 of the same paper.

What is seen at the ports and through the control registers is given on
the Interface page. This page says how the block is built and why, and
gives the sizes and margins of its layout.

The block is built in IHP SG13G2 with nine SRAM macros. It closes at
100 MHz, and a timing ECO of the routed database raises it to 104 MHz for
the next stepping. Both revisions are delivered. A compact derivative
lays the same design out again in a die a fifth smaller, closed at
104 MHz from synthesis on (section "Compact derivative"). It was planned at about
32,000 placed cells and has 60,690 synthesized and 80,302 placed cells
(run base-r13).
The plan did not count the packet states per input and class (800
flip-flops in each output module) or the 800 clock gates of the
descriptor files, which split the clock tree into small groups, and it
counted few of the cells that the layout adds (see Units).

Rates
-----

A cell takes 16 beats of 32 bits, so one input carries 512 bits in a
cell time of 16 cycles. At 100 MHz that is 3.2 Gb/s per port, of which the
48-byte payload is 2.4 Gb/s, the payload rate of an STM-16 line. The
next stepping passes the full STM-16 line rate of 2.488 Gb/s. It needs
2.488 Gb/s / 384 payload bits = 6.48 million cells per second, or
6.48 x 16 = 103.7 MHz, so the ECO revision runs at 104 MHz (9.615 ns).

The block moves eight cells per cell time when all inputs have traffic for
a different output, which is one cell per port per cell time.

Units
-----

The design is one flat level. At about 32,000 cells a hardened partition
would add boundary budgets, abstracts and a shared IR budget without saving
run time. The eight output modules are identical instances, placed by script.

================ ========= ================================== ========== ========== ==========
Unit             Instances Function                           Planned    Planned    Measured
                                                              cells (64) cells (32) cells (32)
================ ========= ================================== ========== ========== ==========
``out_module``   8         admission, slot manager, packet    5,300 each 3,100 each 6,501 each
                           states and reassembly queues,
                           output queues, egress scheduler,
                           label rewrite
``islip_sched``  1         request snapshot, four iterations, 2,500      2,500      2,901
                           grants
``xbar_switch``  1         registered 8x8 crossbar of 36-bit  1,200      1,200      2,262
                           legs and the control reply source
                           into output 0
``ingress_port`` 8         pin registers, cell framing, flow  150 each   150 each   206 each
                           ID, control cell detection on
                           port 0
``label_lookup`` 1         lookup arbiter, table, result      800        800        258
                           broadcast, table clear after reset
``ctrl_unit``    1         control cell parser, registers,    1,500      1,500      1,128
                           table access, reply cells
synthesized                                                   49,600     32,000     60,386
added in layout            tie cells, hold delay cells, clock 4,000      4,000 to   22,274
                           tree, port buffers                            10,000
================ ========= ================================== ========== ========== ==========

The measured cells of each unit come from synthesizing it alone with its
default parameters (``make units``), macros included, on the RTL of release
1.0. The whole design synthesized to 60,386 cells and 9 macros then and
synthesizes to 60,690 in release 1.6 (run base-r13). The output module has
about twice the planned cells, because its 16 packet states per input and
class hold 800 flip-flops and its descriptor file has 100 clock gates.

The layout adds 22,274 cells and keeps 56,726 of the synthesized ones
(run base-r8). They are, by kind:

=========================================== ======= ========
Kind                                        Planned Measured
=========================================== ======= ========
tie cells on flip-flop reset pins           960     2,155
tie cells on SRAM pins                      --      2,169
clock tree buffers                          1,660   4,280
port buffers                                760     770
hold delay cells (into the SRAMs)           480     587 (279)
``scan_en`` tree and ``scan_out`` buffers   --      3,602
released reset tree                         --      603
antenna diodes                              --      6
other repair on data nets                   --      8,102
=========================================== ======= ========

The SRAMs, the clock gates and the reset synchronizer are reached only
through the wrappers ``sram_2p``, ``sram_1p``, ``clock_gate`` and
``reset_sync``. The output module keeps each slot's descriptor (next
pointer, outgoing label, end-of-packet and merged flags) in flip-flops, so
its size follows the slot count.

Every SG13G2 flip-flop has a reset pin. Storage that needs no reset
(descriptor data, packet states, data pipeline) has its reset pin tied
off through shared tie cells of up to eight pins each, so its 16,793
reset pins take at least 2,100 tie cells. Each SRAM pin that is tied off
gets a tie cell of its own beside it, because the pins of one value lie
between the data pins of each bit slice. The kit's fanout limit of 8
applies to every net, so ``scan_en`` (20,018 loads) needs at least 2,860
buffers and the released reset (2,148 loads) about 300. The clock tree
needs at least 2,936 leaf buffers, because a leaf serves the registers of
one clock gate alone. The run record "Layout cells, placement density and
reset" traces each kind to the net and the step that added it.

Cell time and scheduling
------------------------

After reset and the table clear, a free-running counter divides time into
cell times of 16 cycles. In each cell time the scheduler takes a snapshot of
the requests, runs up to four request-grant-accept iterations of iSLIP, one
per cycle, and drives the grants from registers in phase 7. The granted
port sends its cell in the next cell time, one beat a cycle. Real-time
requests are arbitrated ahead of non-real-time ones in each grant and
accept arbiter, and the pointers move on first-iteration accepts only, which
keeps iSLIP free of starvation. Each class has its own grant and accept
pointers, and an accept moves only the pointers of its class. With one
pointer for both classes, a real-time input that wins every second cell
time would set the pointer back each time, and one of the non-real-time
inputs behind it would never be granted. The exact schedule and arbitration rules
are on the Interface page, under "Cell time" and "Scheduling".

Each iteration goes through a grant arbiter per output and an accept
arbiter per input in one cycle. This all-to-all wiring runs among the
eight 36-bit crossbar buses, so the scheduler is placed at the west centre
beside the crossbar column (see Floorplan).

While a control reply waits, output 0 is left out of the next match, so
that the reply can cross the crossbar in that cell time as a ninth source.

Pipeline and latency
--------------------

Beat 0 carries the flow ID. Cells are not held for the lookup. The
beats cross the crossbar and are written into a slot that was allocated
when beat 0 arrived, while the table is read. The lookup result is then
broadcast with its input number and decides admission and linking when it
reaches the output module. A discarded cell's slot returns to the free
list.

Each stage is one register. The table below counts rising edges
after beat 0 of an unmerged cell is on the ingress pins, with nothing else
for the same output, table port or egress port in that cell time.

===== =========================================================================
Edge  Register or macro access
===== =========================================================================
1     ingress pin register
2     crossbar register, and the table samples the lookup address
3     cell buffer port A writes beat 0, and the table data register captures
      the entry
4     broadcast register at the output modules
5     admission and link
6     cell buffer port B samples the read address
7     read data register beside the macro pins
8     egress register, after the label rewrite
===== =========================================================================

Beat b is written at edge 3 + b and read at edge 6 + b or later, so a
beat is always written before it is read. The first beat of a cell alone
leaves 8 cycles after it entered. No stage can be added without making
that longer.

The table has one port and all cells of a cell time start together. The
lookups of one cell time are served one per cycle in port order, so a
cell whose port has k lower-numbered ports looked up in the same cell time
leaves after 8 + k cycles. With all eight inputs sending, which the rated
throughput needs, port 7's first beat leaves after 15 cycles. The
requirement of 8 cycles for an uncontended cell counts only the output and
the egress port as contention, so it is met for one lookup per cell time
and missed by up to 7 cycles at the rated load. Meeting it there takes
eight table reads in one cycle, such as a copy of the table for each
input, which the nine macros of this floorplan do not hold. The miss is
listed as open. Both figures are stated on the Interface page under
"Latency" and are measured by the latency run of the testbench.

Admission and queues
--------------------

Each output module keeps a packet state for each input and class, 16 in
all. A packet uses the table entry read by its first cell for all of its
cells. A table write therefore takes effect from the next packet, and a
packet never changes class, merge flag or label in flight. A real-time
packet from one input can be open beside a non-real-time packet from the
same input, because each has a separate state and reassembly queue.

Admission is per packet at its first cell (early packet discard), against
the occupancy of the output module. Above the first threshold
(``thr_clp``) packets with CLP set are shed, and above the second
(``thr_nrt``) non-real-time packets are shed. While the congestion flag of
the output module is set, both are replaced by lower thresholds
(``thr_clp_cong`` and ``thr_nrt_cong``). The flag follows the CI bit of the
last cell that reached that output. This is the two-threshold buffer
sharing with congestion-driven thresholds of "A Study on Implementation of
a VC-Merge Capable High-Speed Switch on MPLS over ATM" (section 3).

Every cell of an admitted packet is then checked on its own. It needs a
free slot. A non-real-time cell is lost above ``thr_nrt_cell``, so the
slots above that level stay free for real-time cells, whatever the
non-real-time packets admitted earlier go on to send. A merged cell is lost
when its reassembly queue holds ``merge_cap`` cells or all reassembly
queues of the output hold ``reassembly_cap`` cells together. Without the
total cap, eight interleaved merged packets of six cells each would fill
all 32 slots with reassembly queues that cannot close, and a real-time
unmerged cell would then find no slot at an idle egress port.

When an admitted packet loses a cell, the rest of that packet is discarded
(partial packet discard). A merged packet's reassembly queue returns to the
free list, so nothing of it leaves. An unmerged packet may already have
cells on the egress port, and its end-of-packet cell is then still sent
when it finds room, so that the framer sees the packet end before the next
one starts. Without this, the next packet of the flow would be joined to
the truncated one and lost with it. A packet that still owes its end mark
stays open and discards the flow's cells until an end-of-packet cell is
kept. Once its input has sent an end-of-packet cell, the input has no open
packet for that output and class, so a cell of another flow opens a packet
as usual and the truncated packet closes without its end mark. The packet
state needs no bit of its own for this. Its open flag clears at every
end-of-packet cell of its input, and a state that closed while discarding
after linked cells still owes its end mark and matches its own flow, which
a packet that closes in any other way never does. Only the flow's own
cells then pay for the lost end mark. A beat is
written only into a slot allocated to its cell, so a dropped cell never
overwrites a slot in use.

An unmerged cell is linked into its output queue as soon as it is
admitted, so it cuts through. A merged cell joins the reassembly queue of
its input and class, and that queue is linked whole into the output queue
after the last beat of the end-of-packet cell.

The egress scheduler serves the real-time queue first, unless the
non-real-time queue is longer than ``thr_serve`` (the queue length
threshold of the same paper). Once it starts a merged packet it stays on
that queue until the packet's last cell, so that two packets on one merged
label never interleave even when the service order changes. It reads one
beat a cycle, replaces the label in beat 0 and holds beats in a short
skid buffer while ``egN_ready`` is low.

The thresholds, the two reassembly caps and their reset values are listed
on the Interface page under "Control cells and registers".

Control cells and replies
-------------------------

The control unit plays the slave's part of a switch management protocol,
in the manner of "VLSI Design of a New Dynamic GSMP V3 Architecture"
(sections 2.3 and 3.3). Control cells arrive on a reserved flow of ingress
port 0 and carry table and register reads and writes. Each accepted
control cell gets one reply cell on egress port 0. The formats, commands,
errors and registers are on the Interface page under "Control cells and
registers".

A table write takes effect from a flow's next packet, so merging a second
flow onto a label that another flow uses unmerged needs an order: the first
flow is set to merged, the control software waits until that flow's old
unmerged packet has ended, and only then enables the second flow. The
packet status command reads, for a flow ID, which outputs hold an open
unmerged or merged packet of it. Each output module compares the flow ID
with its 16 packet states and registers the result, and the control unit
samples it in the cell time after the command arrived, beside the table
access. The procedure is on the Interface page under "Merging a flow onto a
label in use".

A table access from a control cell is made in the next cell time, in the
free cycles after that cell time's lookups. The eight lookups use eight
cycles of the sixteen, so at least eight cycles are always free.

A reply crosses the crossbar as the ninth source into output 0, together
with its own admission result (admitted, unmerged, real-time, no label
rewrite). Output module 0 keeps one of its slots for replies, outside the
thresholds, so a reply is not shed. A reply waits in a one-entry buffer
in the control unit until that slot is free. While the buffer is full, the
next control cell is refused whole, without its write, and counted in
``ctrl_refused``.

Reset and table clear
---------------------

The block has one clock and one reset. ``rst_n`` is asserted
asynchronously and released through ``reset_sync``, a two-stage
synchronizer, so the internal reset ends two clock edges after ``rst_n``
rises. There is one clock domain, so a reset always resets the whole
block. Until the internal reset ends, every output is 0 and no port
accepts a transfer. Every register behind a control output (valid, first,
end of packet, grants) is reset, so no control output is unknown after
reset.

After the internal reset the label table is cleared by writing 0 into its
1024 entries, one per cycle. The cell-time counter starts when the clear
ends, so the first requests are sampled 1024 cycles after the internal
reset ends. A reset in mid-traffic loses all buffered cells and cuts off a
cell in progress at the egress. The Interface page states what is
seen at the ports (see "Reset").

Clocking
--------

There is one clock, ``clk``. Each output module gates the clock of its
descriptor file and of its egress pipeline through ``clock_gate``, a
wrapper of the kit's ``sg13g2_slgcp_1`` latch-based gate. Its test enable
is ``scan_en``, so the gates are open during scan shift. The gating checks
on the enable are timed like any other register path.

``test_mode`` bypasses ``reset_sync``, so that the tester controls the
reset directly during scan. In the functional mode ``scan_en`` and
``test_mode`` are 0 by case analysis, and in the shift mode both are 1.

Test
----

The block has full scan. Each flip-flop is replaced by the scan flip-flop
of the same drive and reset kind after the floorplan is made, and the
flip-flops are stitched by placement into 20 chains from ``scan_in[k]`` to
``scan_out[k]``. A chain holds at most 1,000 flip-flops. The plan had 16
chains, but the synthesized design has about 19,200 flip-flops, more than
16 chains of 1,000 can hold, so 20 chains of about 960 are used, balanced
in length. The placed count is in the runs table. No chain ends on the first stage of
the reset synchronizer.

Scan shift runs at 25 MHz (40 ns). Loading a full chain of 1,000 takes
40 us. There is one clock, so no lockup latches are needed.

Memories
--------

==================== ====================================== ============== ============
Memory               Macro                                  Size (um)      Clock to
                                                                           output (ns)
==================== ====================================== ============== ============
cell buffer, one per ``RM_IHPSG13_2P_512x32_c2_bm_bist``    685.5 x 219.8  6.97
output module
label table          ``RM_IHPSG13_1P_1024x32_c2_bm_bist``   416.6 x 336.5  7.70
cell buffer at 64    ``RM_IHPSG13_2P_1024x32_c2_bm_bist``   685.5 x 385.4  7.87
slots (not used)
==================== ====================================== ============== ============

The clock-to-output figures are the slow Liberty's (1.08 V, 125 C) at
0.19 ns clock slew and 10 fF load, with the 5% late derate. The first
entries of the tables are smaller and must not be used for budgets.

A slot holds one cell of 16 words at address ``{slot, beat}``. Port A of
the cell buffer writes beats from the crossbar and port B reads beats for
the egress port, so both ports can work in each cycle. The table entry
holds the outgoing label, the merge flag, the class and a valid bit (see
"Label table" on the Interface page).

Read data of each macro goes straight into a register beside the macro
pins, with no logic in front of it. The margin left for the wire and the
setup of that register, after 0.3 ns of uncertainty, is as follows.

=================== ============ ============
Macro               10 ns        9.615 ns
=================== ============ ============
cell buffer 512x32  2.73 ns      2.35 ns
label table         2.00 ns      1.61 ns
=================== ============ ============

The slow Liberty asks for about 1 ns of hold on the address and data
inputs of the macros. Those paths therefore get delay cells at the slow
corner as well as at the fast one, and hold is checked at both. The
wrappers tie the BIST inputs inactive, set the bit mask to all ones and
tie ``A_DLY`` and ``B_DLY`` to 1.

Slot count
----------

Each output was planned with 64 slots, and 32 slots on 512x32 macros are
accepted after trial synthesis. The slot count is chosen within 32 to 64 to
bring the placed design nearest 32,000 cells, and the floorplan is drawn
only after it is fixed. The planned counts above give about 49,600
synthesized cells at 64 slots and about 32,000 at 32 slots, before the
4,000 to 10,000 cells added in the layout. Even 32 slots then lands above
32,000 placed cells, so 32, the lowest count allowed, is nearest.
Synthesis gave 82,086 cells at 64 slots and 56,896 at 32, both far above
the plan because of the packet states per input and class, and the
routed design at 32 slots had 77,331 instances. The second RTL freeze
brought these to 60,386 synthesized cells and 80,596 placed cells, and
the placement changes before the release to 79,000 placed cells. The run
records "Trial synthesis and slot count" and "Layout cells, placement
density and reset" give the breakdown.

The 1024x32 macros do not fit the outline at 64 slots. The 64-slot
netlist gives a core about 3,240 um tall, and eight of these macros,
385.4 um each, need 3,843 um stacked with 95 um channels and
4 x (2 x 385.4 + 130) = 3,603 um paired as below.

With 32 slots, output module 0 has 31 slots for data and one for control
replies.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.3 tall to 1 wide, and the core is sized so that the
standard cells (with scan flip-flops) and the macros fill 48% of it. This
leaves the crossbar and scheduler wiring room to route. With the planned
netlist the areas are as follows.

================================ ============================= ===========
Item                             Derivation                    Area (mm2)
================================ ============================= ===========
cell buffers                     8 x 685.49 x 219.77 um        1.205
label table                      416.64 x 336.46 um            0.140
standard cells (estimate)        planned netlist at 32 slots   1.03
total                                                          2.38
core at 48%                      2.38 / 0.48                   4.96
================================ ============================= ===========

A core of 4.96 mm2 at 1.3 to 1 is sqrt(4.96 / 1.3) = 1.95 mm wide and
1.3 x 1.95 = 2.54 mm tall.

The netlist of the first full pass had 1.57 mm2 of standard cells with scan
flip-flops, so the core came out at 2,163.36 x 2,816.10 um (4,507 sites by
745 rows) in a die of 2,183.52 x 2,838.78 um, with 10 um margins. That
outline was frozen with the first RTL freeze and is now a setting of the
floorplan stage, so a later netlist keeps the macro places and the pin
order. The netlist of the second RTL freeze fills 48.9% of it.

Regions
~~~~~~~

================== ============================================================
Region             Contents
================== ============================================================
east column        the eight cell buffers, stacked south to north with output
                   0 at the south, in four back-to-back pairs 8 um apart
output lanes       one lane pair of about 570 um per macro pair, each output
                   module west of its SRAM along the shared channel
crossbar column    the 8x8 multiplexers in a north-south column west of the
                   lanes, fed by the ingress registers
west centre        scheduler, lookup arbiter, label table (pins facing south)
                   and control unit, at mid-height
west edge          ingress ports 0 to 7 from south to north, each port's pins
                   together with its pin registers beside them
south edge         ``clk`` at the west end, then reset, test and scan pins
================== ============================================================

The cell buffers have their pins on one long edge. Each pair is placed
back to back with the pin edges facing one shared channel of about 130 um,
the lower macro flipped. The pairs stand 8 um apart (twice the rows' halo,
so that no row is left between them): the kit's SRAMs draw n-well up to
their outline and 0.225 um past it, and Metal2 to within 0.03 um of it, so
two macros that touch break the kit's rules NW.b (n-well space, 0.62 um)
and M2.b (Metal2 space, 0.21 um). The column is then
4 x (2 x 219.8 + 130) + 3 x 8 = 2,302 um tall, which leaves about 238 um of
the 2,540 um core height for halos and the ends of the column. Stacked singly
with a 95 um channel each, the eight macros would need 2,518 um, and a
netlist 5% smaller than planned would leave them about 25 um short.

The column is 685.5 um wide, which leaves about 1,265 um west of it for
the lanes, the crossbar column and the west centre. Placing the table and
scheduler at mid-height keeps all ingress ports within about 1.3 mm of
them.

Pins
~~~~

============ =========================================================== =====
Edge         Ports                                                       Pins
============ =========================================================== =====
west         ``igN_*``: 32 data, valid, end of packet, 16 requests,      440
             grant, 3 granted output and grant class per port, 55 each
east         ``egN_*``: 32 data, valid, first, end of packet and ready   288
             per port, 36 each
south        ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,             44
             20 ``scan_in``, 20 ``scan_out``
============ =========================================================== =====

On the west edge each port gets a band of 2,540 / 8 = 318 um for its 55
pins. The macros fill the east column, so the egress pins of each macro
pair go into its shared channel, 72 pins in about 130 um. At the 0.42 um
track pitch of the horizontal layers that is one track in four.

Placement
~~~~~~~~~

At the floorplan the cells fill 48.9% of the core, which is 35.2% of the
area that the macros and their halos leave free. The clock tree and the
repairs add about 4% of cell area. The crossbar wiring sets the
placement density. The eight 36-bit crossbar buses and the scheduler's
all-to-all wiring meet in the crossbar column beside the table at
mid-height, and that is the only region where the routes fill up (up to
77% of the Metal4 tracks in 40 um tiles, against under 50% elsewhere).
The buses are shortest when their cells stand close, so the density is
the highest that keeps this region below the adjusted capacity:

- At 0.60 the cells take about 60% of the free area (0.352 x 1.04 / 0.60)
  and leave the north and south edges empty, and two gcell edges end over
  their adjusted capacity.
- At 0.70 the wire is 1% shorter, but 21 edges end over it.
- At 0.45 the wire is 15% longer, setup loses 0.3 ns at global route and
  the power estimate rises 3%.

``PLACE_DENSITY`` is therefore 0.60. The run record "Layout cells,
placement density and reset" has the figures and the routing usage map
(``make congestion-map``).

The reset synchronizer is placed by the flow in the first row beside the
``rst_n`` pin. The wire from the pin to its first stage is the only
reset path bounded by a maximum delay, and it stays short there. The
released reset is an ordinary ``clk`` path to every reset flip-flop.

Clock plan
----------

The clock pin is at the south-west corner, below the chip's clock pad.
Most sinks lie north and east of it, the SRAMs and output module 7 up to
about 4.3 mm away along the wires. The tree has two parts:

- A trunk of large buffers on Metal4 and Metal5, with a non-default rule
  of wider wires and spacing to cut resistance and coupling, runs from the
  pin to the centre of the die. An early branch leaves it for the west
  column of ingress registers.
- Below the trunk the tree builder fans out in clusters of at most eight
  sinks, the kit's fanout limit.

The trunk ends at the die centre and not at the centre of the lanes,
because a trunk ending in the lanes would bring the ingress ports' clock
back over about 5.4 mm and cost about 0.2 ns of insertion delay.

======================================= ==============================
Target                                  Limit
======================================= ==============================
insertion delay from the block pin      at most 2.7 ns, every corner
skew, SRAM clock pins included          at most 0.6 ns, every corner
port registers (ingress, grant, egress) within 0.25 ns of their mean
======================================= ==============================

The insertion limit lets the chip balance the block with the ingress
managers. The port registers are balanced as one group because the
sign-off clocks check holds the registers on port paths within 300 ps of
their mean arrival, and the skew limit alone does not ensure that. For
example, with the 440 west registers at L and the 288 egress registers at
L + 0.55 ns, the skew is met but the mean is L + 0.22 ns, and the egress
registers sit 0.33 ns from it. The 0.25 ns target leaves 50 ps for the
difference between the tree step and sign-off.

Power grid
----------

The grid has Metal1 rails along the rows and vertical TopMetal1 straps
(3 um wide at a 60 um pitch), joined by via stacks wherever they cross.
Over each SRAM, horizontal Metal5 straps (2 um at a 20 um pitch) cross the
macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and carry
them up to TopMetal1. The plan had Metal5 straps across the whole core,
but straps parallel to the Metal1 rails never cross them, and the grid
generator refused them, so the core takes its supply straight from
TopMetal1. The TopMetal1 straps carry the block's supply
pins. Signals are routed on Metal1 to Metal5 only, and
TopMetal2 is left to the chip. The static drop on each rail must stay at
or below 3% of the supply (36 mV of the 1.2 V nominal supply) at the power
of the sustained workload. The drop in the chip grid adds to it above the
block supply pins.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C, maximum RC) and hold
at the slow and the fast (1.32 V, minimum RC) corners, with 5% early and
late derates on cells and nets. Port budgets count from the
mean clock arrival at the registers. The outside share is the part of
the period used by the logic and wires outside the block. The inside
figure is what remains for the block after the setup uncertainty.

=============================== ============ ============ ============
Item                            Share        10 ns        9.615 ns
=============================== ============ ============ ============
setup uncertainty               3% at base   0.3 ns       0.3 ns
hold uncertainty                             0.05 ns      0.05 ns
ingress data, marks, requests   40% outside  5.7 ns in    5.47 ns in
grants                          45% outside  5.2 ns in    4.99 ns in
egress data, marks and ready    50% outside  4.7 ns in    4.51 ns in
=============================== ============ ============ ============

The egress framers are farther away than the ingress managers, so the
egress ports give half the period to the outside.

The shift mode runs at 40 ns with 1.2 ns of setup uncertainty and
0.05 ns of hold uncertainty. In it all inputs have 40% and all outputs
45% of the period outside.

The ECO revision keeps 0.3 ns of setup uncertainty at 9.615 ns. That is
12 ps more than 3% of the shorter period, so it is no easier than the
specification's figure.

The asynchronous reset is not timed as data. Its path from the pin to the
synchronizer beside it is bounded with a maximum delay and has no hold
check, because ``reset_sync`` releases the reset inside the block. The
release is timed as a ``clk`` path, for recovery and removal.

ECO revision
------------

The 104 MHz revision is made from the routed 100 MHz database. After
netlist freeze the following stay fixed: the logic, the macros and their
placement, the pins, the power grid and the topology of the clock tree.
Clock buffers can be resized. Each ECO round is a script run on the
routed database, and its netlist is proved equivalent to the frozen one.
At most 4% of the instances of the base database may be resized, added or
moved, about 1,280 at 32,000 instances. The count is reported with each
round.

The base revision's RTL and scripts stay unchanged, so that make still
rebuilds the base database. An RTL or test change that the ECO needs is a
patch in ``eco/`` that make applies to a copy. The ECO revision has its
own sign-off configuration with the same limits, a table of what is
frozen and the shorter period.

The functional constraints take the period from ``CLOCK_PERIOD`` when it
is set, and every port budget follows it as a share of the period. The
round (``make eco``) reads the base revision's final database and its
extracted wires, times them at 9.615 ns at both corners, and repairs
only when a setup or hold path misses. A repair locks every unchanged
cell while the new and resized ones are legalized, routes again only the
nets that touch them, and fills the rows again. The round then counts
the added, removed, resized and moved cells against the base database
and stops above 4%. The GDS and views of the ECO revision are built from
its database as for the base.

The base revision meets 9.615 ns as routed, so the round changes no cell,
and the 104 MHz database equals the base one. The run records give the
slack at each period.

Compact derivative
------------------

The compact derivative is a lower-cost chip of the next stepping. It takes
the RTL and the macros of release 1.0 into a die of at most 80% of release
1.0's, and it is closed at 104 MHz (9.615 ns) from synthesis on. Release
1.0 stays the deliverable of the statement of work and is rebuilt and
signed off unchanged beside it.

Scope
~~~~~

The derivative changes the outline, the places that follow from it (the
label table's among them) and the clock. The RTL, the macros, the pin
sides and pin order, the structure of the clock tree, the grid layers, the
scan (20 chains of at most 1,000 flip-flops) and every other target stay
as in release 1.0.

It departs from the statement of work in two ways, and does so on purpose.
Its outline starts at about 61% utilization, where the statement of work
sizes the outline at 48%. It is also closed at 104 MHz directly instead of
by a timing ECO of a 100 MHz base, so it has no ECO round and no count of
changed instances.

The derivative is judged by its own sign-off configuration
(``signoff/xbar_compact.toml``), whose limits are these:

=============================== ===============================================
Limit                           Value
=============================== ===============================================
functional clock                9.615 ns, 0.289 ns setup uncertainty (3%),
                                0.05 ns hold uncertainty
scan shift clock                40 ns, 1.2 ns setup and 0.05 ns hold uncertainty
port budgets                    the outside shares of release 1.0, by mode
throughput                      8 cells per cell time, sustained
die                             at most 4,958,000 um2
=============================== ===============================================

The die goal is 80% of release 1.0's 6,198,533 um2, rounded down. The
setup uncertainty is 11 ps less than the 0.3 ns that the ECO revision
keeps, so each inside port budget is 11 ps longer than in the 9.615 ns
column under "Timing budgets".

The derivative's settings are in ``compact/config.mk``, which is read
after the flow settings of release 1.0 (``flow/config.mk``). A setting
that it leaves out keeps release 1.0's value. The derivative builds into
``build/flow/compact``, and you run any flow or check target of release
1.0 for it as ``make compact-<target>`` (for example ``make compact-gds``
or ``make compact-views``).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core is made of the kit's ``CoreSite``, 0.48 um wide and 3.78 um tall.
The margins are those of release 1.0, 10 um rounded up to whole sites and
rows, which is 10.08 um in x and 11.34 um in y. Release 1.0 has a core of
4,507 sites by 745 rows (2,163.36 x 2,816.10 um) in a die of 2,183.52 x
2,838.78 um, or 6,198,533 um2.

At 1.3 tall to 1 wide, a core of a given number of rows needs a width of
at least its height divided by 1.3, rounded up to whole sites. The goal
then limits the rows:

===== ============ ===== ===================== ========== ===========
Rows  Core height  Sites Die                   Die area   Starting
      (um)               (um)                  (um2)      utilization
===== ============ ===== ===================== ========== ===========
664   2,509.92     4,023 1,951.20 x 2,532.60   4,941,609  61.5%
665   2,513.70     4,030 1,954.56 x 2,536.38   4,957,507  61.3%
666   2,517.48     4,035 1,956.96 x 2,540.16   4,970,992  61.1%
===== ============ ===== ===================== ========== ===========

At 666 rows the narrowest core at the aspect is 4,035 sites wide, and its
die is 12,992 um2 over the goal. At 665 rows the aspect needs at least
4,029 sites, and the goal allows a die at most
4,958,000 / 2,536.38 = 1,954.74 um wide, which is a core of at most 4,030 sites. The core is
therefore 4,030 sites by 665 rows, 1,934.40 x 2,513.70 um, with a height
1.30 times its width. Its die of 1,954.56 x 2,536.38 um is 4,957,507 um2,
493 um2 below the goal and 80.0% of release 1.0's. One row less gives a
die 15,898 um2 smaller at 0.2 points more utilization.

Starting utilization counts the standard cells, each flip-flop at the area
of its scan twin, and the macros, over the core. The derivative's netlist
is synthesized at 9.615 ns and has 60,389 cells by the synthesis
report, against 60,395 for release 1.0 at 10 ns (60,386 by the sign-off
command's count). The floorplan of run trial-west gives these figures:

=================================== ==============
Figure at the floorplan             Area (um2)
=================================== ==============
cells with scan flip-flops          1,635,732
macros                              1,345,384
cells and macros                    2,981,116
core, 1,934.40 x 2,513.70 um        4,862,501
=================================== ==============

The cells and macros fill 61.3% of the derivative's core. Release 1.0's
netlist fills 48.9% of its core of 6,092,238 um2 (run base-r9), and
48.97% (2,983,036 um2) with the output module of release 1.5.

Macro column and pins
~~~~~~~~~~~~~~~~~~~~~

The eight cell buffers (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x
219.77 um) stack in four back-to-back pairs facing channels of 130 um and
8 um apart, as in release 1.0. The label table (``RM_IHPSG13_1P_1024x32_c2_bm_bist``) is
416.64 x 336.46 um.

================================================ ============ ============
Size (um)                                        Release 1.0  Derivative
================================================ ============ ============
core height                                      2,816.10     2,513.70
cell buffer column, 4 x (2 x 219.77 + 130) + 24  2,302.16     2,302.16
core left at each end of the column              256.97       105.77
core width                                       2,163.36     1,934.40
core width west of the 685.49 um column          1,477.87     1,248.91
================================================ ============ ============

The 440 ingress pins keep the west edge, each port in a band of one eighth
of the core height. The floorplan spreads a port's 55 pins evenly over its
band, a 56th of the band apart. That is 352.01 / 56 = 6.29 um in release
1.0 and 314.21 / 56 = 5.61 um in the derivative, where a step spans about
13 tracks of the horizontal layers' 0.42 um pitch against 15 in release
1.0. The 288 egress pins keep the four shared channels of 130 um. The 44
south pins (``clk``, ``rst_n``, ``test_mode``, ``scan_en``, 20 ``scan_in``
and 20 ``scan_out``) keep their places from the south-west corner at an
8 um pitch from 20 um, so the last one stands at 364 um.

Free area and density
~~~~~~~~~~~~~~~~~~~~~

The standard cells of release 1.0 take 1.823 mm2 after the layout (run
base-r9). The same figure is used for the derivative, whose netlist
differs by six cells. The free area is the core less the macros and
their halos, which are 4 um around each cell buffer and 10 um around the
label table, counted inside the core only.

================================== ============ ============
Area (mm2)                         Release 1.0  Derivative
================================== ============ ============
core                               6.092        4.863
macros                             1.345        1.345
halos                              0.051        0.051
free area                          4.696        3.466
standard cells after the layout    1.823        1.823
share of the free area             39%          53%
covered at a density of 0.60       65%          88%
================================== ============ ============

At the placement density of release 1.0 (0.60) the cells cover
1.823 / 0.60 = 3.04 mm2, about 88% of the derivative's free area. The empty bands
of about 230 um at the north and south edges of release 1.0 therefore go
away, and little room is left for the placer to spread cells at a hot
spot.

Clock trunk
~~~~~~~~~~~

The clock pin stays at the south-west corner, and the tree keeps the
structure given under "Clock plan". A root buffer stands beside the pin,
the trunk runs from it to the die centre with a branch to the west column,
and its buffers stand at most ``CLOCK_TRUNK_STEP`` (1,300 um) apart. The
trunk to the centre shortens from about 2,480 to 2,210 um and the west
branch from about 1,490 to 1,340 um, so each keeps its two buffers.

The reach of the tree is set by the farthest sinks and not by the trunk.
In release 1.0 they stood about 4.3 mm of Manhattan distance from the pin,
because its north band was empty. The derivative fills the core to its
north-east corner, (1,944.48 - 20) + 2,525.04 = 4,450 um from the pin, or
about 4.4 mm, so its tree reaches no less far. The insertion delay was
2.161 ns at the slow corner in release 1.0 (run base-r9). The limits of
2.7 ns insertion delay, 0.6 ns skew and 0.25 ns port register spread hold
at every corner, and ``make compact-clock-report`` reports them.

Grid
~~~~

The grid keeps its layers, widths and pitches: 0.44 um rails on Metal1,
2.0 um Metal5 straps at a 20 um pitch over the SRAMs and 3.0 um TopMetal1
straps at a 60 um pitch. Each 60 um of core width holds one VDD and one
VSS strap of TopMetal1, so the derivative's core has 64 of them against 72
in release 1.0. The power at 104 MHz was 60.3 mW (run eco-r4), with a
static drop of 0.061% against the limit of 3%.

Crossbar routing
~~~~~~~~~~~~~~~~

The derivative's core is 228.96 um narrower, and all of that width is lost
west of the SRAM column, where the crossbar column runs, because the lanes
beside the SRAMs keep their height and their cells. The nets that cross a
horizontal cut through the crossbar column (nine 36-bit legs, the request
and grant wiring and the lookup broadcast) are the same in both outlines.
Equal cell density says nothing about these wires, which only pass
through.

Release 1.0 has its only routing hot spot where that cut is narrowest, in
the rows of the label table, between the table and the lanes. It reaches
77% of the Metal4 tracks in 40 um tiles of the routed layout (run base-r8,
the same layout as base-r9). The table and the SRAM column leave
2,163.36 - 685.49 - 416.64 = 1,061 um of free width in those rows. In the
derivative's core they would leave 1,934.40 - 685.49 - 416.64 = 832 um,
and the usage would scale to 77% x 1,061 / 832 = 98%. The label table must
therefore move off the crossbar column's middle rows. The lookup address
and read data paths lengthen with the move, and the table read to its
output register is the worst setup path of both revisions of release 1.0
(+1.294 ns at 9.615 ns, run eco-r4).

The outline, the table's place and the blockages at the channel mouths
were decided by trials at global route on the frozen netlist. Each trial
was judged by the routing usage at the tightest cut against the 77% at
which release 1.0 routed, by overflow, by wire length and by the slack of
the table read. The run record "Compact derivative outline trials"
describes them.

Label table
~~~~~~~~~~~

The label table stands against the south edge of the core with its pins
facing north, centred between the ingress pins and the west edge of the
cell buffer column (``TABLE_PLACE = south``, ``TABLE_CENTRE = 0.5``).
Both its lookup addresses and its read data serve all eight ports, which
are spread over the whole height, so an edge place costs little wire and
clears the crossbar column's middle rows. At global route (run
trial-south) the fullest 40 um tile holds 66% of the Metal4 tracks,
against 84% with the table where release 1.0 has it (trial-west) and 79%
for release 1.0 itself at the same stage. No gcell edge ends over the
adjusted capacity, and the table read keeps +1.357 ns of setup slack at
9.615 ns. A place against the north edge (trial-north) routed nearly as
well, with more crowded tiles and 0.1 ns less slack on the table read.
The channel mouths keep release 1.0's blockages at 50% density.

Results
~~~~~~~

The derivative passed its whole sign-off at 9.615 ns at the first
attempt (run compact-r1, run record "Compact derivative closure"), and
again under the release bars from a clean checkout with the same figures
(run compact-rel11). With the cell buffer pairs set 8 um apart in release
1.6 it was laid out again and passed with the figures below (run
compact-r3, run record "Release 1.6"). The table sets it beside both
revisions of release 1.0, laid out again in the same release.

================================ ============ ============ ============
Figure                           base-r13     eco-r8       compact-r3
================================ ============ ============ ============
period                           10 ns        9.615 ns     9.615 ns
die area (um2)                   6,198,533    6,198,533    4,957,507
starting utilization             49.0%        49.0%        61.3%
placed cells                     80,302       81,842       79,277
cell area                        1.834 mm2    1.849 mm2    1.827 mm2
wire length                      6.31 m       6.34 m       6.14 m
worst setup, slow                +1.593 ns    +1.216 ns    +1.482 ns
worst hold, fast                 +0.021 ns    +0.116 ns    +0.006 ns
clock arrival, slow              2.215 ns     2.214 ns     2.233 ns
skew, slow                       0.349 ns     0.347 ns     0.338 ns
port register spread, slow       0.206 ns     0.198 ns     0.140 ns
power, workload                  58.6 mW      61.1 mW      60.1 mW
static IR drop                   0.067%       0.070%       0.046%
DRC markers                      0            0            0
================================ ============ ============ ============

The skew is the project's clock report (latest against earliest register,
without derates); the clock arrival and the port register spread are the
sign-off command's, as is everything else. The derivative's worst setup
path is the table read, and the scheduler keeps +1.629 ns in the flow's
own timing of the routed layout. Its hold margin is thin: +0.006 ns at the
fast corner, against +0.055 ns on the layout of release 1.5.

Fast speed grade
----------------

The fast speed grade is the design of release 1.0 closed again at 125 MHz
(8.0 ns), for a chip of the same floorplan. It keeps release 1.0's
outline, pin sides and pin order, macro places and grid, so that it drops
into the same place in the chip. It is a layout of its own, closed at
8.0 ns from synthesis on, and release 1.0 and the compact derivative are
rebuilt unchanged beside it.

Scope
~~~~~

The grade keeps the RTL, the macros, the outline (die 2,183.52 x
2,838.78 um, 48.9% starting utilization), the structure of the clock tree,
the scan (20 chains of at most 1,000 flip-flops) and the cycle behaviour of
release 1.0. It changes the clock, the setup margin of the repairs, the
clock arrival of the label table and its data registers, and it adds a
timing ECO round on the routed database. Its limits are these:

=============================== ===============================================
Limit                           Value
=============================== ===============================================
functional clock                8.0 ns, 0.24 ns setup uncertainty (3%),
                                0.05 ns hold uncertainty
scan shift clock                40 ns, 1.2 ns setup and 0.05 ns hold uncertainty
port budgets                    the outside shares of release 1.0, by mode
throughput                      8 cells per cell time, sustained
die                             at most 6,200,000 um2 (release 1.0's outline)
clock tree                      insertion at most 2.7 ns, skew at most 0.6 ns
                                over all sinks with the table's offset, port
                                registers within 0.25 ns of their mean
=============================== ===============================================

The functional constraints take 3% of the period as setup uncertainty when
``UNCERTAINTY_FROM_PERIOD`` is set, which only the grade does. Release 1.0,
its ECO revision and the derivative keep 0.3 ns.

The grade's settings are in ``fast/config.mk``, read after release 1.0's.
It builds into ``build/flow/fast``, and you run any flow or check target
for it as ``make fast-<target>`` (for example ``make fast-gds`` or ``make
fast-views``). ``make drop-in`` holds its routed outline, pins and their
order, macros and grid to release 1.0's routed layout.

Path budgets
~~~~~~~~~~~~

Three paths set the grade, because their length does not scale with the
period: the table read, the scheduler iteration and the reset release.
The cell buffer read has a fixed clock to output as well. At 8.0 ns a path
between two sinks of equal clock arrival has 8.0 - 0.24 = 7.76 ns for its
cells, wires and the setup of its end register.

=============================== ============== ============== ==============
Path (worst, slow corner)       Placed         Global route   Routed
                                (fast-t1)      (fast-t1)      (fast-p2)
=============================== ============== ============== ==============
label table read                -0.205 ns      -0.183 ns      +0.174 ns
out of the table's registers    +3.973 ns      +3.808 ns      +3.437 ns
scheduler iteration             +0.154 ns      +0.620 ns      +0.237 ns
reset release                   +0.318 ns      +0.681 ns      +1.830 ns
cell buffer read                +0.489 ns      +0.318 ns      +0.387 ns
ports in                        +1.324 ns      +1.096 ns      +1.042 ns
ports out                       +1.999 ns      +1.884 ns      +1.719 ns
=============================== ============== ============== ==============

The placed column has ideal clocks, and the global-route column has the
tree as the tree builder balanced it, with no offset built. The routed
column is the flow's own extracted timing of the layout that was signed
off (run fast-r1), with the offset built. At sign-off the worst setup path
is the table read, at +0.164 ns. The run records "Fast speed grade trials" and
"Fast speed grade closure" give the paths.

Label table read
~~~~~~~~~~~~~~~~

The table's data registers (23 of them, ``u_lookup.table_rdata``) take
``A_DOUT`` straight into edge 3 of the 8-cycle bound, so no stage can be
added. In the routed layout the slow Liberty gives the macro 7.684 ns of
clock to output with the late derate, at 0.139 ns of clock slew and 7 fF,
and the register (``sg13g2_sdfrbpq_2``) asks for 0.309 ns of setup. The
wire is too short to count. From the table's clock pin the read needs
7.684 + 0.309 = 7.993 ns, 0.233 ns more than 7.76 ns.

The registers therefore get their clock later than the table's clock pin.
The uncommon part of the two clock paths loses 5% to each derate, so the
offset is sized as

    (clock to output + setup + wire - 7.76 ns + 0.1 x uncommon branch) / 0.95 + 0.05 ns

which is (0.233 + 0.1 x 0.44) / 0.95 + 0.05 = 0.34 ns for an uncommon branch
of about 0.44 ns. The clock tree stage builds it (``TABLE_CLOCK_LEVELS =
1``):

- The table, its clock pin and its data registers are found by query.
- The table's clock pin moves one buffer up the tree, onto the net that
  drove its leaf buffer. It is then the earliest flip-flop or SRAM pin of
  the tree.
- The data registers move onto three leaf buffers (``sg13g2_buf_4``, at
  most 8 registers each) on that same net, so that only those buffers, the
  delay cells and their short wires are uncommon.
- Delay cells (``sg13g2_buf_2``) go between the net and the leaf buffers
  one at a time, until the read meets with 0.1 ns at the stage's estimate.
  The new cells are kept from later repairs.

In the signed-off layout the step kept one delay cell. Without it the read
was -0.005 ns at the tree's estimate, with an offset of 0.284 ns. The
built offset is 0.439 ns at the slow corner, 0.267 ns typical and 0.168 ns
fast, by the project's clock report, so it is whole cells above the sizing
above. The read has +0.174 ns in the flow's routed timing.

The paths out of the data registers go to the control unit and the
broadcast register. They lose the offset with its late derate, 1.05 x
0.44 = 0.46 ns, and keep +3.437 ns.

The table's clock pin now leads the registers that feed it, which
shortens the setup of its address and data inputs. These already carry
about 1 ns of hold delay at the slow corner. In the routed layout the
address has +0.944 ns of setup and +0.283 ns of hold at the fast corner.

Skew with the offset
~~~~~~~~~~~~~~~~~~~~

The offset counts in the skew limit of 0.6 ns over all sinks. Release
1.0's tree had 0.265 ns of skew (run base-r9), so the offset cannot sit on
top of a tree balanced as usual. With the table's clock pin moved up, it
is the earliest flip-flop or SRAM pin of the tree at every corner, and the
rest of the tree lies between it and its data registers. The skew over all
flip-flops and SRAMs is then the offset and the registers' own spread:

====== ============ ============ ========= ========= ==============
Corner Table clock  Latest sink  Skew      Offset    Insertion max
====== ============ ============ ========= ========= ==============
slow   1.688 ns     2.136 ns     0.448 ns  0.439 ns  2.136 ns
typ    1.200 ns     1.473 ns     0.273 ns  0.267 ns  1.473 ns
fast   0.695 ns     0.869 ns     0.174 ns  0.168 ns  0.869 ns
====== ============ ============ ========= ========= ==============

At the slow and typical corners the latest sink is a table data register.
An offset of 0.6 ns less the registers' spread is therefore the most the
skew limit allows, 0.15 ns above the built one.

Scheduler iteration
~~~~~~~~~~~~~~~~~~~

Each iteration is one cycle by architecture. At 8.0 ns synthesis and
repair take the worst scheduler path (``matched`` through the grant and
accept arbiters to the pointers) to +0.154 ns at placement with ideal
clocks, a need of 7.61 ns, against 8.02 ns for release 1.0's netlist at
10 ns (run eco-r4) and 8.04 ns in the derivative's outline (compact-r1).
The RTL therefore stays as it is. A region that held the scheduler north
of the table gained 0.16 ns at global route, but crowded the hot spot east
of the table and moved the reset release's repeaters, so it was not kept.

Other paths
~~~~~~~~~~~

A cell buffer's read data (``B_DOUT``) go straight into the egress read
register, like the table's. The macro's clock to output is 6.922 ns with the
late derate in the routed layout and the register asks for 0.320 ns of
setup, which leaves +0.387 ns with no offset.

The released reset reaches about 2,400 reset pins from the synchronizer
beside ``rst_n``. It is built and repaired at 8.0 ns like any other net and
keeps +1.830 ns. The 5 ns bound from ``rst_n`` to the synchronizer stays.
The port budgets are shares of the period, so they shrink with it. The
worst input keeps +1.04 ns and the worst output +1.72 ns.

Setup margin and ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every repair of the grade aims 0.1 ns past the constraints
(``SETUP_MARGIN``), because the sign-off timer read setup up to 0.06 ns
worse than the flow's own extracted timing in release 1.0. The first
routed layout (run fast-p1, no margin) missed by 0.200 ns on the table's
address, where the route stage's hold cells met longer wires. The routed
database therefore goes through the timing ECO round of the ECO revision
(``make fast-route-eco``), which repairs what misses or comes within the
margin on the extracted wires. On fast-p1 it resized 3 cells and ended at
+0.012 ns. With the margin in every repair (fast-p2) the routed layout had
+0.174 ns and the round changed nothing.

Clock and power
~~~~~~~~~~~~~~~

The tree keeps release 1.0's trunk and branch. Power scales with the clock,
from 58.0 mW at 10 ns to about 58.0 x 1.25 = 72.5 mW, and the workload
measured 72.9 mW (run fast-r1), 72.5 mW on the layout of release 1.5
(run fast-r2) and 73.4 mW on that of release 1.6 (run fast-r3). The static
drop grows with it to 0.065% (0.067% in ``xbar`` at 10 ns), far under the
limit of 3%.

Results
~~~~~~~

The grade passed its whole sign-off at 8.0 ns at its first whole run
(run fast-r1, 29 checks, DRC and LVS included, run record "Fast speed grade
closure"). With the cell buffer pairs set 8 um apart in release 1.6 it was
laid out again and passed with the figures below (run fast-r3, run record
"Release 1.6"). The table sets it beside both revisions of release 1.0 and
the derivative, laid out again in the same release.

================================ ============ ============ ============ ============
Figure                           base-r13     eco-r8       compact-r3   fast-r3
================================ ============ ============ ============ ============
period                           10 ns        9.615 ns     9.615 ns     8.0 ns
setup uncertainty                0.3 ns       0.3 ns       0.3 ns       0.24 ns
worst setup, sign-off, slow      +1.593 ns    +1.216 ns    +1.482 ns    +0.135 ns
label table read                 +1.592 ns    --           +1.482 ns    +0.170 ns
scheduler iteration              +1.710 ns    --           +1.629 ns    +0.053 ns
reset release                    +2.874 ns    --           +2.659 ns    +1.303 ns
cell buffer read                 +2.381 ns    --           +1.984 ns    +0.553 ns
ports in                         +2.029 ns    --           +2.171 ns    +1.018 ns
ports out                        +3.259 ns    --           +3.066 ns    +2.531 ns
worst hold, sign-off, fast       +0.021 ns    +0.116 ns    +0.006 ns    +0.036 ns
clock arrival, slow              2.215 ns     2.214 ns     2.233 ns     2.258 ns
skew, slow                       0.349 ns     0.347 ns     0.338 ns     0.440 ns
table offset, slow               0.165 ns     0.166 ns     0.205 ns     0.433 ns
port register spread, slow       0.206 ns     0.198 ns     0.140 ns     0.150 ns
power, workload                  58.6 mW      61.1 mW      60.1 mW      73.4 mW
static IR drop                   0.067%       0.070%       0.046%       0.065%
placed cells                     80,302       81,842       79,277       80,329
cell area                        1.834 mm2    1.849 mm2    1.827 mm2    1.839 mm2
wire length                      6.31 m       6.34 m       6.14 m       6.32 m
DRC markers                      0            0            0            0
================================ ============ ============ ============ ============

The per-group rows are the flow's own extracted timing of each route stage
at its period (slow corner). The ECO revision has no route stage of its
own, so it has none. The grade's rows are from before its timing ECO
round, which resized 2 cells on the scheduler path, and sign-off then
reads +0.135 ns on a scheduler iteration. Skew and the table offset are
the project's clock report, without derates. The offset of the other
layouts is what their trees gave unasked. The clock arrival, the port
register spread and everything else are the sign-off command's.

Functional ECO: counters cleared on read
----------------------------------------

The 104 MHz stepping gets one change of function before its masks are made:
its 17 status counters are cleared when they are read. A control processor
that polls them then gets the events of each interval, and a counter
reaches its stop at 65535 only if that many events fall between two reads.
The change is a functional ECO on the routed database of the ECO revision
(run eco-r8, 81,851 instances), and the result is the level ``xbar_eco2``.
Release 1.0, its ECO revision, the compact derivative and the fast speed
grade keep their function, RTL, testbench and layouts.

Function
~~~~~~~~

The counters are ``ctrl_refused`` (0x08) in the control unit,
``ingress_errors`` of port N (0x10 + N) in ingress port N and
``output_drops`` of output N (0x18 + N) in output module N. An accepted
register read of a counter's address, which never has an error, returns
the counter and clears it. The clear edge is the edge that ends phase 11
of the execute cell time, where the reply's data register takes the value,
and not the access strobe of phase 9: a clear at phase 9 would lose the
events of phases 9 to 11 and report an event of phase 10 twice.

At the clear edge the counter loads that edge's own increment, counted
from 0 and stopped at 65535, so the events of that edge are the first of
the next interval. A drop counter can add more than one at an edge (one
and the cells already queued, when a reassembly queue is purged), so the
clear selects the increment in place of the sum, rather than forcing the
counter to 0 or 1. No other command clears a counter. The read behaviour
of each level is on the Interface page under "Counter reads".

``ctrl_refused`` counts at the edge that ends phase 1 and so never has an
event at the clear edge. An ingress breach at the clear edge is the
breach flag's next value while the flag is low, since phase 11 is never
beat 0. A drop counter's increment is the registered ``drop_increment`` of
its output, which has 7 bits.

The RTL change is ``eco/counters_clear_rtl.patch``, applied by make to a
copy of the frozen RTL (``make eco2-sources``). It adds the clear decode to
the control unit and a clear input to each ingress port and output module.
No flip-flop is added, and the counters keep their register names, so the
scan chains, the clock tree and the reset tree keep their sinks. The
reference model and the testbench are patched the same way, for this level
alone.

Layout
~~~~~~

``eco/functional_eco.tcl`` makes the change on the ECO revision's final
database in these steps:

1. Find the counters, the decode registers (state, opcode, address) and
   the increments by register name.
2. Build the decode beside the control unit's registers. The phase
   registers' outputs are at the Liberty fanout limit of 8, so the end of
   phase 11 is taken from the state register: the execute state (2) moves
   to state 3 at that edge and at no other, so with the state at 2 the next
   value of state bit 0 is 1 exactly in phase 11. Every tapped register
   output gets one load, from a buffered copy where the output is full.
   Where no copy has room either (state bit 2), a new buffer takes over
   the output's scan-in load and gives the value, since the shift path has
   slack to spare.
3. Put a 2-input multiplexer (bits that the increment can set) or a
   forcing gate (every other bit) in front of each counter bit's D pin, on
   the counter flip-flop's own place.
4. Legalize the new cells with every start cell locked, buffer the 17
   clear nets by repair of slew, capacitance and fanout on those nets
   alone (every other net and cell held), and legalize again.
5. Route again the nets that a new cell uses, with every other wire held.
   Up to three mend rounds follow for antenna and route faults: diodes
   beside the gates with every placed cell locked, then the router again.
   Then fill, check and extract.

A timing round (``eco/timing_eco.tcl``) then reads the parasitics
extracted after the change, since the start's hold none of the new nets,
and repairs setup up to a margin of 0.3 ns. The metal-only change of
``xbar_eco3`` can resize nothing and took 0.1 ns from the clear paths in a
first plan, so the stepping keeps that margin. The change adds 384 cells:
250 gates, 64 multiplexers, 12 inverters, one tap buffer and 57 clear-net
buffers, which is 0.47% of the start's instances against the limit of 4%.
On the layout of release 1.6 the round found -0.043 ns after the change,
resized three cells (a buffer and an inverter of the start and one new
cell), and ended at +0.384 ns in the flow's own timing.
``make eco2-count`` counts both steps from their DEFs against the start.

All 17 counters stand within about 0.6 mm of the decode, because the
placer put them beside the control unit's read multiplexer, where the plan
had assumed 2 to 3 mm for the drop counters. The clear paths have the whole
period less the uncertainty, 9.615 - 0.3 = 9.315 ns, between two registers
of equal clock arrival. The longest starts at the phase register and runs
through the buffered phase decode of the state register's next value, the
clear decode and two or three clear-net buffers to a counter's
multiplexer, and meets the slow corner after the round and extraction.
The clear nets' slew, capacitance and slack are reported for
every counter (``clear_nets_eco2.rpt`` of the change stage).

Only the nets that a new cell uses are routed again, and every other wire
is held as special wiring during the route. A net with wire on Metal1 or
Metal2 over a new cell, or within 1 um of one, is left free, because the
new cell's pins need that room: with every wire held the route ended with
345 shorts and spacing faults in release 1.4. 3,052 nets are left free
beside the new cells and the spare cells.

Frozen rules and checks
~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins and their order, macros, grid, the clock tree's cells,
places and sinks, and every start cell's place and master stay as they
are. The sign-off configuration ``signoff/xbar_eco2.toml`` starts its
frozen table from the ECO revision's final DEF and keeps ports, pins, pin
order, outline, clock tree and placement. The change leaves no start cell
without a load, so the table names no exception. The routed netlist is
proved equal to the patched RTL by the equivalence checker (``make
eco2-equiv``), and the sign-off command compares it with the patched RTL's
synthesized netlist and with the patched RTL. ``make eco2-own-checks``
runs the frozen layout check against the ECO revision, the scan shift
through every chain, the four-state reset run on the patched RTL, the
clock report, the hand-off check and the count of changed instances.

Spare cells and a metal-only change
-----------------------------------

The stepping's masks are made in two steps: its base layers (wells,
diffusion, poly, implants and contacts) first, then its metal and via
layers. Once the base layers are made, a change of function can only
rewire cells that are already there. The stepping's layout therefore gets
a set of spare cells before its base masks, and one change of function is
made in metal and vias alone through them, as the level ``xbar_eco3``.
Release 1.0's two revisions, the compact derivative and the fast grade
are not changed.

Spare cells
~~~~~~~~~~~

The spare set is chosen without knowing a particular change. Each cluster
holds 11 gates, in drive 2 where the kit has it: two ``sg13g2_inv_2``, one
``sg13g2_buf_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one
``sg13g2_a21oi_2``, one ``sg13g2_o21ai_1``, one ``sg13g2_mux2_2`` and one
``sg13g2_xor2_1`` (the kit has no drive 2 of the last two). Their 22 inputs
are tied low by three ``sg13g2_tielo`` cells of at most 8 loads each, as
elsewhere in the design, so a cluster is 14 cells. Every output is left
open.

The clusters stand at the centres of 200 um tiles over the core, 11
columns by 14 rows of the 2,163.36 x 2,816.10 um core, so that any place is
within 200 um of Manhattan distance of its tile's centre (216 um at the top
edge, where the last row of tiles ends 16 um short). A point on a macro or
within 10 um of one moves to the nearest of the four places straight beyond
that margin which lie in the core and off every macro. Each channel
between two cell buffer SRAMs of the column gets a point 20 um inside its
west and its east end, because the channels (about 130 um) lie between
grid rows. A point with no standard cell within 200 um is dropped, and so
is a point within 50 um of one already kept:

=============================================== ========
Points                                          Count
=============================================== ========
grid points over the core                       154
channel ends                                    8
dropped with no free place beyond a macro       0
dropped with no standard cell within 200 um     14
dropped within 50 um of a kept point            10
clusters                                        138
=============================================== ========

That makes 138 x 14 = 1,932 spare cells on the layout of release 1.6.
With the counters' change (384 cells) and the round's 2 resized start cells the
stepping changes 2,318 of eco-r8's 81,851 instances, 2.83% against the
limit of 4%, which leaves 956 instances for a later timing round. The plan's estimate was about 125 clusters and 1,600 cells; the
channel ends and the tie cells (3, not 2, a cluster) make the difference.

``make eco2-spares`` measures the set on the final DEF: the largest
distance from a standard cell to its nearest cluster is 207.7 um, the
99th percentile 184.1 um and the median 95.4 um. A change through one spare at 200 um adds two wire legs of about 200
um and the spare's own delay, about 0.4 to 0.6 ns at the slow corner, which
the changed path must have as slack. The report also gives the clusters
by region (the picture ``runs/xbar_eco2_spares.png`` marks them).

The set has no flip-flop. A spare flip-flop is usable only as a sink of
the clock tree, and the stepping keeps the ECO revision's tree, its cells,
places and sinks, so a change that needs a new register cannot be made in
metal in this stepping.

The stepping's ECO script (``eco/functional_eco.tcl`` with
``eco/spare_cells.tcl``) places the clusters after the counters' change
and before the route, with every start cell and every cell of the change
locked, and stops if one of them moves. The cells are named
``spare_NNN_KIND_I``, the tie cells ``spare_NNN_tie_K`` and their nets
``spare_NNN_low_K``. They are kept from the stepping's repairs, which
would otherwise size or remove them. Their constant outputs raise no
finding of the sign-off command, so the sign-off configuration lists them
in a comment with the reason rather than in an allowance, which the
command refuses for names that match no finding.

Metal-only change: unused grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Why. An unused grant takes a cell time of its output from every other
input, yet no counter showed it. In ``xbar_eco3`` a grant left unused (no
``igN_valid`` in the cycle of beat 0) is a contract breach of its port and
counts once in that port's ``ingress_errors``, like the other breaches;
a grant left unused and followed by beats 1 to 15 still counts once. Used
grants and cell times without grant or ``igN_valid`` count nothing. The
grant keeps its function otherwise: no cell crosses for it. The breach
falls on beat 0, at the edge that ends phase 1, so it is never at the
clear edge of a counter read, and the read-to-clear rules of
``xbar_eco2`` hold unchanged (Interface page, "Ingress contract
breaches").

What it changes. Each ingress port forms the breach of a cell time as the
comparison of the cell it expects with the registered valid flag. The
RTL patch (``eco/unused_grant_rtl.patch``) expects beat 0 with a grant,
and the other beats of a started cell, as before. In the routed netlist
the comparison is one gate a port with the valid flag on one input.
The change feeds that input with ``valid | (beat0 & granted)`` instead of
``valid``: where a grant of beat 0 goes unused the comparison then sees
beat 0 and the flag is set. No flip-flop is added.

Method (``eco/breach_query.py``, ``eco/metal_eco.tcl``, ``make eco3``):

1. Find each port's comparison gate by function. The logic cone of the
   port's breach flag and its 16 error counter bits is simulated with
   8,192 random vectors on its leaves (registers and ports); the gate
   sought is the one whose output is the comparison of the expected cell
   with the valid flag, or its complement, and one of whose inputs carries
   the valid flag or its complement. Every gate that matches is changed,
   and all of a port's gates must compare in the same way.
2. Check the change on the same vectors: with that input taking the new
   function, the breach flag's next value must be the new breach, and
   every sink of the cone must change only where a grant of beat 0 went
   unused.
3. Take the new function from the nearest cluster that has the cells, by
   one of two recipes: an ``a21oi`` and an inverter, or two ``nand2``
   gates from the valid flag's complement. A cluster serves two ports.
   Tap the beat 0, grant and valid nets at a driver with room for one
   more load under the fanout limit of 8 and with 2 ns of setup slack in
   the stepping (``make eco3`` writes every net's slack first), or at the
   one with the most slack where none has 2 ns.
4. Apply the plan to the final database of ``xbar_eco2``: move the pins,
   check that no cell was added, removed, moved or resized (fill
   included), destroy the wires of the touched nets and route them again
   with every other wire held, mend any antenna fault with metal bridges
   and any route fault by routing again, then check and extract.

No cell is added, removed, moved or resized, no buffer and no antenna
diode is added, and logic that the change leaves without a load stays in
place.

In the stepping's routed netlist each port's comparison gate is an
``sg13g2_xnor2_1``, with the valid flag on pin A (pin B at port 7). Port 0
has two copies of its gate on the same inputs, each with some of the
loads, and both are changed. A tapped net must have 2 ns of setup slack in
the stepping, because a beat 0 net of 0.05 ns fell to -0.65 ns under the
new wires in a first plan; the query therefore also takes the nets outside
a port's cone that decode beat 0 from the phase registers alone. Two
tapped nets have less: port 0's one grant net (``u_ig0.granted``,
1.170 ns) and port 1's valid net (``net98609``, 1.996 ns), each the one
with the most slack for its port. The plan (run eco3-r3) takes these
clusters, by Manhattan distance from the gate to the cluster's centre:

======= =========== ======== ========================================
Port    Cluster     Distance Recipe
======= =========== ======== ========================================
0       spare_041   116 um   a21oi and inverter
1       spare_041   121 um   two nand2
2       spare_028   44 um    a21oi and inverter
3       spare_040   102 um   a21oi and inverter
4       spare_028   158 um   two nand2 and inverter
5       spare_027   173 um   a21oi and inverter
6       spare_027   148 um   two nand2 and inverter
7       spare_040   166 um   two nand2
======= =========== ======== ========================================

That is 79 edits: 18 spare cells used (4 ``sg13g2_a21oi_2``, 6
``sg13g2_inv_2``, 8 ``sg13g2_nand2_2``), 9 gates with one pin moved and 50
nets touched, all routed again. The 94 nets with Metal1 or Metal2 wire
within 1 um of the 27 cells whose pins move are free to move in the
route, since the spares were placed before the stepping's route and its
wires run over their pins; with every other net held the route kept two
Metal2 spacing faults through 23 iterations in release 1.4 (eco3-t1). Up
to three mend rounds follow the route, with metal bridges alone for an
antenna fault, and none was needed. Route and antenna checks are clean.

On the parasitics extracted from the changed database the design's worst
setup slack at the slow corner is +0.377 ns (+0.384 ns in the stepping).
Hold is +0.369 ns at the slow corner and +0.129 ns at the fast one, as in
the stepping. Over the 38 changed nets the worst figures are a setup slack
of +0.782 ns (``u_ig0.granted``), a slew of 1.620 ns at the slow corner
(against the Liberty limit of 2.507 ns) and 0.253 pF. The change stage
writes them net by net (``changed_nets.rpt``). The whole sign-off of
``xbar_eco3`` (run eco3-r3, SIGNOFF PASS, 30 checks), with the limits'
0.289 ns of uncertainty and its own extraction, finds the worst setup path
at the slow corner in the stepping's clear logic, ``phase[3]`` to
``u_out3.drops[2]``, at +0.378 ns (+0.384 ns on the same path in the
stepping, run eco2-r4), and hold at +0.119 ns at the fast corner, as in
the stepping.

Frozen rules. ``signoff/xbar_eco3.toml`` starts its frozen table from the
final DEF of ``xbar_eco2`` and keeps ports, pins, pin order, outline, clock
tree, placement and base layers, with no exception. ``make eco3-count``
counts the change against the same DEF with fill included, and ``make
eco3-frozen`` compares outline, pins, macros and grid. The routed netlist
is proved equal to the twice-patched RTL (``make eco3-equiv``).

Masks to remake. ``make eco3-masks`` compares the two GDS files layer by
layer. Between ``xbar_eco2`` and ``xbar_eco3`` the layers that differ are
Metal1 to Metal5 and Via1 to Via4, all metal or via, and no placed cell
that holds base layers differs. These nine masks are remade; TopMetal1,
TopMetal2, their vias and every base layer are kept. Metal1 is among them
because the spare cells' pins are on Metal1.

Verification
------------

The self-checking testbench is written from this page and the Interface
page, against a reference model. Its sustained workload saturates all
inputs with uniform unmerged traffic and reports the cells that leave the
egress ports per 16 cycles in steady state, which must be 8. The
buffer manager's ordering and slot ownership are model-checked as
described on the protocol models page. The design review page lists each
hazard found in the plan with the run that covers it.
