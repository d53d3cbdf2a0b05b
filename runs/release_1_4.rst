Release 1.4, runs base-rel14 to eco3-rel14
==========================================

Release 1.4 adds 141 clusters of spare cells to the 104 MHz stepping
``xbar_eco2`` (run eco2-r2) and the level ``xbar_eco3``, the stepping with
an unused grant counted as a contract breach, made in metal and vias alone
through those spare cells (run eco3-r1). Both were signed off alone with
``--record`` first (run records "Functional ECO of the 104 MHz stepping"
and "Metal-only change of the 104 MHz stepping").

Whole run under the release bars
--------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once on a clean
clone of commit c9e434b, with an empty build folder and an empty home
folder of its own, from 15:28. The commits after c9e434b change only
documents and records (the README, ``doc/`` and ``runs/``); no make target
reads them. The make rebuilt every stage of release 1.0, the ECO round,
the derivative, the grade with its round, the stepping with its change,
spare cells and round, and the metal-only change, ran the project's own
checks on all six layouts, and then the six sign-off configurations one
after the other, each under the release bars, which also compare its
figures with the committed ``runs/signoff.csv``:

::

    signoff run signoff/xbar.toml -j 8 --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/xbar_eco.toml -j 8 --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xbar_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/xbar_compact.toml -j 8 --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xbar_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/xbar_fast.toml -j 8 --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xbar_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/xbar_eco2.toml -j 8 --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xbar_eco2: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/xbar_eco3.toml -j 8 --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xbar_eco3: 31 passed; not applicable: rebuilt, levels, faults
    make exit 0 at 2026-12-21T18:31:56Z

(the record and verdict lines of each run; ``make exit`` is the run
script's own line). The whole make took 184 minutes on 8 threads, from
15:28 to 18:32: 29 minutes for the rebuild and the own checks of the first
four layouts, and 22 to 28 minutes for each sign-off run, with the own
checks of the stepping and of the metal-only change between them. The CI
run of commit c9e434b ran beside its first 10 minutes.

Every configuration gave SIGNOFF PASS under the release bars, with the
record check passing (16 of 16 items, the figures within 2% of the
committed record) and nothing open. The own checks passed in
the same make: scan shift through all 20 chains of the six final
netlists, the four-state reset runs, the clock reports, utilization and
the hand-off checks with their cases, the frozen layout of the ECO
revision with its case, the pin order checks of the derivative (with its
case) and of the grade against release 1.0, the grade's drop-in check and
the testbench's latency test on its routed netlist, the stepping's own
checks (frozen layout, change count and spare report with their cases,
equivalence, stop cases and the failing cases of its new runs) and those
of the metal-only change (frozen layout, change count, GDS layers, query
case, equivalence and the cases of its new runs).

==================================== ========== ========== ========== ========== ========== ==========
Figure                               base-rel14 eco-rel14  compact-   fast-rel14 eco2-rel14 eco3-rel14
                                                           rel14
==================================== ========== ========== ========== ========== ========== ==========
period (ns)                          10         9.615      9.615      8.0        9.615      9.615
setup slack, func slow (ns)          +1.679     +1.294     +1.271     +0.164     +1.293     +1.235
hold slack, func fast (ns)           +0.050     +0.050     +0.043     +0.042     +0.050     +0.050
synthesized cells                    60,386     60,386     60,380     60,543     60,609     62,364
wire length (m)                      6.20       6.20       6.05       6.40       6.24       6.24
power, workload (mW)                 58.0       60.3       59.9       72.9       60.3       60.3
static IR drop                       0.059%     0.061%     0.041%     0.070%     0.061%     0.061%
DRC markers                          0          0          0          0          0          0
checks passed                        30         31         30         30         31         31
sign-off run time (min)              22         22         22         26         23         28
==================================== ========== ========== ========== ========== ========== ==========

The figures equal those of base-r9, eco-r4, compact-r1, fast-r1, eco2-r2
and eco3-r1 to the digits shown. Release 1.4 is closed under the release bars: the whole
``make signoff`` rebuilt and signed off all six levels from a clean clone.

Every layout was rebuilt from an empty build folder, GDS included. The final
DEFs are equal byte for byte to those of the working folder, and the GDS
files equal apart from the writer's time stamps
(``flow/scripts/gds_digest.py``); release 1.0, the ECO revision, the
derivative and the grade are also equal to release 1.2's:

================== ================== ==================
Layout             Final DEF, SHA-256 GDS digest
================== ================== ==================
release 1.0        ``85dd05f6...``    ``60d45001...``
ECO revision       ``85dd05f6...``    ``60d45001...``
compact derivative ``6262a6b6...``    ``d31ce203...``
fast speed grade   ``8b05aaec...``    ``af8aa9e4...``
``xbar_eco2``      ``fbd4d48f...``    ``551e4cea...``
``xbar_eco3``      ``da98d753...``    ``c9497e15...``
================== ================== ==================
