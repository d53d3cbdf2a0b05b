Functional ECO of the 104 MHz stepping, runs eco2-t1 to eco2-r1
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
