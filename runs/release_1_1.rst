Release 1.1, runs base-rel11, eco-rel11 and compact-rel11
=========================================================

Release 1.1 adds the compact derivative to release 1.0, whose layout does
not change (run record "Compact derivative closure").

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
306eaab. It rebuilt every stage of release 1.0, ran the ECO round and
rebuilt the derivative from synthesis at 9.615 ns, ran the project's own
checks on all three layouts, and then the three sign-off configurations one
after the other under the release bars, under which nothing may be open.
Each ended in SIGNOFF PASS with the record check passing::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed in the same make: scan shift through all 20 chains
of the three final netlists, the four-state reset run, the clock report at
three corners and utilization of release 1.0 and the derivative, the
hand-off check of all three with its three bad-input cases, the frozen
layout of the ECO revision with its case, and the derivative's pin order
check against release 1.0 with its case.

================================ ============= ============= =============
Figure                           base-rel11    eco-rel11     compact-rel11
================================ ============= ============= =============
period                           10 ns         9.615 ns      9.615 ns
setup slack, func slow           +1.679 ns     +1.294 ns     +1.271 ns
hold slack, func fast            +0.050 ns     +0.050 ns     +0.043 ns
placed cells                     79,000        79,000        78,759
cell area                        1.823 mm2     1.823 mm2     1.821 mm2
wire length                      6.20 m        6.20 m        6.05 m
power, workload                  58.0 mW       60.3 mW       59.9 mW
static IR drop                   0.059%        0.061%        0.041%
clock latency, mean slow         2.161 ns      2.161 ns      2.110 ns
clock skew (sign-off)            0.240 ns      0.240 ns      0.322 ns
port register spread, slow       0.148 ns      0.148 ns      0.164 ns
die area (um2)                   6,198,533     6,198,533     4,957,507
DRC markers                      0             0             0
sign-off run time                40 min        46 min        43 min
================================ ============= ============= =============

The figures of release 1.0 equal those of base-r9, eco-r4, base-rel and
eco-rel to the last digit, and those of the derivative equal compact-r1's.
The final DEF of each layout is equal byte for byte to the one in the
working folder, and each GDS equal apart from the writer's time stamps
(``flow/scripts/gds_digest.py``: ``60d45001...`` for both revisions of
release 1.0, whose ECO round changes no cell, and ``d31ce203...`` for the
derivative). The whole make took 159 minutes on 8 threads, of which the three
sign-off runs took 129. The clean clone of the CI run (21 minutes) ran
beside its first half.

The record
----------

The record (``runs/signoff.csv``) holds the rows of ``xbar`` and
``xbar_eco`` from runs base-r9 and eco-r4, and those of ``xbar_compact``
from the derivative's whole run compact-r1 with ``--record``. ``make
signoff SIGNOFF_FLAGS=--record`` was not run as a whole for release 1.1:
one whole make of the three configurations takes about two and a half
hours, and only one of the two runs fitted in the time, so the run with
the release bars was kept. Its record check compares all three rows with
the rebuilt layouts, and passed.

What the runs leave out
-----------------------

The kit's extra DRC rules and the density rules after fill are not part of
the runs, as in release 1.0. A separate run of the sign-off command's drc
check with ``extra_rules = true`` on the derivative's GDS (``--only drc``
with its own output folder, beside the release run) was stopped after
126 minutes, with the kit's extra deck still running on one core. It gave
no verdict, so the extra rules stay open for all three layouts.
