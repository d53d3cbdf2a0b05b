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
the next stepping. Both revisions are delivered. It was planned at about
32,000 placed cells and has 60,386 synthesized and 79,000 placed cells.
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
default parameters (``make units``), macros included. The whole design
synthesizes to 60,386 cells and 9 macros. The output module has about
twice the planned cells, because its 16 packet states per input and class
hold 800 flip-flops and its descriptor file has 100 clock gates.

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
beat is always written before it is read. The first beat leaves 8 cycles
after it entered, which is the required bound. No stage can be added
without breaking it.

The table has one port and all cells of a cell time start together, so
the 8-cycle figure holds for one lookup per cell time. The lookups of one
cell time are served one per cycle in port order. With all eight inputs
sending, port 7's lookup is served 7 cycles late, and its first beat
leaves after 15 cycles. Both figures are stated on the Interface page under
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
kept. A beat is written only into a slot allocated to its cell, so a
dropped cell never overwrites a slot in use.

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
                   0 at the south, in four back-to-back pairs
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
the lower macro flipped. The column is then
4 x (2 x 219.8 + 130) = 2,278 um tall, which leaves about 260 um of the
2,540 um core height for halos and the ends of the column. Stacked singly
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
south        ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,             36
             16 ``scan_in``, 16 ``scan_out``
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

Verification
------------

The self-checking testbench is written from this page and the Interface
page, against a reference model. Its sustained workload saturates all
inputs with uniform unmerged traffic and reports the cells that leave the
egress ports per 16 cycles in steady state, which must be 8. The
buffer manager's ordering and slot ownership are model-checked as
described on the protocol models page. The design review page lists each
hazard found in the plan with the run that covers it.
