Base clock tree and routing, runs base-r1 and base-r2
=====================================================

Both runs carry the placed design of base-p2 through the clock tree,
global and detailed routing, antenna repair, fill and the GDS merge at
10 ns.

Clock tree
----------

The trunk follows the plan: a root buffer at the south-west ``clk`` pin
and two large buffers on the straight line to the die centre
(560.6, 714.4 um and 1,092.0, 1,417.5 um), with an early branch that feeds
the 664 registers of the west column. The tree builder works below the
trunk with clusters of at most eight, and the 1,428 upper clock nets are
routed on Metal4 and Metal5 at double width and spacing. The builder
balanced the branch against the trunk to within 6 ps of mean arrival
(2.175 ns against 2.181 ns).

Two attempts before the kept one failed. Listing the trunk ends together
with the 800 gated nets for the tree builder left the gated branches
unbalanced, with 1.15 ns of skew and 2.97 ns of insertion delay. Seven
trunk buffers 400 um apart then pushed the insertion delay to 3.08 ns;
three buffers about 1,300 um apart brought it to 2.2 ns. The repairs also
moved the trunk buffers until they were fixed in place.

base-r1
-------

Hold into the SRAMs was repaired only after the tree, on placement wires.
The routed wires read that hold about 0.4 ns worse, and the whole
sign-off run of this layout failed hold at every corner::

   fail hold/func/fast_1p32V_m40C: -0.063123 ns (at least 0),
        u_switch.leg_data[170]$_DFF_P_/Q to u_out5.u_buffer.g_512.u_macro/A_DIN[10];
        23 of 38995 endpoints miss, by 0.3867 ns in all

The same run passed lock, design, size, structure, bench, crossings,
coverage, antenna, equivalence, grid, placement, parasitics, electrical,
corners, rtl, gatesim, lvs, ir and mutants before it was stopped in the
DRC's extra rules, which had run for 40 minutes on one core each.

Fix: hold is repaired again at global route with the same SRAM margin,
and the extra SRAM hold uncertainty is taken off after each repair so
that the reports that follow are true.

base-r2
-------

========================== ============ ============
Figure (after routing)     slow         fast
========================== ============ ============
insertion delay (ns)       1.694-2.184  0.690-0.909
skew, 5% derates (ns)      0.490        0.219
setup WNS (ns)             +1.715       +3.606
hold WNS (ns)              +0.261       +0.072
========================== ============ ============

Global routing leaves no edge over its real track count. With the layer
adjustments of 0.45, 0.35 and 0.1 on Metal2, Metal3 and above, 3 gcell
edges in the crossbar column near x = 590 um stay over the adjusted
capacity; the plan's 0.65 and 0.5 left about 90. The router reports no DRC
marker and the antenna check none, with 6 diodes. The design has 77,331
instances (236,599 fill cells besides) and 3.12 mm2 of area, macros
included. The partial sign-off run on this layout (slack, clocks,
electrical) passed with 1.641 ns of setup and 0.029 ns of hold slack and
a port-register spread of 0.104 ns.
