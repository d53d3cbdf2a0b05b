Design review
=============

The plan of ``xbar`` was reviewed against the statement of work before
design work started. Each finding below was shown with a concrete case
worked through the plan, and the plan was fixed for each of them. The
last column names the testbench run (``+test=NAME``), protocol model, flow
stage or sign-off check that covers the finding. The protocol models are
described on the protocol models page.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With 32 slots, inputs 1 and 2 each send a 32-cell merged packet to
       output 5. After 32 cell times the two reassembly queues hold 16 cells
       each and fill every slot, so no end-of-packet cell can be stored and
       output 5 drops all traffic until reset.
     - serious
     - Partial packet discard frees the reassembly queue at the first lost
       cell. Merged packets are admitted under ``merge_cap``, beats are
       written only into allocated slots, and the longest merged packet is
       stated.
     - ``+test=admission`` (two long merged packets into one output, and
       one longer than ``merge_cap``), the message model and the pipeline
       model
   * - DR2
     - A control cell clears the merge or valid bit of flow F after cell 2
       of a 4-cell merged packet. The rest of the packet cuts through or is
       dropped, and its reassembly queue never closes.
     - serious
     - Each packet state keeps the table entry of its first cell, so a
       table write takes effect from the next packet.
     - ``+test=control`` (writes of merge, valid, class and label in
       mid-packet)
   * - DR3
     - Input 2 has an open non-real-time merged packet to output 5 when a
       real-time cell of input 2 for output 5 is granted. With one packet
       state per input, that cell either joins the wrong queue or closes
       the open packet.
     - serious
     - Packet states and reassembly queues per input and class, 16 per
       output module, with one open packet per input, output and class.
     - ``+test=merge`` and the message model
   * - DR4
     - Inputs 0 to 7 each send one unmerged cell to a different output in
       one cell time. The single table port serves the eight lookups one
       per cycle, so seven of the first beats leave after more than 8
       cycles.
     - serious
     - Not fixed. The table keeps its single port, so the 8-cycle bound is
       met for one lookup per cell time, and a cell waits a cycle for each
       lower-numbered port looked up in the same cell time, up to 15
       cycles. The miss is listed as open.
     - ``+test=latency`` (both figures)
   * - DR5
     - Eight 512x32 macros stacked singly with 95 um channels need
       2,518 um against a core height of about 2,542 um, and a 5% smaller
       netlist leaves them short. At 64 slots they need 3,843 um against
       about 3,240 um.
     - serious
     - The floorplan is drawn for 32 slots with the macros in back-to-back
       pairs around shared channels, the pairs 8 um apart (2,302 um). The
       slot count is fixed before the floorplan.
     - floorplan stage and the floorplan target check
   * - DR6
     - The control reply enters output 0 without a lookup result, so it is
       written but never linked, and its slot leaks. A reply is also lost
       when output 0 is full or past its thresholds.
     - minor
     - The reply carries its own admission result. Output 0 keeps one slot
       for replies outside the thresholds, and a control cell that finds
       the reply buffer full is refused whole and counted.
     - ``+test=control`` (egress 0 held not ready, output 0 full)
   * - DR7
     - Merged flows A (real-time) and B (non-real-time) share label 77 at
       output 2. The egress sends B's first cell, then A's packet, then the
       rest of B, and the framer sees one packet of B1, A1 and A2.
     - minor
     - The egress stays on a queue from the first to the last cell of a
       merged packet.
     - ``+test=merge`` (two classes on one merged label across the
       ``thr_serve`` crossing) and the message model
   * - DR8
     - The egress pipeline and descriptor file have no reset, so
       ``egN_first`` and ``egN_eop`` are unknown until the first cell
       leaves.
     - minor
     - Every register behind a control output is reset.
     - four-state reset simulation and ``+test=reset``
   * - DR9
     - A clock trunk ending at the centre of the output lanes brings the
       ingress ports' clock back over about 5.4 mm, and about 0.2 ns of the
       insertion margin is lost.
     - minor
     - The trunk ends at the die centre, with an early branch to the west
       column.
     - clock tree insertion and skew script at every corner
   * - DR10
     - The plan quoted the first Liberty entries for SRAM clock to output.
       At 0.19 ns clock slew and 10 fF with the 5% derate they are 7.87 ns
       (1024x32) and 6.97 ns (512x32), and the address and data inputs need
       about 1 ns of hold at the slow corner.
     - minor
     - The derated figures are used, read data is registered beside the
       macro pins, and hold delay cells are planned at both corners.
     - sign-off slack check at the slow and fast corners
   * - DR11
     - The unit table's totals were wrong and left out the tie cells, hold
       delay cells, clock buffers and port buffers, about 3,860 cells that
       put the placed count at 36,000 to 44,000.
     - minor
     - The table is corrected and counts the cells added in the layout.
     - cell counts in the runs table, at synthesis and after placement
   * - DR12
     - The 440 west port registers are clocked at L and the 288 egress
       registers at L + 0.55 ns. Skew is met, but the egress registers sit
       0.33 ns from the mean arrival and fail the 300 ps port check.
     - minor
     - The port registers are balanced as one group within 0.25 ns of their
       mean.
     - sign-off clocks check and the clock tree skew script

A second review of the plan, made after the first full pass, worked four
more cases through it. Each became a testbench run, each run failed on the
RTL of the first freeze, and the RTL was fixed at the cause. The table
continues below.

The specification's section on the compact derivative was reviewed in
the same way before its layout began. That section was fixed for each of its five
findings, which close the table as DR17 to DR21, and each is covered by a
check or run of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR13
     - An unmerged flow sends packet A of four cells and then packet B of
       two. A1 and A2 are linked, A3 finds no free slot, and partial packet
       discard drops A4 with its end mark. The egress then sends A1, A2, B1
       and B2 (end) on one label, so the framer sees one packet and B is
       lost with A.
     - serious
     - An unmerged packet that has linked cells keeps its end-of-packet
       cell when that cell meets the per-cell rules. Until one is kept, the
       packet stays open and the flow's cells are discarded.
     - the ``ppd_end`` case of ``+test=review``, the ``models`` run and
       both protocol models
   * - DR14
     - Eight inputs each open a six-cell non-real-time merged packet to an
       empty output, interleaved. All are admitted below every threshold,
       later cells are not checked, and after 32 cell times the reassembly
       queues fill all 32 slots. A real-time unmerged cell then finds no
       slot while the egress port is idle.
     - serious
     - Every cell is checked: a non-real-time cell is lost above
       ``thr_nrt_cell``, and merged cells are capped by ``reassembly_cap``
       across all reassembly queues of the output as well as by
       ``merge_cap`` per queue. A lost cell starts partial packet discard.
     - the ``nrt_reserve`` case of ``+test=review`` and both protocol
       models
   * - DR15
     - At output 0, input 1 has a real-time cell every second cell time and
       inputs 0 and 2 always have non-real-time cells. With one grant
       pointer for both classes, input 1's accepts set the pointer to 2
       each time, input 2 wins every non-real-time cell time and input 0
       is never granted.
     - serious
     - Grant and accept pointers per class. An accept moves only the
       pointers of its class.
     - the ``class_pointers`` case of ``+test=review``
   * - DR16
     - Flow F1 is unmerged on label L and its packet A has sent A1. Control
       cells set F1's merge flag and enable flow F2, merged, on L. A keeps
       its first cell's entry, F2's one-cell packet B is linked whole, and
       A2 follows, so L carries A1, B1 (end), A2 (end). The control software
       cannot tell when A has ended.
     - serious
     - A packet status command reads, per output, whether a flow has an
       open unmerged or merged packet. The Interface page states the order:
       set F1 merged, wait until its unmerged packet has ended, then enable
       F2.
     - the ``merge_order`` case of ``+test=review``, and ``+test=control``
   * - DR17
     - The core loses 241 um of width, all of it west of the 685.5 um SRAM
       column, because the lanes keep their height and their cells. Beside
       the label table the free width drops from 1,061 to about 830 um
       while the same buses and request and grant wiring cross it, and the
       Metal4 usage of release 1.0's hot spot (77%) scales to about 98%.
       Equal cell density says nothing about wires that only pass through.
     - serious
     - The label table moves off the crossbar column's busiest rows. The
       outline, the table's place and the blockages at the channel mouths
       are decided by trials at global route on the frozen netlist, judged
       by the usage at the tightest cut against release 1.0's 77%, by
       overflow, wire length and the slack of the table read.
     - the outline trials with their usage maps (run record "Compact
       derivative outline trials"), and the derivative's final global and
       detailed route (run record "Compact derivative closure")
   * - DR18
     - At 62% starting utilization the die is about 4,897,400 um2 against a
       goal of 4,900,000 um2, less than one row (7,345 um2) of headroom,
       and a core rounded up to 662 rows is over the goal. Any change of
       outline that the routing trials call for would break it.
     - serious
     - The goal is 80% of release 1.0's die (4,958,000 um2), which admits
       a core of up to 665 rows at the aspect of 1.3. The core is snapped
       to whole rows and sites.
     - the goal ``die_area_um2`` of the derivative's sign-off
       configuration, and the derivative's target check (``make
       compact-check-targets``), which holds the die to at most
       4,958,000 um2
   * - DR19
     - The plan said that the derivative keeps every target of the
       statement of work, but its outline starts at about 61% against 48%,
       and it closes at 104 MHz directly instead of by a timing ECO of a
       100 MHz base.
     - serious
     - Both departures are stated as the purpose of the derivative.
       Release 1.0 stays the deliverable of the statement of work with its
       own outline, checks and ECO, and the derivative's target check holds
       the derivative to its own outline.
     - the target checks of both outlines in CI (``make check-targets`` and
       ``make compact-check-targets``), and the README's list of what the
       derivative changes
   * - DR20
     - The port table planned 16 scan chains, but 19,218 flip-flops at
       most 1,000 a chain need 20, so the south edge has 44 pins and not
       about 36.
     - minor
     - 20 chains and 44 south pins.
     - the derivative's target check of chains and pin sides, and its pin
       order check against release 1.0 (``make compact-pin-order``)
   * - DR21
     - The plan compared the derivative's clock reach of 4.4 mm with the
       5.0 mm corner of release 1.0, where no sink stood. The farthest sinks
       of release 1.0 were about 4.3 mm away, so the trunk does not get
       shorter.
     - minor
     - The comparison is corrected, and a trial clock tree is part of the
       outline trials.
     - the clock report at every corner on the derivative (``make
       compact-clock-report``) and the trial trees of the outline trials

The same review noted that the cell ceiling of the limits holds the
synthesized count alone, while the statement of work counts placed cells.
That difference stays in the pending list of the sign-off as the placed
size, and the derivative does not change it.

The specification's section on the fast speed grade was reviewed against the
statement of work before the grade's layout began. The section was fixed for
each of four findings, DR22 to DR25, and each is covered by a run or check of
the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR22
     - The plan gave the table's data registers a clock offset of 0.35 to
       0.45 ns and took release 1.0's 0.265 ns of skew as room for it. But
       0.265 + 0.35 = 0.615 ns is already over the 0.6 ns limit, and with
       the table's clock pin near the mean of a tree balanced as usual the
       skew is about 0.13 + 0.45 = 0.58 ns, 20 ps from the limit.
     - serious
     - The table's clock pin moves up the tree to the early end, its data
       registers hang on a delayed leaf below the same net, and the
       smallest offset that closes the read is used. A trial tree at 8.0 ns
       reports skew over all sinks at both corners with the derate, the
       offset, the table read and the setup and hold of the table's inputs
       before the offset is fixed.
     - the trial trees of the fast grade trials, and the grade's clock
       report at every corner (``make fast-clock-report``: skew at most
       0.6 ns over all sinks, offset stated)
   * - DR23
     - The plan quoted two derated clock-to-output figures for the label
       table (about 7.9 ns and 7.70 ns). At 7.9 ns the read has -0.14 ns
       before wire and setup. Sizing the offset from release 1.0's deficit
       of 0.26 ns also counts release 1.0's arrivals twice: with the
       registers 0.10 ns late there, an offset of 0.35 ns and 0.2 ns of
       uncommon branch, the lead grows by 0.95 x 0.55 - 1.05 x 0.2 - 0.10 =
       0.21 ns and the read ends near -0.05 ns.
     - serious
     - One figure, 7.70 ns at 0.19 ns of slew and 10 fF with the late
       derate. The offset is sized from the slow Liberty at the real slew
       and load, as (clock to output + setup + wire - 7.76 ns + 0.1 x the
       uncommon branch) / 0.95 plus 50 ps, and the paths out of the data
       registers are budgeted with the offset's late derate.
     - the sign-off setup of the table read and of the paths out of the
       table's data registers at the slow corner (run fast-r1)
   * - DR24
     - The scheduler's need of 8.04 ns came from the derivative's smaller
       outline, while the grade keeps release 1.0's, where the scheduler
       needed at most 8.02 ns (eco-r4, whose worst path was the table
       read). The decision on an RTL patch rested on the other floorplan.
     - minor
     - Both figures are quoted, and the scheduler's need is taken from a
       placed trial at 8.0 ns in release 1.0's outline before any RTL
       change is decided.
     - the placed trial and the scheduler group trial of the fast grade
       trials, with the scheduler's worst paths
   * - DR25
     - Two unmerged cells from inputs 0 and 1 to outputs 0 and 1 in one
       cell time share the single table port, so the second first beat
       leaves at cycle 9, and with eight lookups the last leaves at cycle
       15.
     - minor
     - Not a fault of the grade. It is the case of DR4, which is open.
       The grade keeps release 1.0's cycle behaviour, 8 cycles for one
       lookup per cell time and up to 15 with eight.
     - the testbench's latency test on the grade's synthesized and routed
       netlists (``make fast-netlist-bench NETLIST_STAGE=final``: 8 cycles
       for one lookup, 8 to 15 with eight lookups)

The specification's section on the functional ECO of the 104 MHz stepping
(counters cleared on read) was reviewed against the statement of work
before the change was made. The section was fixed for each of five
findings, DR26 to DR30, and each is covered by a testbench run of the
patched testbench or a run of the stepping. The review also noted that the
sign-off command's frozen check compares placement, pins and outline here
for the first time, so a start cell that the change leaves without a load
must be named under the table's exceptions, and that the change and the
timing round are counted together against the ECO revision's database.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR26
     - An output's drop counter adds one and the cells already queued when
       a reassembly queue is purged. With ``drops`` at 12 and a purge of 4
       queued cells plus the lost cell at the clear edge, the reply gets 12
       and the counter must hold 5, but a clear that forces 0 (or 0 plus
       one) loses 5 (or 4) drops. A counter at 65535 with an event at the
       clear edge stays blocked by the old stop test and reads 0 instead
       of 1.
     - serious
     - At the clear edge each counter loads that edge's own increment,
       counted from 0 and stopped at 65535. The clear selects the increment
       in place of the sum.
     - ``+test=counter_edge`` (a single drop, a purge and a breach at the
       clear edge), ``+test=counter_stop`` (the stop at the clear edge) and
       ``+test=counter_poll`` (reads add up to the events under random
       traffic), on the patched RTL; the equivalence of the routed netlist
       with the patched RTL
   * - DR27
     - The timing ECO round read the start database's parasitics, which
       hold none of the new clear nets, and repaired only setup and hold
       misses. A clear net of 2 to 3 mm driven by one decode gate then shows
       slack and is never buffered, and sign-off's slew and capacitance
       checks fail.
     - serious
     - The change buffers each clear net by repair of slew, capacitance and
       fanout on the clear nets alone, before routing. The timing round
       reads parasitics extracted from the changed routed database. The
       clear nets' slew, capacitance and slack are reported before
       sign-off.
     - the clear net report of the change stage (``make eco2``), and the
       sign-off ``electrical`` and ``slack`` checks of ``xbar_eco2``
   * - DR28
     - A counter gains at most about one event per cell time, so its stop
       at 65535 is at least 1,048,560 cycles away, 26 times the testbench
       watchdog and far beyond a run on the 79,000-cell netlist. The
       planned stop case could not run.
     - serious
     - The stop cases run on the patched RTL with the counter set a few
       counts below its stop by the testbench, and the equivalence proof
       carries them to the netlist.
     - ``+test=counter_stop`` (``make eco2-bench-stop``) on the patched
       RTL; ``make eco2-equiv`` and the sign-off ``equiv`` and ``rtl``
       checks
   * - DR29
     - The reply's data register takes the register value at the edge
       that ends phase 11, but the access strobe decoded from the same
       registers is at phase 9. A clear there, with the counter at 7 and
       one event in phase 10, reports 1, loses the 7 and reports the one
       event again in the next read.
     - minor
     - The clear edge is the edge that ends phase 11 of the execute cell
       time, where the reply takes the value.
     - ``+test=counter_edge`` (an event between phases 9 and 11 of the
       read) and ``+test=counter_poll``
   * - DR30
     - After reset the table is cleared first, the first grant comes in
       phase 7 of the first cell time, and a control cell can be sent only
       under it, so no read can execute in the first cell time after
       reset. ``ctrl_refused`` counts at the edge that ends phase 1, so it
       never has an event at the clear edge.
     - minor
     - The reset case reads a counter in the control cell sent under the
       first grant after reset. The clear-edge cases are for
       ``ingress_errors`` and ``output_drops`` alone.
     - ``+test=counter_reset``

The specification's sections on the spare cells and the metal-only change
of the stepping were reviewed against the statement of work before the
change was made. The change first planned was to the congestion handling.
Findings DR31 and DR32 replaced it with the unused-grant breach, and DR33
changed the spare grid and the stated cost of a change through a spare.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR31
     - The congestion flag is loaded with the CI bit of every arriving
       cell before that cell is admitted, so a data cell is always judged
       by its own CI bit. A control reply with the CI bit set, followed by
       a CLP packet with CI clear at an occupancy between ``thr_clp_cong``
       and ``thr_clp``, is admitted on ``xbar_eco2`` as well, so the
       planned change ("replies leave output 0's flag as it was") is not
       seen at the ports, and its cases would either pass on the old RTL
       or fail on the new one.
     - serious
     - The congestion change is dropped. The metal-only change is one
       whose outcome is seen at the ports and registers: an unused grant
       counts as a contract breach in ``ingress_errors``. Each new case
       must fail on the RTL of ``xbar_eco2``, and a case that cannot is
       named as a regression.
     - ``make eco3-bench-cases``: the five new cases fail on the RTL of
       ``xbar_eco2`` on counter values alone, and the regressions
       ``+test=unused_beats`` and ``+test=used_grant`` pass there
   * - DR32
     - Output 3 with ``thr_nrt_cell`` at 24, no CI bit set and
       ``eg3_ready`` low for 40 cell times. A 40-cell non-real-time packet
       admitted at occupancy 0 keeps all 32 slots once the reserve applies
       only under congestion, and a real-time packet then finds no free
       slot and is discarded, which sheds real-time traffic before
       non-real-time, against the required order.
     - serious
     - The reserve stays as it is on every level, and no change may
       reverse the shedding order (CLP first, then non-real-time).
     - the locked testbench's reserve cases (``+test=admission`` and the
       reserve case of ``+test=review``), which run unchanged under the
       patched testbench of ``xbar_eco3`` and pass
   * - DR33
     - With a 200 um grid anchored at the core's south-west corner and
       grid points on macros dropped, the channels between the SRAM pairs
       of outputs 2 to 5 hold no grid row. A cell at the east end of the
       channel of outputs 2 and 3 is then 837 um from the nearest cluster,
       and a change through one spare there costs about 1.0 ns, not the
       0.1 ns planned, which counted one wire leg only.
     - moderate
     - Grid points on a macro or its margin move to the nearest free place
       beyond it, and each channel between SRAM pairs gets a cluster at
       each end. The cost of a change through a spare 200 um away is
       stated as 0.4 to 0.6 ns.
     - the spare report of ``xbar_eco2`` (``make eco2-spares``: largest
       distance from a standard cell to its nearest cluster) and the
       changed-net report of ``xbar_eco3`` (slack of the changed paths)

The sign-off command's DRC takes the kit's SRAMs as black boxes, so it
does not check one macro's wells and metal against another's. The GDS of
every level was run through the kit's main and extra rules on bands cut
out around its macros, and finding DR34 changed the cell buffer column.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR34
     - Two cell buffers back to back with their north edges on one line,
       one of them mirrored. The kit's SRAMs draw n-well up to their
       outline and 0.225 um past it, and Metal2 to within 0.03 um of it,
       so the two macros break the kit's rules NW.b (n-well space,
       0.62 um) and M2.b (Metal2 space, 0.21 um) all along that edge. The
       column of four pairs stacked pair on pair has three such edges.
     - serious
     - The pairs stand 8 um apart, twice the rows' halo, so that no row is
       left between them. Any two macros stand at least 1.07 um apart
       (n-well space and the overhang on both sides).
     - ``make macro-drc`` on the GDS of each level and its failing case
       (``make macro-drc-cases``: two macros with touching north edges,
       which must show NW.b and M2.b); the target check's item
       ``macro spacing``
