Release 1.0, runs base-r9, eco-r4, base-rel and eco-rel
=======================================================

Release 1.0 carries the layout changes of the run record "Layout cells,
placement density and reset", the outline goal of the specification's
limits, the stand-alone hand-off constraints with their check, and the
testbench on the simulator of the tools page.

Whole sign-off with the record
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
549452f rebuilt every stage of the base revision, ran the ECO round and
both sign-off configurations one after the other, and wrote
``runs/signoff.csv``. The base run (base-r9) gave::

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the ECO run (eco-r4), on the unchanged database at 9.615 ns::

   PASS  frozen       4 of 4 items passed, 263 s
   SIGNOFF PASS xbar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed in the same make: scan shift through all
20 chains of both final netlists, the four-state reset run, the clock
report at three corners, utilization, the frozen layout of the ECO
revision, and the hand-off check of both revisions with its three
bad-input cases. The whole make took 115 minutes on 8 threads.

================================ ============ ============ ============
Figure                           base-r7      base-r9      eco-r4
================================ ============ ============ ============
period                           10 ns        10 ns        9.615 ns
setup slack, func slow           +0.756 ns    +1.679 ns    +1.294 ns
reset release, recovery slow     --           +2.082 ns    +1.697 ns
hold slack, func fast            +0.059 ns    +0.050 ns    +0.050 ns
shift mode setup, slow           +8.046 ns    +10.365 ns   +10.365 ns
placed cells                     80,596       79,000       79,000
cell area                        1.830 mm2    1.823 mm2    1.823 mm2
wire length                      --           6.20 m       6.20 m
power, workload                  58.8 mW      58.0 mW      60.3 mW
static IR drop                   0.057%       0.059%       0.061%
clock latency, mean slow         2.263 ns     2.161 ns     2.161 ns
clock skew (sign-off)            0.242 ns     0.240 ns     0.240 ns
port register spread, slow       0.140 ns     0.148 ns     0.148 ns
die area (goal 6,200,000 um2)    6,198,533    6,198,533    6,198,533
cells changed by the round       --           --           0
DRC markers                      0            0            0
================================ ============ ============ ============

In base-r7 the worst setup path was the wire from ``rst_n`` to the reset
synchronizer. In both revisions of the release it is a ``clk`` path, from
the label table's read data (``A_DOUT[0]``) to its output register, and
the reset pin path is no longer among the worst (see the run record "Layout cells, placement density and
reset").

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
ca06598 (the commit above with the renewed record, the testbench split
into processes and the hand-off check's bad-input cases in ``make
signoff``) ran both configurations with the release bars, under which
nothing may be open. The layout stages, the own checks and the views
were rebuilt in the same checkout beforehand and gave the same routed
database. Both passed, and their figures equal those of base-r9 and
eco-r4 to the last digit, the record included::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar_eco: 31 passed; not applicable: rebuilt, levels, faults

The make took 92 minutes, of which the base run took 46. Its bench
check took 392 s against 1,107 s in base-r9, because the testbench now
runs each test in a process of its own.

What the runs leave out
-----------------------

The command notes in both release runs that the kit's extra DRC rules
were not run ("this is a release of over 10,000 cells") and that density
was not checked. The ``crossings`` check lists ``rst_n`` with its reason
and does not verify it, and ``equiv`` and ``rtl`` compare with
``scan_en`` at 0 and leave out the ``scan_out`` pins, which the scan
shift check of the project covers. The SRAMs are black boxes to DRC and
LVS. Mutant 104 survives, as in earlier runs (verification page).
