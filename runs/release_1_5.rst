Release 1.5, runs base-p9 to eco3-r2
====================================

Release 1.5 lays every level out again from one RTL change: an output
module no longer takes a cell of another flow for a second open packet
once the input has sent the end-of-packet cell of a truncated packet
(Interface page, "Packets, admission and queues"). All six levels carry
the output module, so the base layout, the compact derivative and the fast
grade were built anew from synthesis, and the timing ECO, the stepping's
functional ECO with its spare cells and the metal-only change ran again on
the new databases. Every run below is ``make`` at 8 threads on the commit
named, on a build folder that started empty this session.

The lost end mark
-----------------

An unmerged packet that had linked cells and then lost its end-of-packet
cell stayed open, and every cell of another flow on the same input, output
and class was discarded as a second open packet. The new case ``lost_end``
of the ``review`` run fails on the previous output module:

::

    ERROR cycle 5981: non-real-time, above thr_nrt_cell, packets of flow 41: 0 of 20 cells left, expected 20
    ERROR cycle 19257: real-time, no free slot, packets of flow 41: 0 of 19 cells left, expected 19
    ERROR cycle 32629: non-real-time, no free slot, packets of flow 41: 0 of 20 cells left, expected 20
    [40000] lost_end: 0 matches and 121 cells checked, 0 control cells, 34 errors
    BENCH FAIL

The first mend gave each packet state a bit set by its input's last
end-of-packet cell, and a cell of another flow opened a packet in place of
a state that owed its end mark with that bit set. It grew the design by
128 flip-flops (61,035 synthesized cells against 60,386), and with the
outline frozen the CI target check then read a starting utilization of
49.2% against 48% +/- 1, on the base layout and on the fast grade. The
layouts and sign-off run base-r10 of that version are kept in the table
below, but not released.

The bit is not needed. The open flag now clears at every end-of-packet
cell of the input, and a state that closed while discarding after linked
cells (discard and sent both set, which no other closing leaves) still
owes its end mark and stays live for its own flow, in the match and in the
packet status. The behaviour is the same, and every bench run passes on
both versions. Synthesis gives 60,699 cells and 19,218 registers, and the
target check reads 48.97% (2,983,036 of 6,092,238 um2).

Extraction
----------

The first layouts of the new RTL (base-p9, fast-p3) met timing in the
flow. The fast grade then missed hold in the sign-off command's
``--only slack`` run (fast-q1):

::

    fail hold/func/fast_1p32V_m40C: -0.026275 ns (at least 0), ig0_data[26] to u_ig0.data_q[26]$_DFF_P_/D; 5 of 39951 endpoints miss, by 0.09107 ns in all

The flow's own timing of the same path was +0.08 ns. Sign-off's SPEF read
into the router's timer gave -0.026 ns, so the difference lay in the
extraction, not in the timer. The router's extraction of its own database
gave the clock trunk's wide wires about 30% less resistance than
OpenROAD's extraction of the DEF, with the same rules:

=================================== ============ ============
``clock_trunk_net_0``, fast corner  Flow, before Sign-off
=================================== ============ ============
resistance, sum of segments         319 ohm      992 ohm
capacitance                         0.161 pF     0.137 pF
``clock_trunk_0`` delay             0.09 ns      0.14 ns
=================================== ============ ============

(the flow's 319 ohm rose to 715 ohm once the vias had the technology
LEF's 20 ohm in place of the platform RC script's 2 ohm, which was not
enough). The trunk reached the ingress port registers 0.2 ns after the
register that the port budgets count from, against 0.1 ns in the flow.
The flow now extracts the DEF in OpenROAD with the LEF's cut resistances
for the route stage, the ECO rounds and the hand-off views. The grade's
route stage then saw the hold misses, and its round repaired them (fast-p4):

=================== ================= =================
fast grade          flow (route ECO)  sign-off ``slack``
=================== ================= =================
setup, slow         +0.101 ns         +0.111 ns (fast-q3)
hold, fast          +0.137 ns         +0.135 ns (fast-q3)
=================== ================= =================

The round added 1,983 hold buffers at the flow's hold margin of 0.1 ns
and resized 343 cells. On the grade's final layout (see "Sign-off") the
route stage's own hold repair, now on the same extraction, left +0.050 ns,
and the round only resized 3 cells for setup.

The stepping and the metal-only change
--------------------------------------

The scripts of both changes ran on the new databases, and each met a
netlist that differed from the one it was written on:

- The functional ECO found the output net of ``u_ctrl.state[2]`` at the
  fanout limit of 8 with no buffer copy (eco2-t6). Such a net now gives its
  scan-in load to a new buffer, which also feeds the clear logic.
- Its route left one Metal2 spacing fault and three antenna faults of
  ratios 200.5 to 370.8 (eco2-t7). Mend rounds follow the route now, with
  diodes beside the gates while every placed cell is locked; the second
  round was clean.
- The metal-only change tapped beat-0 nets with 0.05 ns of setup slack,
  which fell to -0.651 ns under their new wires, and left one spacing and
  one antenna fault (eco3-t2). A net slack stage now gives the query the
  setup slack of every net of the stepping, and the query taps the
  nearest net with 2 ns, also among the nets outside the ports' cones that
  decode beat 0 from the phase registers; mend rounds with metal bridges
  follow the route. A port with no net of 2 ns takes the one with the
  most slack (port 0's only grant net had 1.57 ns on that layout).
- The route was then clean, but setup was -0.081 ns (eco3-t4) on the
  stepping's clear logic, which ends behind the control unit's next-state
  logic (``phase[0]`` to ``u_out7.drops[1]``) and which the stepping's
  round had left at +0.015 ns. That round now repairs to a setup margin of
  0.3 ns: it resized 4 cells and ended at +0.411 ns (eco2-p3), and the
  metal-only change then met +0.396 ns with no cell added, removed,
  resized or moved (eco3-p2).
- On the layouts of the re-encoded output module (see above) the
  stepping's change routed clean at once, and its round found +0.763 ns
  and changed nothing. The stepping's netlist there has two copies of
  port 0's comparison gate (``_045760_`` and ``_073719_``, both
  ``sg13g2_xnor2_1`` on the same inputs), and the query stopped on "2
  gates compare the cell with the valid flag" (eco3-t5). The query now
  moves the valid pin of every copy and checks the change with all of them
  changed by simulation. The plan then had 82 edits, and the metal-only
  change routed clean at the first pass with +0.715 ns of setup and
  +0.030 ns of hold in the flow; its changed nets keep +1.009 ns. Port 6's
  only grant net, with 1.976 ns, is the one tapped net below 2 ns.

The sign-off ``frozen`` check was tried again on ``xbar_eco``, whose round
changed no cell again: ``error run: frozen.start is the final layout
itself`` (signoff 1.6d), so ``eco/frozen_layout.py`` still holds its
layout.

Sign-off
--------

The layouts of commit f249ed3 (the output module without its own end bit,
the extraction, and the stepping's and the metal-only change's scripts of
this round) were signed off one after the other with ``--record``, with
the own checks between them. base-r12 ran beside the last rebuild of the
metal-only change and a CI run, fast-r2 beside the pictures, and eco3-r2
beside the metal-only change's own checks and a CI run:

::

    signoff run signoff/xbar.toml -j 8 --record      (base-r12)
    SIGNOFF PASS xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/xbar_eco.toml -j 8 --record      (eco-r6)
    SIGNOFF PASS xbar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/xbar_compact.toml -j 8 --record      (compact-r2)
    SIGNOFF PASS xbar_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/xbar_fast.toml -j 8 --record      (fast-r2)
    SIGNOFF PASS xbar_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/xbar_eco2.toml -j 8 --record      (eco2-r3)
    SIGNOFF PASS xbar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/xbar_eco3.toml -j 8 --record      (eco3-r2)
    SIGNOFF PASS xbar_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

================================ ========= ========= ========== ========= ========= =========
Figure                           base-r12  eco-r6    compact-r2 fast-r2   eco2-r3   eco3-r2
================================ ========= ========= ========== ========= ========= =========
period (ns)                      10        9.615     9.615      8.0       9.615     9.615
setup slack, func slow (ns)      +1.638    +1.253    +1.361     +0.112    +0.764    +0.716
hold slack, func fast (ns)       +0.042    +0.042    +0.055     +0.045    +0.042    +0.042
synthesized cells                60,690    60,690    60,725     60,689    60,920    60,874
placed cells                     79,353    79,353    79,433     79,966    81,654    81,654
wire length (m)                  6.26      6.26      6.11       6.28      6.29      6.30
power, workload (mW)             58.2      60.5      60.4       72.5      60.5      60.6
static IR drop                   0.049%    0.050%    0.040%     0.069%    0.050%    0.050%
checks passed                    29        30        29         29        30        30
================================ ========= ========= ========== ========= ========= =========

Against release 1.4 (base-rel14 to eco3-rel14), setup at the slow corner
moved from +1.679, +1.294, +1.271, +0.164, +1.293 and +1.235 ns to the
figures above, and hold from +0.050, +0.050, +0.043, +0.042, +0.050 and
+0.050 ns. The flow now times the clock trunk as sign-off does, so its
repairs no longer leave margin that sign-off then reads as slack. The
mutant check of base-r12 caught 30 of 30 mutants in the first draw and 19
of 20 in the control draw, with survivor 104 as before; on the RTL with
the end bit (base-r10) it had left survivors 14 and 18 in the packet
states, which ``lost_end_sweep`` now catches.

The own checks passed on every layout: scan shift through all 20 chains,
the four-state reset run, the clock report, utilization, the hand-off
check with its cases, the ECO revision's frozen layout, the pin order of
the derivative (with its case) and of the grade, the grade's drop-in
check and the testbench on its routed netlist, the stepping's frozen
layout, change count, spare report, equivalence, stop cases and the
failing cases of its new runs, and the metal-only change's frozen layout,
change count, GDS layers, equivalence and the cases of its new runs.

The CI run of f249ed3 on a clean clone with an empty home folder passed
25 of 25 steps in 11 minutes, beside the sign-off run of ``xbar``. The
metal-only change's query case first failed for the wrong reason, because
it did not pass the new net slack file; fixed in fc585eb, it fails as it
should. CI on a clean clone of fc585eb passed 25 of 25 steps in 12
minutes, beside eco3-r2, and on one of 79c92e3 in 8 minutes alone.

Not done
--------

The whole ``make signoff SIGNOFF_FLAGS=--release`` of release 1.5 did not
run: the six sign-off runs took 135 minutes one after the other, and a
release run from a clean clone would not have ended inside the session.
The layouts were built once, by make on the working folder, and not
rebuilt from an empty build folder to compare their DEFs. The kit's extra
DRC rules ran apart on the GDS of ``xbar`` and of ``xbar_eco3``, which
holds the stepping's base layers (``signoff/xbar_extra.toml --only drc -j
3``, runs base-extra15 and eco3-extra15, side by side, 60 and 62 minutes):
862 rules, no marker. They did not run on the other four layouts, and
density after fill ran on none. The frozen
check of ``xbar_eco`` was tried again with its start at the base layout's
DEF and stopped with "frozen.start is the final layout itself", as before.
