Release 1.6, runs base-mdrc15 to eco3-r3
========================================

Release 1.6 sets the four pairs of cell-buffer SRAMs 8 um apart and lays
all six levels out again. Every run below is ``make`` or the sign-off
command at 8 threads (the macro DRC check at 4 jobs) on the commit named, on a build folder that started
empty this session.

Macros that touched
-------------------

In release 1.5 the four pairs of cell buffers were stacked pair on pair:
the north edge of each pair's upper macro lay on the mirrored north edge
of the next pair's lower macro, at y = 849.26, 1,418.80 and 1,988.34 um in
``xbar``. The kit's SRAMs draw n-well up to their outline and 0.225 um past
it, and Metal2 to within 0.03 um of it (read from the kit's GDS of
``RM_IHPSG13_2P_512x32_c2_bm_bist``), so each shared edge broke the kit's
rules NW.b (n-well space or notch, 0.62 um) and M2.b (Metal2 space,
0.21 um). The sign-off command's DRC takes the kit's macros as black boxes,
checking only the top's shapes and their spacing to the macros' metal, and
it passed on all six levels.

The own check ``make macro-drc`` (``flow/scripts/macro_drc.py``) cuts a
band of 6 um on either side of every macro edge out of the GDS, with
everything drawn in it, and runs the kit's runner on the bands with the
main rules and the extra rules (``ihp-sg13g2.drc`` and
``sg13g2_maximal.drc``; density left out, since a band has no density of
its own). A marker within 2 um of a cut line is counted apart as a cut
mark, since the cut makes widths and spaces of its own there; every other
marker fails the check, as do a runner error, an unfinished rule table and
a missing report. The cut lines lie 6 um from each macro edge, so the
check judges every rule whose reach from a macro edge is under 4 um, and
nothing deeper inside a macro, whose own layout is the kit's.

On the GDS of release 1.5's ``xbar``, which commit 7ec8e59 builds, the
check of commit 6f4ed96 (run base-mdrc15, 4 jobs) fails on exactly the two
rules, along the three shared edges:

::

    macro_drc: 37 tables of the main rules and the extra rules ran to their end
    macro_drc: 104,854 markers of 59 rules lie on the cut edges (per rule in .../rules.txt)
    macro_drc: rule M2.b: 3102 markers inside the bands
    macro_drc: rule NW.b: 12 markers inside the bands
    macro_drc: NW.b at (2172.310, 1988.335) to (2173.090, 1988.345) um
    FAIL macro_drc: 3114 markers of 2 rules inside the bands around 9 macros of .../xbar.gds (7.1 min)

Its failing case (``make macro-drc-cases``) stands two cell-buffer macros
from the kit's GDS back to back with their north edges touching, and must
show markers of both rules: it does, with 4 NW.b and 1,034 M2.b markers,
in 1.5 minutes.

The fix
-------

``BUFFER_PAIR_GAP = 8`` (um) now stands between the pairs: twice the rows'
halo, so that no row is left between them, and far over the two spacing
rules. The column is 4 x (2 x 219.77 + 130) + 3 x 8 = 2,302.16 um tall,
24 um more than before, and stays centred on the core; the derivative's
column keeps 105.77 um of core at each end. The target check has the new
item ``macro spacing``: any two macros at least 1.07 um apart (the n-well
space and the 0.225 um overhang on both sides). Its good case had the
label table overlapping a cell buffer by 0.04 um; the table stands one row
lower there now, and the bad case keeps the overlap and fails on the new
item.

All six levels were laid out again from the floorplan on (commit 9eb0413
and later). With the macros moved, the base route leaves -0.009 ns of hold
at the fast corner in the flow (the sign-off command reads +0.021 ns), so
the 104 MHz timing ECO round now repairs hold: it adds 1,540 hold buffers,
resizes 536 cells and moves 45, 2,121 of 80,311 cells (2.64%), where on
release 1.5's layout it changed nothing. Its legalization first shifted a
clock buffer by one site (``clkbuf_0__001455_``), which the frozen check
with the base DEF as start found; the round now locks every cell that
drives a clock net through the repairs and the legalization (5,320 cells),
and moves no clock cell. The ECO revision's frozen check had kept the
netlist (every cell and connection), which only a round that changes
nothing passes; it now starts from the base DEF and keeps ports, logic,
clock tree, pins, pin order and outline (6 of 6 items, commit 9c7f0e0).
With the two DEFs different, the command takes the base DEF as start, so
the limitation that stopped it while the round changed nothing does not
arise for this release.

Sign-off
--------

The layouts were signed off one after the other with ``--record``, with
the own checks beside them. base-r13 and compact-r3 ran on the layouts
that commit 9eb0413 builds, and fast-r3, eco-r8, eco2-r4 and eco3-r3 on
those of commit 9c7f0e0 (the ECO round's clock lock, which leaves the base
and derivative layouts as they were). eco-r7, on the ECO layout before the
clock lock, passed 29 checks and failed ``frozen`` on the new hold
buffers:

::

    fail netlist: 3074 changes: _042482_ (was sg13g2_inv_1 A=u_out5.u_egress.active$_DFFE_PP0P_.Q, is sg13g2_inv_1 A=hold107863.X), ...

Its table kept the netlist, which allows no change. With the base DEF as
start the check then found the moved clock buffer (eco-f1)::

    fail clock_tree: 1 changes: clkbuf_0__001455_ (was sg13g2_buf_16 ... at 2127.36 1152.9 R0, is sg13g2_buf_16 ... at 2126.88 1152.9 R0)

and after the clock lock it passed (eco-f2, ``PASS frozen 6 of 6 items
passed``). The whole runs:

::

    signoff run signoff/xbar.toml -j 8 --record      (base-r13)
    SIGNOFF PASS xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/xbar_eco.toml -j 8 --record      (eco-r7)
    SIGNOFF FAIL xbar_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
    signoff run signoff/xbar_compact.toml -j 8 --record      (compact-r3)
    SIGNOFF PASS xbar_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/xbar_fast.toml -j 8 --record      (fast-r3)
    SIGNOFF PASS xbar_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/xbar_eco.toml -j 8 --record      (eco-r8)
    SIGNOFF PASS xbar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/xbar_eco2.toml -j 8 --record      (eco2-r4)
    SIGNOFF PASS xbar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/xbar_eco3.toml -j 8 --record      (eco3-r3)
    SIGNOFF PASS xbar_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

================================ ========= ========= ========== ========= ========= =========
Figure                           base-r13  eco-r8    compact-r3 fast-r3   eco2-r4   eco3-r3
================================ ========= ========= ========== ========= ========= =========
period (ns)                      10        9.615     9.615      8.0       9.615     9.615
setup slack, func slow (ns)      +1.593    +1.216    +1.482     +0.135    +0.384    +0.378
hold slack, func fast (ns)       +0.021    +0.116    +0.006     +0.036    +0.119    +0.119
synthesized cells                60,690    60,690    60,725     60,689    60,920    60,874
placed cells                     80,302    81,842    79,277     80,329    84,158    84,158
wire length (m)                  6.31      6.34      6.14       6.32      6.37      6.37
power, workload (mW)             58.6      61.1      60.1       73.4      61.1      61.1
static IR drop                   0.067%    0.070%    0.046%     0.065%    0.070%    0.070%
checks passed                    29        30        29         29        30        30
================================ ========= ========= ========== ========= ========= =========

Against release 1.5 (base-r12 to eco3-r2), setup at the slow corner moved
from +1.638, +1.253, +1.361, +0.112, +0.764 and +0.716 ns to the figures
above, and hold from +0.042, +0.042, +0.055, +0.045, +0.042 and +0.042
ns. The stepping's worst path is now its clear logic (``phase[3]`` to
``u_out3.drops[2]``), which its round repairs to a margin of 0.3 ns, and
the metal-only change leaves it at +0.378 ns. The derivative's hold is
thin, +0.006 ns at the fast corner.

The mutant check of base-r13 caught 30 of 30 mutants in the first draw
and 19 of 20 in the control draw, with survivor 104 as before. No mutant
of eco2-r4 fell in the clear logic, and none of eco3-r3 in the
unused-grant term.

The macro DRC check passed on the GDS of every level, each with no marker
inside the bands and about 109,000 cut marks (main and extra rules, 6 to
8 minutes a level):

::

    PASS macro_drc: no marker inside the bands around 9 macros of build/flow/base/final/xbar.gds, 109403 on the cut edges, main and extra rules (7.3 min)
    PASS macro_drc: no marker inside the bands around 9 macros of build/flow/eco/final/xbar.gds, 109603 on the cut edges, main and extra rules (6.9 min)
    PASS macro_drc: no marker inside the bands around 9 macros of build/flow/compact/final/xbar.gds, 109303 on the cut edges, main and extra rules (7.1 min)
    PASS macro_drc: no marker inside the bands around 9 macros of build/flow/fast/final/xbar.gds, 109036 on the cut edges, main and extra rules (6.4 min)
    PASS macro_drc: no marker inside the bands around 9 macros of build/flow/eco2/final/xbar.gds, 110043 on the cut edges, main and extra rules (6.7 min)
    PASS macro_drc: no marker inside the bands around 9 macros of build/flow/eco3/final/xbar.gds, 110057 on the cut edges, main and extra rules (6.9 min)

The other own checks passed on every layout: scan shift through all 20
chains, the four-state reset run, the clock report, utilization, the
hand-off check with its cases, the ECO revision's frozen layout, the pin
order of the derivative (with its case) and of the grade, the grade's
drop-in check and the testbench on its routed netlist, the stepping's
frozen layout, change count, spare report, equivalence, stop cases and the
failing cases of its new runs, and the metal-only change's frozen layout,
change count, GDS layers, equivalence and the cases of its new runs. The
target check passed on the placed layouts of ``xbar``, ``xbar_compact``
and ``xbar_fast`` in CI, with ``macro spacing`` at 8.00 um.

The kit's extra rules then ran on the whole GDS of ``xbar``, the
derivative and ``xbar_eco3`` (runs base-extra16b, compact-extra16 and
eco3-extra16b, 862 rules, no marker; run record "Extra DRC rules").

Not run: the kit's extra rules on the whole GDS of the fast grade, the
ECO revision and the stepping (a try of four side by side ran out of
memory), density after fill, and the whole ``make signoff`` under the
release bars.

The CI run of 47482a4 on a clean clone with an empty home folder passed
26 of 26 steps in 10 minutes, beside eco3-r3.
