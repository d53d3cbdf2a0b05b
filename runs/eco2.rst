Functional ECO of the 104 MHz stepping, runs eco2-t1 to eco2-r2
===============================================================

The level ``xbar_eco2`` is the ECO revision with its 17 status counters
cleared on read. ``make eco2`` patches a copy of the frozen RTL, runs the
change (``eco/functional_eco.tcl``) on the final database of the ECO
revision (run eco-r4, 79,009 instances), runs the timing round on the
changed database with its own extracted parasitics, and writes the GDS and
views into ``build/flow/eco2``. The specification's section "Functional
ECO: counters cleared on read" gives the method. This record gives the
runs that decided it.

Trials of the change
--------------------

The trials ran on the working tree, each on the same start database, and
each took well under ten minutes.

eco2-t1 tapped the decode straight from the register outputs and let the
router work round the existing wires. Five register outputs went over the
Liberty fanout limit of 8 (``RSZ-9473 ... such as
u_ctrl.address\[1\]$_DFFE_PP_/Q``), among them all four phase registers,
whose outputs already had 8 loads. The repair of the clear nets moved one
start inverter (``_066527_``) by one site while it legalized its buffers,
and the router moved the wires of 201 other nets, six of them clock leaf
nets. The fixes: each tapped output takes one load from the net with the
most room, a buffered copy where the output is full; the end of phase 11
comes from the state register's next value in place of the phase
registers; the start cells stay locked through the repair too; and a
check after each step stops the run if a start cell moved. That check
stopped the next run at the repair, before the start cells were locked
there too (``eco2: repair changed start cells: {_066527_ sg13g2_inv_1
666720 1273860 R0 -> sg13g2_inv_1 666240 1273860 R0}``).

eco2-t2 held every other net's wire as special wiring for the route. The
route did not close: 345 faults remained (236 shorts, 104 spacing, 5 cut
shorts), most of them between a new cell's pins and a held wire that ran
over the cell's site on Metal1 or Metal2. eco2-t3 left free every net with
a wire over a new cell, which freed 1,189 nets, and held the rest. It
closed, but the router's own count at the end of the route was 676,937
cut shorts, each between a held net's copy and its own wire, and the route
took 6.8 minutes. eco2-t4 frees only nets with wire on Metal1 or Metal2
(or Via1 and Via2) within 1 um of a new cell (777 nets), and detaches each
held net's own wire while its copy stands in. It closed with no fault in
4.2 minutes, and the router moved 161 of the free nets, 12 of them clock
leaf nets. eco2-t5 held the clock nets as well: 22 faults remained after
19 minutes, so clock leaf nets stay free to move where they cross a new
cell.

Change and round
----------------

eco2-p1 ran ``make eco2`` with the settings of eco2-t4. Its sign-off run
stopped in ``equiv`` and ``structure``, because each new cell and its
output net had one name, which the sign-off command's netlist reader
refuses (``Cannot add cell \eco2_address_0_high because a signal with the
same name was already created``). eco2-p2 names the output nets with the
suffix ``_out``; its sign-off run of the logic, timing, layout and deck
groups passed all 23 checks. The change stage::

   eco2: 326 cells added for the change
   eco2: legalization: 0 start cells changed, 0 removed
   eco2: repair: 0 start cells changed, 0 removed
   eco2: 744 nets routed again
   eco2: 78566 nets held, 777 nets beside new cells free to move
   eco2: routing: 0 start cells changed, 0 removed
   eco2: antenna violations 0
   eco2: router violations 0
   eco2: setup_slow_wns_ns 1.356
   eco2: hold_fast_wns_ns 0.066

The repair put 56 buffers on the 17 clear nets (``RSZ-0038 Inserted 56
buffers in 17 nets``). The round then found no setup or hold miss on the
parasitics extracted after the change (``eco: setup 1.356 ns at slow, hold
0.066 ns``) and changed no cell.

``make eco2-count`` counts both steps against the ECO revision's final
DEF:

=========== ========================= ============ ====== =======
Step        Change                    Kind         Count  Share
=========== ========================= ============ ====== =======
change      added                     logic gate   250
change      added                     multiplexer  64
change      added                     buffer       56
change      added                     inverter     12
round       any                       any          0
both        added                     any          382    0.48%
both        removed, resized, moved   any          0      0%
=========== ========================= ============ ====== =======

The limit is 4% of 79,009, that is 3,160 instances. The count's failing
case (``make eco2-count-cases``) moves 3,200 start cells of the routed DEF
by one site and must fail, and does: ``FAIL count changes: 4.53% of the
start instances changed, over 4%``. Of the 905 nets whose
wiring differs from the start, 744 gained or lost a pin and 161 were moved
by the router beside a new cell. The sign-off command counts 904 rerouted
nets (``nets_rerouted``).

Clear nets
----------

The clear nets' report of the change stage (``clear_nets_eco2.rpt``),
worst of the 17 trees, each from its decode gate through its buffers::

   eco2: clear_nets_cap_slow 0.1065
   eco2: clear_nets_cap_fast 0.0913
   eco2: clear_nets_slew_max 0.351184
   eco2: clear_nets_slew_min 0.110756
   eco2: clear_nets_setup_slow 1.499
   eco2: clear_nets_hold_slow 1.372
   eco2: clear_nets_hold_fast 0.482

The worst clear path starts at ``phase[0]``, runs 3.9 ns through the
buffered phase decode of the state register's next value, 1.9 ns through
the clear decode and 0.7 ns through three clear buffers into the
multiplexer of ``u_ig4.errors[0]``, and meets the slow corner with
+1.499 ns.

Sign-off
--------

eco2-r1 is the whole run of ``signoff/xbar_eco2.toml`` with ``--record``
(``signoff run signoff/xbar_eco2.toml -j 8 --record``), on a working tree
whose inputs equal commit 7785b75, in 47 minutes::

   PASS  bench        15 of 15 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  frozen       6 of 6 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 1819 s
   PASS  lvs          11 of 11 items passed, 2186 s
   SIGNOFF PASS xbar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are written to ``runs/signoff.csv``. The frozen check starts
from the ECO revision's final DEF and keeps ports, pins, pin order,
outline, clock tree and placement with no exception; it counts 382 cells
added and 904 nets rerouted.

Results
-------

=================================== ============= =============
Figure                              eco-r4        eco2-r1
=================================== ============= =============
worst setup, sign-off, slow         +1.294 ns     +1.294 ns
worst hold, sign-off, fast          +0.050 ns     +0.050 ns
clear nets, worst setup slack       --            +1.499 ns
clear nets, worst hold slack, fast  --            +0.482 ns
clear nets, worst slew, slow        --            0.351 ns
clear nets, largest net, slow       --            0.107 pF
changed instances                   0             382 added (0.48%)
nets rerouted                       0             904
placed cells                        79,000        79,382
power, workload                     60.3 mW       60.3 mW
static IR drop                      0.061%        0.061%
wire length                         6.20 m        6.22 m
clock insertion, slow (own report)  2.161 ns      2.160 ns
clock skew, slow (own report)       0.265 ns      0.265 ns
DRC markers                         0             0
flow and sign-off run time          47 min        53 min
=================================== ============= =============

The sign-off figures of eco2-r1 equal those of eco2-p2 to the last digit.
The worst setup path of ``xbar_eco2`` is still the label table read of
the ECO revision. Equivalence of the routed netlist with the patched RTL
(``make eco2-equiv``): ``Verdict: EQUIVALENT (exit 0)``. The project's own
checks on the routed layout pass: frozen layout against the ECO revision
(outline, 772 pins in order, 9 macros, grid), scan shift through the 20
chains, the four-state reset run of the patched RTL, the clock report at
three corners and the hand-off check.

Release 1.0 unchanged
---------------------

The change ran again after an unused list was taken out of its script and
wrote the same final DEF byte for byte (sha256 804353f6...), so the change
repeats exactly at 8 threads. The change only reads the ECO revision's
database. The timing round's
place listing moved into ``eco/cell_places.tcl``, so the rounds of the ECO
revision and of the fast grade ran again. The ECO revision's final DEF is
equal byte for byte to that of release 1.2 (sha256 85dd05f6...). The
grade's round wrote the same database, so its final, GDS and views stages
kept their keys and its final DEF is still 8b05aaec... (GDS digest
af8aa9e4...). The other stages of release 1.0, the derivative and the
grade did not run, since none of their inputs changed. The whole release
run rebuilds all five levels from an empty build folder (record "Release
1.3").

Extra DRC rules and what was not run
------------------------------------

The kit's extra DRC rules ran once on the GDS of ``xbar_eco2`` (digest
``ee975d7a...``), with its own output folder and in the background from
early in the session: 862 rules, no marker, 112 minutes (run eco2-extra,
record "Extra DRC rules"). Density after fill was not run. The whole
``make signoff`` of release 1.3, which rebuilds the stepping with the
other four levels from a clean checkout, has not run (record "Release
notes").

Spare cells, runs eco2-s1 to eco2-r2
------------------------------------

Before its base masks the stepping gets a set of spare cells, so that a
later change of function can be made in metal alone (record "Metal-only
change of the 104 MHz stepping"). The change script places them after the
counters' change and before the route (``eco/spare_cells.tcl``), with
every start cell and every cell of the change locked, and stops if one of
them moves. The specification's section "Spare cells and a metal-only
change" gives the set, the grid and the counts. The runs were made on
the working tree at 8 threads.

eco2-s1 named each tie cell's net like the cell (``spare_000_tie_0``). The
sign-off command's netlist reader refuses a net and a cell of one name, as
in eco2-p1, so the tie nets are now ``spare_NNN_low_K``. eco2-s2 routed
with 209 faults: the search for held wires over a new cell looked only in
the bin of a wire's first corner, so long Metal1 and Metal2 wires that
crossed a spare in their middle stayed held. The search now covers every
bin that a wire spans. eco2-s3 placed the set and routed clean::

   spare: 154 grid points and 8 channel ends, 0 dropped with no free place, 12 with no cell within 200 um, 9 dropped within 50 um of another
   spare: 141 clusters of 11 cells
   eco2: spare cells: 1974 placed, 0 cells of the start or the change moved
   eco2: antenna violations 0
   eco2: router violations 0
   eco2: setup_slow_wns_ns 1.289
   eco2: hold_fast_wns_ns 0.066

(first line shortened). ``make eco2-spares`` on the final DEF::

   spare report: clusters 141
   spare report: spare cells 1974
   spare report: standard cells served 79382
   spare report: largest distance to a cluster 207.5 um, cell output97320 at (11.0, 2821.8), cluster spare_021
   spare report: distance at the 99th percentile 184.2 um
   spare report: distance at the median 95.2 um
   spare report: largest spread of a cluster 41.2 um, spare_004

================================ ========
Region                           Clusters
================================ ========
centre                           12
channel of outputs 0 and 1       9
channel of outputs 2 and 3       8
channel of outputs 4 and 5       8
channel of outputs 6 and 7       8
north                            15
north-east                       4
east                             2
south-east                       5
south                            15
south-west                       20
west                             16
north-west                       19
================================ ========

By kind: 282 each of ``sg13g2_inv_2``, ``sg13g2_nand2_2`` and
``sg13g2_nor2_2``; 141 each of ``sg13g2_buf_2``, ``sg13g2_a21oi_2``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_2`` and ``sg13g2_xor2_1``; 423
``sg13g2_tielo``. The channel clusters are more than two a channel because
grid points on an SRAM moved into the nearest channel. The farthest cell
is an output buffer at the core's north-west corner, beyond the last row
of tiles. ``runs/xbar_eco2_spares.png`` (``make eco2-spares-picture``)
shows the whole core: standard cells light grey, macros dark grey, the
counters' change red and the spare clusters green.

The router had more to move than in eco2-r1: 3,032 nets had Metal1 or
Metal2 wire within 1 um of a new cell and were left free, and it moved 607
of them (161 in eco2-r1). The count against eco-r4's final DEF
(``make eco2-count``)::

   count changes: changed instances 2356
   count changes: changed_pct 2.98
   count changes: added 2356
   count changes: removed 0
   count changes: resized 0
   count changes: moved 0
   count changes: nets with new or changed pins 1167
   count changes: nets with the same pins and new wiring 607
   count changes: nets rerouted 1774

that is the 382 cells of the counters' change and 1,974 spare cells,
2.98% of 79,009 against the limit of 4%. The timing round changed no cell.

Sign-off with the spare cells. The spare cells' inputs are tied low, so
their outputs are constant and open. The sign-off command's structure
check passes with them and raises no finding, and a configuration that
allowed ``constant_output`` on ``spare_*`` failed its check with "names
that match no finding", so the configuration lists the spare cells in a
comment with the reason instead. eco2-r2 is the whole run of
``signoff/xbar_eco2.toml`` with ``--record`` (``signoff run
signoff/xbar_eco2.toml -j 6 --record``), on a working tree whose stepping
inputs equal commit d94d4a7::

   PASS  structure    6 of 6 items passed, 234 s
   PASS  bench        15 of 15 items passed, 623 s
   PASS  slack        39 of 39 items passed, 996 s
   PASS  frozen       6 of 6 items passed, 1139 s
   PASS  equiv        6 of 6 items passed, 1572 s
   PASS  lvs          11 of 11 items passed, 3054 s
   PASS  mutants      2 of 2 items passed, 3831 s
   PASS  drc          3 of 3 items passed, 3900 s
   SIGNOFF PASS xbar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

It took 65 minutes, beside the release run of release 1.3 and the change
of ``xbar_eco3``. The frozen check counts 2,356 cells added, 0 removed,
resized or moved, and 1,774 nets rerouted, against eco-r4's final DEF with
ports, pins, pin order, outline, clock tree and placement kept.

================================== ============= =============
Figure                             eco2-r1       eco2-r2
================================== ============= =============
worst setup, sign-off, slow        +1.294 ns     +1.293 ns
worst hold, sign-off, fast         +0.050 ns     +0.050 ns
changed instances against eco-r4   382 (0.48%)   2,356 (2.98%)
nets rerouted (sign-off)           904           1,774
placed cells                       79,382        81,356
cell area                          1.827 mm2     1.848 mm2
power, workload                    60.3 mW       60.3 mW
static IR drop                     0.061%        0.061%
wire length                        6.22 m        6.24 m
DRC markers                        0             0
sign-off checks passed             30            30
sign-off run time                  47 min        65 min
================================== ============= =============

The figures of eco2-r1 stay as those of the stepping without spare cells
(release 1.3). The project's own checks on eco2-r2's layout passed: frozen
layout against the ECO revision, the change count with its failing case,
the spare report, scan shift through the 20 chains, the four-state reset
run, the clock report (slow insertion 2.161 ns, skew 0.265 ns) and the
hand-off check; equivalence of the routed netlist with the patched RTL:
``Verdict: EQUIVALENT (exit 0)``. The kit's extra DRC rules ran on the GDS
without spare cells (eco2-extra), not on this one.
