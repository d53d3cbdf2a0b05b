Metal-only change of the 104 MHz stepping, runs eco3-t1 to eco3-r1
===================================================================

The level ``xbar_eco3`` is the stepping ``xbar_eco2`` with an unused grant
counted as a contract breach of its ingress port, made in metal and vias
alone through the stepping's spare cells. ``make eco3`` patches a copy of
the RTL twice (the counters' patches, then the breach patches),
synthesizes it as the reference of the equivalence check, finds the
breach logic in the stepping's routed netlist (``eco/breach_query.py``),
makes the change on the stepping's final database
(``eco/metal_eco.tcl``) and writes the GDS and views into
``build/flow/eco3``. The specification's section "Spare cells and a
metal-only change" gives the method. This record gives the runs that
decided it. Every run here ran at 8 threads on the working tree.

Query
-----

The query simulates each port's breach cone (the breach flag and the 16
error counter bits, 17 sinks) with 8,192 random vectors and finds exactly
one comparison gate a port, an ``sg13g2_xnor2_1`` with the valid flag on
pin A in all eight. With that pin taking ``valid | (beat0 & granted)`` the
breach flag's next value equals the new breach, and 6 to 10 of the 17
sinks change, each only where a grant of beat 0 went unused. The plan::

   breach query: port 0: gate _067223_ sg13g2_xnor2_1 pin A (was _024081_), cluster spare_028 at 93 um, and-or-invert
   breach query: port 1: gate _067245_ sg13g2_xnor2_1 pin A (was net101770), cluster spare_028 at 51 um, two-nand
   breach query: port 2: gate _067274_ sg13g2_xnor2_1 pin A (was _024052_), cluster spare_027 at 148 um, and-or-invert
   breach query: port 3: gate _043698_ sg13g2_xnor2_1 pin A (was _003342_), cluster spare_041 at 85 um, and-or-invert
   breach query: port 4: gate _043716_ sg13g2_xnor2_1 pin A (was _002917_), cluster spare_041 at 113 um, two-nand
   breach query: port 5: gate _067335_ sg13g2_xnor2_1 pin A (was net108301), cluster spare_027 at 156 um, two-nand
   breach query: port 6: gate remap110984 sg13g2_xnor2_1 pin A (was net101776), cluster spare_014 at 233 um, and-or-invert
   breach query: port 7: gate _067395_ sg13g2_xnor2_1 pin A (was net104508), cluster spare_040 at 222 um, and-or-invert
   breach query: 72 edits in build/flow/eco3/query/breach_plan.txt

(lines shortened here). The query's failing case runs it on the changed
netlist, where no gate compares the cell with the valid flag alone any
more, and it fails as it should: ``FAIL breach query: port 0: 0 gates
compare the cell with the valid flag``.

Route
-----

eco3-t1 held every net but the 50 that the change touches, as special
wiring for the route, the way the stepping's change holds them. The
change itself added, removed, moved and resized nothing (``eco3: change:
0 cells added or changed, 0 removed``), but the route kept two Metal2
spacing faults from its first optimization iteration on, and still had
them after 23 iterations, when it was stopped. The spare cells were placed
before the stepping's route, and that route ran its wires over their then
unused pins on Metal1 and Metal2; held, those wires leave the new
connections no room at the pins.

eco3-r1 frees the nets with Metal1 or Metal2 wire (or Via1 and Via2)
within 1 um of a cell whose pins move, the rule of the stepping's change
with "cell whose pins move" in place of "new cell". The change stage::

   eco3: 310478 cells, fill included
   eco3: 72 edits, 50 nets touched
   eco3: change: 0 cells added or changed, 0 removed
   eco3: 24 cells with moved pins
   eco3: 80393 nets held, 83 nets beside changed cells free to move
   eco3: routing: 0 cells added or changed, 0 removed
   eco3: antenna violations 0
   eco3: router violations 0
   eco3: setup_slow_wns_ns 1.163
   eco3: hold_slow_wns_ns 0.286
   eco3: hold_fast_wns_ns 0.066

The route closed at once. Of the 83 free nets the router moved 4:

- ``clknet_leaf_20_clock_west_net_1`` (clock leaf net)
- ``clknet_leaf_571_clock_trunk_net_1`` (clock leaf net)
- ``scan_en_tree_1759``
- ``u_out1.drops\[14\]``

Their pins and cells are unchanged. The clock report of the changed
layout is below. No antenna diode and no buffer was added; the change
stage has no timing round, since a round may add or resize cells.

Changed nets
------------

The change stage extracts the changed database at both corners and
reports each of the 34 changed nets (``changed_nets.rpt``; the tie nets
that the spares' inputs left are not listed). Worst of each column::

   eco3: changed_nets_cap_slow 0.1854
   eco3: changed_nets_cap_fast 0.1584
   eco3: changed_nets_slew_max 1.167854
   eco3: changed_nets_slew_min 0.333286
   eco3: changed_nets_setup_slow 1.163
   eco3: changed_nets_hold_slow 0.824
   eco3: changed_nets_hold_fast 0.266

The worst setup path now runs through the beat 0 decode net that feeds
ports 0 and 1 (``net110653``), and it is the design's worst path at the
slow corner (+1.163 ns, from +1.289 ns in the stepping). The largest slews
are on the tapped nets that gained a long leg to a spare 220 um away
(``net104508``, the valid flag of port 7, 1.168 ns and 0.185 pF; the beat
0 decode net ``_026090_`` that serves ports 2 to 7, 1.150 ns and 0.184 pF),
under the Liberty limit of 2.507 ns. A nearer spare or a spare buffer
would be the fix if one of them failed; none does.

Count, layers and equivalence
-----------------------------

``make eco3-count`` against the stepping's final DEF, fill included::

   count changes: start instances 310478
   count changes: added 0
   count changes: removed 0
   count changes: resized 0
   count changes: moved 0
   count changes: nets with new or changed pins 50
   count changes: nets with the same pins and new wiring 4
   count changes: nets rerouted 54
   count changes: spare cells used 16
   count changes: spare used sg13g2_a21oi_2 5
   count changes: spare used sg13g2_inv_2 5
   count changes: spare used sg13g2_nand2_2 6
   count changes: other cells with a changed pin 8

Its failing case moves one fill cell by one site and must fail, and does
(``FAIL count changes: 0.00% of the start instances changed, over 0%``;
one cell in 310,478 rounds to 0.00%).

``make eco3-masks`` compares the two GDS files layer by layer::

   gds layers: masks to remake: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   gds layers: cells whose placements differ and hold base layers: 0
   gds layers: 9 layers differ, all metal or via

TopMetal1, TopMetal2 and their vias, and every base layer, are the same.
Its failing case compares the ECO revision's GDS with the stepping's,
whose cells differ, and fails as it should (``FAIL gds layers: 29
differences outside the metal and via layers``).

Equivalence of the routed netlist with the twice-patched RTL (``make
eco3-equiv``): ``Verdict: EQUIVALENT (exit 0)``.

Own checks
----------

``make eco3-own-checks`` passed: frozen layout against the stepping
(outline, 772 pins in order, 9 macros, grid), the change count and the
layer comparison with their failing cases, the query's failing case, scan
shift through the 20 chains of up to 961 flip-flops (2,883 shift edges),
the four-state reset run of the twice-patched RTL, the hand-off check (LEF
against the DEF, both SDCs timed alone: +1.163 ns setup, +0.238 ns hold)
and the clock report.

Picture
-------

``runs/xbar_eco3_change.png`` (``make eco3-picture``) shows the part of the
core that the change reaches, west of the label table (dark grey): the 16
spare cells used and the 8 rewired gates in red, the spare cells left
unused in green, the 50 nets with new or changed pins in blue and the 4
nets moved by the router in orange.

Sign-off
--------

A whole run of ``signoff/xbar_eco3.toml`` with ``--record`` was started
twice before it ended. The first start, in a session that a machine stop
cut off, had passed every check that had ended when the machine stopped;
it gave no verdict and is not in the runs table. eco3-p1, ``signoff run
signoff/xbar_eco3.toml -j 8 --record`` at commit 4333e0c, ran beside the
kit's extra DRC rules on the GDS of ``xbar_eco2`` and ``xbar_eco3`` (runs
eco2s-extra and eco3-extra, six KLayout processes of up to 5 GB each).
After 23 checks had passed, lock to power, the kernel's out-of-memory
killer stopped its main process (10.7 GB), and it gave no verdict. The
machine has 47 GB; the sign-off run alone peaked at 23.7 GB. eco3-r1 is the
same command at the same commit, started again once the extra runs were in
their last parts, and it ran in 24 minutes::

   PASS  structure    6 of 6 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  bench        15 of 15 items passed, 391 s
   PASS  slack        39 of 39 items passed, 394 s
   PASS  frozen       7 of 7 items passed, 421 s
   PASS  lvs          11 of 11 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1420 s
   SIGNOFF PASS xbar_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check, from the stepping's final DEF, counts 0 cells added,
removed, resized or moved and 54 nets rerouted, with ports, pins, pin
order, outline, clock tree, placement and base layers kept (7 of 7 items,
no exception). The worst setup path at the slow corner is now a breach
counter's, ``phase[1]`` to ``u_ig4.errors[0]``, +1.235 ns (the stepping's
worst was +1.293 ns); the flow's own +1.163 ns above takes 0.3 ns of
uncertainty where the limits ask 0.289 ns, and its own extraction. Setup
at the fast corner is +3.529 ns over the design (the change stage reports
the changed nets' setup at the slow corner alone, and +3.516 ns over the
design at the fast one). Hold is +0.050 ns at the fast corner, on the same
ingress data path as in the stepping.

The synthesized count of 62,364 is that of the twice-patched RTL's own
synthesis, the reference of the equivalence check. A fresh synthesis maps
the logic differently across the whole design (926 more ``inv_1``, 514 more
``nand2_1``, 347 fewer ``a21oi_1`` than the counters' reference); the
layout keeps every cell of the stepping, and the netlist only serves the
proof.

================================== ================ ================
Figure                             eco2-r2          eco3-r1
================================== ================ ================
worst setup, sign-off, slow        +1.293 ns        +1.235 ns
worst setup, sign-off, fast        --               +3.529 ns
worst hold, sign-off, fast         +0.050 ns        +0.050 ns
changed instances                  2,356 (2.98%),   0, against
                                   against eco-r4   eco2-r2
nets rerouted (sign-off)           1,774            54
spare cells used                   0                16
placed cells                       81,356           81,356
cell area                          1.848 mm2        1.848 mm2
synthesized cells (reference)      60,609           62,364
power, workload                    60.3 mW          60.3 mW
static IR drop                     0.061%           0.061%
wire length                        6.24 m           6.24 m
clock skew (sign-off)              --               0.240 ns
port register spread, slow         --               0.149 ns
DRC markers                        0                0
extra DRC rules                    no marker        no marker
                                   (eco2s-extra)    (eco3-extra)
sign-off checks passed             30               30
sign-off run time                  65 min           24 min
================================== ================ ================

eco2-r2's fast-corner setup, skew and port spread were not copied into its
record, so they are left out here. eco2-r2 ran beside two other runs and
eco3-r1 alone, hence the run times. The project's own checks on the same
layout are those above (``make eco3-own-checks``, ``make eco3-equiv``).
