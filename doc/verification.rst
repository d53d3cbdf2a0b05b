Verification
============

The block is verified by a self-checking testbench written from the
Interface page, against a reference model written from the same page
before the RTL. The sign-off command runs the bench on the RTL and on the
netlists, measures coverage and draws mutants. The Murphi models of the
buffer manager are described on the Protocol models page.

Testbench
---------

The bench top is ``xbar_tb`` with the design as ``dut``. Ingress managers
and egress framers are modelled in the bench, and every grant and every
egress beat is compared with the reference model: grants exactly, cycle by
cycle, and egress cells by data, first and end-of-packet marks, order and
the hold of a beat while ``egN_ready`` is low. Every run ends in
``BENCH PASS`` and has a watchdog.

====================== =======================================================
Run                    What it checks
====================== =======================================================
``workload``           table written by control cells, all inputs saturated
                       with uniform traffic; prints
                       ``FIGURE cells_per_cell_time`` (8.000)
``latency``            first-beat latency of 8 cycles alone, 8 to 15 with
                       eight cells starting in one cell time (DR4)
``merge``              merged packets reassembled and linked whole, a
                       real-time packet inside an open non-real-time one
                       (DR3), two classes on one merged label with
                       ``thr_serve`` (DR7)
``admission``          thresholds, congestion, early and partial packet
                       discard, long merged packets and ``merge_cap`` (DR1)
``control``            every opcode and error, every register including
                       ``reassembly_cap`` and ``thr_nrt_cell``, packet status
                       of open, discarded and closed packets, replies,
                       refusal with output 0 full and egress 0 held (DR6),
                       table writes in mid-packet (DR2)
``breach``             every ingress contract breach and its counter
``models``             the protocol models' cases: a merged packet over
                       ``merge_cap``, an unmerged packet cut short, a packet
                       refused at its first cell; slots all free afterwards
``backpressure``       random ``egN_ready`` with random traffic
``reset``              reset in mid-traffic, requests and beats in the first
                       cycles after reset, table cleared, outputs at 0 in
                       reset (DR8)
``random`` (2 seeds)   mixed random traffic
``review``             the seven cases below, one after another, each from a
                       reset; each case also runs alone as ``+test=NAME``
``ppd_end``            an unmerged packet that loses a cell keeps its
                       end-of-packet cell (egress A1 A2 A4 B1 B2 on one
                       label), and one that loses that cell too stays open
                       until the flow's next end mark, which leaves on the
                       old label
``ppd_sweep``          128 three-cell packets that lose their second cell,
                       one for every output, input and class. Each keeps
                       its end-of-packet cell, which leaves on the packet's
                       label with ``egN_eop``, the flow's next two-cell
                       packet follows as its own packet, and every output
                       counts 16 discarded cells
``nrt_reserve``        eight interleaved six-cell merged packets into one
                       output held to ``reassembly_cap`` while a real-time
                       cell passes (3 packets whole, 30 cells discarded),
                       and non-real-time cells lost above ``thr_nrt_cell``
                       while real-time cells take the slots above it
``class_pointers``     input 1 real-time in every second cell time and
                       inputs 0 and 2 always non-real-time, all to output
                       0, where inputs 0 and 2 each get half of the
                       non-real-time cell times over 200 cell times
``merge_order``        a second flow merged onto a label in use, in the
                       order of "Merging a flow onto a label in use", while
                       the first flow sends two-cell packets, with packet
                       status reads and no two packets interleaved on the
                       label
``lost_end``           an unmerged packet of input 6 whose end-of-packet
                       cell is lost at a held egress port 3, above
                       ``thr_nrt_cell``, at a full output in the real-time
                       class and at a full output with ``thr_nrt_cell`` at
                       127: ten packets of another flow then leave whole
                       with nothing counted, and the packet status of the
                       first flow clears. In a fourth case the flow sends
                       its next packet, whose cells are discarded, with a
                       cell of another flow inside it counted as a second
                       open packet, and its end-of-packet cell leaves with
                       the old label
``lost_end_sweep``     a truncated packet that loses its end-of-packet cell
                       at every output, input and class, while the other
                       inputs' packets at that output stay open, and a
                       two-cell packet of another flow that must open in
                       its place: 128 such packets leave whole, the packet
                       status of the next flows reads 0 and every output
                       counts 16 discarded cells
====================== =======================================================

The sign-off command takes at most 12 runs, so the four cases of the
second plan review, ``ppd_sweep``, ``lost_end_sweep`` and ``lost_end``
share the ``review`` run. The cases
also check themselves directly: the egress order and marks of each
cell, the drop counters and the grant counts are compared with fixed
values, so a case fails even where the model and the design agree on a
wrong reading.

In the ``models`` run, the unmerged packet cut short keeps its
end-of-packet cell, as the Interface page requires under "Packets,
admission and queues". The output is emptied before that cell is sent, so
it finds a slot and must leave with ``eg5_eop``. The ``merge`` and
``admission`` runs raise ``reassembly_cap`` to 127 for their long merged
packets, so that ``merge_cap`` and the slot count stay the limits that they
check.

In ``ppd_sweep`` all eight outputs work in parallel, and in round k
output o takes its packet from input (k + o) mod 8, so eight rounds for
each class cover every input at every output. The egress ports are held
one cell short of the limit, so the first cell of each packet fills the
output and the second is lost. For the real-time class the limit is the
slot count (31 at output 0), and for the non-real-time class it is
``thr_nrt_cell`` at its reset value of 28. Exactly four cells then leave
each egress before the end-of-packet cell and the next packet arrive, so
the loss never depends on the cycle in which a slot is freed. The case
adds about 7,000 cycles. ``lost_end_sweep`` fills every output with open
two-cell packets, one from each input and class, and then loses one held
end-of-packet cell a round at each output, so a wrong input's or class's
state refuses the next flow. It adds about 5,100 cycles. The whole
``review`` run ends after 54,489 cycles, so it raises its watchdog from
40,000 to 65,000 cycles.

``lost_end`` fails on the output module of release 1.4, which took a cell
of another flow for a second open packet while a truncated packet waited
for its end mark: none of the other flow's cells left, and all were
counted in ``output_drops``.

You can see the order check of ``merge_order`` fail with
``+test=merge_order +order=wrong``,
which writes the second flow's entry before the first flow's unmerged packet
has ended. That run must end in ``BENCH FAIL`` with an interleave error on
the shared label, and it is kept out of the run list.

Where the Interface page leaves a choice open, the bench accepts each
reading it allows. The random runs hold an output below 15 cells, so that
admission never depends on the cycle in which a slot is freed.

Coverage and mutants
--------------------

All runs together reach 100% of the RTL's lines (568) and 99.3% of its
branches. The two branches not reached are the ``test_mode`` arm of the
reset synchronizer's bypass, which the bench holds at 0, and the
saturation arm of the output module's drop counter, which needs 65,535
drops at one output.

The mutant check draws 30 mutants over all modules and 20 more in
control logic. Its last run (base-r13) caught 30 of 30 in the first draw
(one more was set aside by the command and redrawn, none proved
equivalent) and 19 of 20 in the control draw (95%). On the output module
with an end bit in each packet state (run base-r10) two mutants of the
packet states survived: one read the end bit of the wrong input for the
real-time class at output 0, and one never closed the non-real-time state
of input 3 at output 0. ``lost_end_sweep`` was added for them and fails on
both, and on copies of them at other outputs, inputs and classes. The one
survivor (104) inverts ``state_new`` in the enable of a clock gate in
front of a reassembly queue's count and tail. It changes no output: the
registers behind that gate are read only for a matched cell of a merged
packet that is still admitted, and every such packet has had both written
by its accepted first cell and by each later accepted cell, which the
mutant writes too. The writes that the mutant loses or adds fall on
unmerged packets, which never read them, or on packets that are already
being discarded. The command's own proof did not settle it within its
time, so it is listed as a survivor.

Counters cleared on read
------------------------

The stepping ``xbar_eco2`` clears its counters when they are read, so its
reference model and testbench are patched copies (``eco/counters_clear_model.patch``
and ``eco/counters_clear_tb.patch``, applied with the RTL patch by ``make
eco2-sources``). The locked testbench stays as it is for the other four
levels. The model predicts a counter read at the clear edge, and a purge
counts one and the queued cells. The bench's drop checks, which compared a
read with the read before plus the discards, expect the discards alone,
because the read before the case clears the counter.

The patched bench adds these runs. The sign-off command takes at most 12
runs, so the ``control`` run goes on with the first four, each from a
reset, and each can also be run alone (``make eco2-bench
ECO2_RUNS=+test=counter_edge``):

====================== =======================================================
Run                    What it checks
====================== =======================================================
``counter_clear``      each of the 17 counters read twice (its count, then 0);
                       after new events, no counter clears on a threshold
                       read, table read or write, packet status, register
                       write, unknown opcode, error address or refused
                       control cell; a last read of all 17 in reverse order
``counter_edge``       breaches, single drops and a purge of 4 queued cells
                       placed before, at and after the clear edge, each in
                       the right read (DR26); a drop in phase 10 is in the
                       reply (DR29); a refused cell in the execute cell time
``counter_reset``      a reset in mid-traffic and a read under the first
                       grant after it, with breaches before and after its
                       clear edge (DR30)
``counter_poll``       250 cell times of random traffic with breaches, drops,
                       purges and refused cells, counters polled at random;
                       the reads of each counter add up to the events that
                       the bench counted
``counter_stop``       counters set by the bench to 65532 to 65535, read at
                       and after the stop, with events and purges at the
                       clear edge and in phase 10 (DR26, DR28)
====================== =======================================================

``counter_stop`` sets the counters through a small module bound into the
design (``tb/xbar_counter_deposit.sv`` of the patched copy). The sign-off
command refuses a bench that reaches into the design, so the run is not in
the sign-off's list and its mutants do not see it. ``make eco2-bench-stop``
runs it on the patched RTL, and the equivalence proof of the routed
netlist carries it to the layout. ``make eco2-bench-cases`` runs the five
new runs on the unpatched RTL, where each must fail on a counter value.
The sign-off command's function checks passed on the patched copy (15 of
15 bench items, coverage, 30 of 30 mutants over all modules and 19 of 20
in control logic, the survivor being mutant 104 above). None of those 50
mutants fell in the clear logic. In a second draw of other mutants, one
survivor changed the ingress counter's stop constant, which only
``counter_stop`` reaches, and that run now covers every counter; two
counter survivors of other draws were equivalent.

Two timings the Interface page leaves open are fixed in these runs as the
RTL of every level has them: a breach is counted at the edge after its
first offending beat, and a drop at the edge that ends phase 5 plus the
cells looked up ahead. If either moves, the expected values of
``counter_edge`` move with it. The bench keeps the model's counter events
in an associative array, because the sign-off command's simulator loses
``push_back`` on a queue held in a fixed array of 17.

Unused grants counted as breaches
---------------------------------

The level ``xbar_eco3`` counts a grant left unused as a breach of its
ingress port. Its reference model and testbench are patched again on a
copy, on top of the counters' patches (``eco/unused_grant_model.patch``
and ``eco/unused_grant_tb.patch``, applied with the RTL patch by ``make
eco3-sources``), and the locked testbench stays as it is. The bench now
counts a breach for every grant under which no beat 0 came, whether a cell
was planned under it or not, since it used to count nothing there; where a
port holds a cell back under its grant, the bench shows that cell's words
on the pins with ``igN_valid`` low.

The sign-off command takes at most 12 runs, so the new runs go on inside
``breach``, each from a reset, and each can also be run alone (``make
eco3-bench ECO3_RUNS=+test=unused_read``); ``+test=unused`` runs all seven:

====================== =======================================================
Run                    What it checks
====================== =======================================================
``unused_grant``       each port leaves one grant unused, then 1 to 8 in a
                       row; no cell crosses and each port's
                       ``ingress_errors`` reads the grants it left
``unused_control``     port 0 holds a table write back under a grant with the
                       reply buffer free: the breach is counted, no reply,
                       no refused cell, the table entry is unchanged; then a
                       non-real-time grant of output 0 left unused
``unused_reset``       a reset in mid-traffic; under the first grant after it
                       port 0 reads port 3's counter and ports 1 to 7 leave
                       their grants unused, each counted once
``unused_read``        each port leaves a grant unused in the execute cell
                       time of a read of its own counter, which the read
                       takes; port 4 also sends beat 10 (at the clear edge)
                       or beat 11 (after it) of such a grant
``unused_poll``        160 cell times of random traffic in which ports leave
                       some grants unused, some with later beats, counters
                       polled at random; the reads of each counter add up to
                       the breaches that the bench counted
``unused_beats``       regression: beat 0 left unused and some of beats 1 to
                       15 sent, counted once a cell time as on ``xbar_eco2``
``used_grant``         regression: used grants and idle cell times count
                       nothing, beats without a grant count once
====================== =======================================================

``make eco3-bench-cases`` runs the seven on the RTL of ``xbar_eco2``: each
of the first five must fail on counter values alone, and the two
regressions must pass. The twice-patched bench passes its 12 runs on the
twice-patched RTL with a sustained workload of 8.000 cells per cell time,
and the locked bench still passes on the other levels. The sign-off
command's function checks passed on the twice-patched copy (lock, design,
15 of 15 bench items, 30 of 30 mutants over all modules and 19 of 20 in
control logic, the survivor being mutant 104 above), in 9 min 20 s. None
of those 50 mutants fell in the new breach logic, so the mutants say
nothing about it; the five failing cases are its test.

An expectation changed with the patch: the bench's ``count_cell`` counts
every grant without beat 0, where it counted only cells that had started.
One outcome is not stated by the Interface page and is fixed as the RTL
has it: a control cell refused for a full reply buffer was sent under its
grant, so its grant counts as used.

What is not covered here
------------------------

The bench runs on the RTL. Gate-level runs, scan shift through the chains,
and the four-state reset run are separate: the sign-off command runs the
bench on the synthesized and final netlists, and the project's own scripts
run the scan shift and the four-state simulation.

``make netlist-bench`` runs the bench's own runs on a layout's synthesized
netlist, or on its routed one with ``NETLIST_STAGE=final``, in the same
simulator with the kit's cell models and no delays. Every register starts
at 0 there, as in the sign-off command's two-state build, because the bench
holds ``rst_n`` low from time 0 without an edge and checks the outputs at
the first clock edge. CI runs the ``latency`` run on release 1.0's
synthesized netlist, and ``make signoff`` on the fast grade's routed one,
where all twelve runs also pass. A copy of the netlist with one egress data
bit inverted at its pin must fail with the bench's unexpected-cell message
(``make netlist-bench-cases``).

Known weaknesses
----------------

After the first unexpected cell on an egress port, the bench keeps filing
each cell that leaves under the model's last matched cell. A failing run
can therefore print later errors under the wrong cell number, and the
counts that a case prints after such an error can be wrong. The first
error of a run is always right, and a run with any error fails.

The workload run calls ``push_packet`` with several random draws as
arguments, whose order of evaluation SystemVerilog leaves open. The
simulator of ``make bench`` and the sign-off command's build evaluate them
in a different order, so the run draws other packets in each and prints
other cell counts, with the same figure of 8.000 cells per cell time.
The two runs are therefore not the same test of the same traffic. The run
was kept as it is, because a change would move the workload power that
the sign-off records.

The reference model takes a counter's value for a register read when the
control cell is decided, in phase 4 of its cell time, where the block
takes it at the edge that ends phase 11 of the next cell time. A cell
discarded in between is in the block's reply and not in the model's, so
``+test=random +seed=8`` fails with a counter one higher than expected.
The runs of the list do not meet that case. The models of ``xbar_eco2``
and ``xbar_eco3`` take the value at the block's edge.

Each test runs in a process of its own. With all of them in one process
the sign-off command's build made one C++ function of about 33 MB and took
about 270 s for each of its three builds; now each takes about 77 s.
``make bench`` builds in under a second and runs all twelve runs in about
30 s.
