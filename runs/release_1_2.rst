Release 1.2, runs base-rec12, eco-rec12, compact-rec12 and fast-rec12
======================================================================

Release 1.2 adds the fast speed grade to release 1.0 and the compact
derivative, whose layouts do not change (run record "Fast speed grade
closure").

Whole run with the record
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
d4958d1. It rebuilt every stage of release 1.0, ran its ECO round, rebuilt
the derivative from synthesis at 9.615 ns and the grade from synthesis at
8.0 ns with its own ECO round, ran the project's own checks on all four
layouts, and then the four sign-off configurations one after the other, each
writing its figures to ``runs/signoff.csv``:

::

    PASS  drc          3 of 3 items passed, 2221 s
    SIGNOFF PASS xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2424 s
    SIGNOFF PASS xbar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2071 s
    SIGNOFF PASS xbar_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2971 s
    SIGNOFF PASS xbar_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed in the same make: scan shift through all 20 chains
of the four final netlists, the four-state reset run, the clock report at
three corners (with the table offset), utilization and the hand-off check of
release 1.0, the derivative and the grade, the hand-off cases, the frozen
layout of the ECO revision with its case, the pin order checks of the
derivative (with its case) and of the grade against release 1.0, the
grade's drop-in check and the testbench's latency test on the grade's
routed netlist.

================================ ============= ============= ============= =============
Figure                           base-rec12    eco-rec12     compact-rec12 fast-rec12
================================ ============= ============= ============= =============
period                           10 ns         9.615 ns      9.615 ns      8.0 ns
setup slack, func slow           +1.679 ns     +1.294 ns     +1.271 ns     +0.164 ns
hold slack, func fast            +0.050 ns     +0.050 ns     +0.043 ns     +0.042 ns
placed cells                     79,000        79,000        78,759        79,892
synthesized cells                60,386        60,386        60,380        60,543
cell area                        1.823 mm2     1.823 mm2     1.821 mm2     1.832 mm2
wire length                      6.20 m        6.20 m        6.05 m        6.40 m
power, workload                  58.0 mW       60.3 mW       59.9 mW       72.9 mW
static IR drop                   0.059%        0.061%        0.041%        0.070%
clock latency, mean slow         2.161 ns      2.161 ns      2.110 ns      2.106 ns
clock skew (sign-off)            0.240 ns      0.240 ns      0.322 ns      0.236 ns
port register spread, slow       0.148 ns      0.148 ns      0.164 ns      0.105 ns
die area (um2)                   6,198,533     6,198,533     4,957,507     6,198,533
DRC markers                      0             0             0             0
sign-off run time                37 min        40 min        37 min        50 min
================================ ============= ============= ============= =============

The figures equal those of base-r9, eco-r4, compact-r1 and fast-r1 to the
last digit, and the ``runs/signoff.csv`` that the run wrote is equal to the
committed one, line for line. The whole make took 204 minutes on 8 threads,
from 23:13 to 02:37, of which the four sign-off runs took 164. The first 12
minutes ran beside the CI run of the same commit, and the grade's sign-off
run beside the extra DRC rules on the grade's GDS (run record "Extra DRC
rules"), which is why it took 10 minutes longer than fast-r1. The sign-off
command's clock skew is its own figure over the registers, which the
project's clock report takes over all flip-flops and SRAMs with the offset
(0.448 ns for the grade at the slow corner).

Every layout was rebuilt from an empty build folder, GDS included. The final
DEFs are equal byte for byte to those of the working folder, and the GDS
files equal apart from the writer's time stamps
(``flow/scripts/gds_digest.py``):

================== ================== ==================
Layout             Final DEF          GDS digest
================== ================== ==================
release 1.0        ``85dd05f6...``    ``60d45001...``
ECO revision       ``85dd05f6...``    ``60d45001...``
compact derivative ``6262a6b6...``    ``d31ce203...``
fast speed grade   ``8b05aaec...``    ``af8aa9e4...``
================== ================== ==================

Those of release 1.0, its ECO revision and the derivative are the ones of
the release runs of release 1.1 (base-rel11, eco-rel11, compact-rel11), and
the grade's are those of fast-r1.

Not run
-------

``make signoff SIGNOFF_FLAGS=--release`` was not run for release 1.2. A
whole make of the four configurations takes about three and a half hours,
and only one fitted in the time, so the run with the record was made, which
release 1.1 had left out. The grade alone then ran under the release bars
in the working folder, on the layout that fast-rec12 rebuilt to the same
DEF (``signoff run signoff/xbar_fast.toml -j 8 --release``, run
fast-rel12, 44 minutes)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 and the derivative last ran under the release bars in release
1.1 (base-rel11, eco-rel11, compact-rel11), and their layouts are unchanged.
