Timing ECO at 104 MHz, runs eco-p1, eco-p2 and eco-r1
=====================================================

The ECO round (``make eco``) reads the final database of the base
revision with the parasitics that the route stage extracted, and times it
with the functional constraints at ``CLOCK_PERIOD``. It repairs only when
a setup or hold path misses, and counts the changed cells against the
base database.

At 9.615 ns (run eco-r1) no path misses, so the round changes no cell and
writes the base database again::

   eco: clock period 9.615000 ns
   eco: setup 0.850 ns at slow, hold 0.060 ns
   eco: 0 of 80605 cells changed (0.00%): 0 added, 0 resized, 0 moved, 0 removed

The 0.850 ns is the recovery path from ``rst_n``, which its 5 ns maximum
delay holds whatever the period. The ECO DEF equals the base DEF byte for
byte.

Repair path
-----------

To see the repair at work, the same round ran with shorter periods in a
folder of its own (``make eco ECO_DIR=build/flow/eco_probe ECO_PERIOD=...``).
These runs are not a revision of the design.

========================= ============ ============
Figure                    eco-p1       eco-p2
========================= ============ ============
period                    8.8 ns       8.4 ns
setup slack before        +0.038 ns    -0.362 ns
cells changed             0            24 resized (0.03%)
nets routed again         0            64
setup slack after         +0.038 ns    +0.042 ns
hold slack, fast          +0.060 ns    +0.060 ns
router markers            0            0
========================= ============ ============

In eco-p2 the repair resized 24 cells, legalized them with every other
cell locked, destroyed the wires of the 64 nets on their pins, and routed
those again in detail. The slack after the round is on parasitics
extracted from the new wires, by the flow's own timing; the sign-off
command did not run on these probes.

Frozen check
------------

The sign-off command's ``frozen`` check refuses a start DEF that equals
the final one::

   ERROR frozen       0 of 1 items passed, 30 s
         error run: frozen.start is the final layout itself

A round that changes nothing writes exactly such a DEF. The ECO
configuration therefore starts ``frozen`` from the base netlist, which
checks ports, netlist, logic and clock tree. The project's own check
``eco/frozen_layout.py`` (``make eco-frozen``) holds the outline, the
pins and their order, the macros and the supply wiring of the ECO DEF
against the base DEF, and fails when the label table is moved by one
site (``make eco-frozen-cases``).

Whole sign-off of both revisions
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
1807e2a rebuilt every stage of the base revision, ran the ECO round and
both sign-off configurations one after the other, and wrote
``runs/signoff.csv``. The base run (base-r7) gave::

   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the ECO run (eco-r2), on the unchanged database at 9.615 ns::

   PASS  frozen       4 of 4 items passed, 245 s
   PASS  slack        39 of 39 items passed, 874 s
   SIGNOFF PASS xbar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks of the ECO revision passed in the same run
(``frozen layout: 5 of 5 kinds kept``, scan shift through all 20 chains of
the ECO netlist, clock report at three corners). The whole make took 97
minutes on 8 threads.

================================ ============ ============
Figure                           base-r7      eco-r2
================================ ============ ============
period                           10 ns        9.615 ns
setup slack, func slow           +0.756 ns    +0.756 ns
worst ``clk`` path, slow         +1.500 ns    +1.240 ns
hold slack, func fast            +0.059 ns    +0.059 ns
power, workload                  58.8 mW      61.1 mW
static IR drop                   0.057%       0.059%
cells changed by the round       --           0
================================ ============ ============

The worst ``clk`` path at 9.615 ns runs from the scheduler's match
registers through an iteration of the grant and accept arbiters to a
real-time grant pointer.
