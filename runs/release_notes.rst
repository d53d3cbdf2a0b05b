Release notes
=============

Downstream-XBAR is released by level. Release 1.0 holds the base revision
``xbar`` at 100 MHz and the ECO revision ``xbar_eco``, in which a timing ECO
raises the next stepping to 104 MHz. Release 1.1 adds the compact derivative
``xbar_compact``, a lower-cost chip of the next stepping, and release 1.2
adds the fast speed grade ``xbar_fast``. Release 1.3 adds ``xbar_eco2``,
the 104 MHz stepping with its status counters cleared on read, made by a
functional ECO on the routed database of eco-r4 (eco2-r1). Its whole
``make signoff`` under the release bars failed the lock on ``xbar`` and
stopped (base-rel13), so release 1.3 is not closed. Release 1.4 adds 141
clusters of spare cells to the stepping before its base masks (eco2-r2)
and the level ``xbar_eco3``, the stepping with an unused grant counted as
a contract breach, made in metal and vias alone through those spare cells
(eco3-r1). The whole ``make signoff`` of release 1.4 under the release bars
gave SIGNOFF PASS for all six levels from a clean clone of c9e434b
(base-rel14 to eco3-rel14), so release 1.4 is closed. Release 1.5 lays all
six levels out again with the output module's rule for a truncated packet
that lost its end mark, and with the flow's extraction made as sign-off
makes it (base-r12 to eco3-r2). Its whole ``make signoff`` under the
release bars has not run, so release 1.5 is not closed.

This record keeps the figures of each level with the run that made it, and
the detail behind the short items of the README. The runs themselves are
described in the records named below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Release
     - Adds
     - Runs and commits
     - Records
   * - 1.0
     - ``xbar``, ``xbar_eco``
     - base-r9 and eco-r4 with ``--record`` (549452f), base-rel and eco-rel
       with ``--release`` (ca06598)
     - "Release 1.0"
   * - 1.1
     - ``xbar_compact``
     - compact-r1 with ``--record`` (d58b504), base-rel11, eco-rel11 and
       compact-rel11 with ``--release`` (306eaab)
     - "Compact derivative closure", "Release 1.1"
   * - 1.2
     - ``xbar_fast``
     - fast-r1 with ``--record`` (flow files of 73f2363), base-rec12 to
       fast-rec12 with ``--record`` (d4958d1), fast-rel12 with
       ``--release``
     - "Fast speed grade closure", "Release 1.2"
   * - 1.3
     - ``xbar_eco2``
     - eco2-r1 with ``--record`` (inputs of 7785b75); the whole make with
       ``--release`` on a clean clone of ae6166f failed the lock on
       ``xbar`` and stopped (base-rel13)
     - "Functional ECO of the 104 MHz stepping", "Release 1.3"
   * - 1.4
     - spare cells in ``xbar_eco2``, ``xbar_eco3``
     - eco2-r2 with ``--record`` (inputs of d94d4a7), eco3-r1 with
       ``--record`` (4333e0c), base-rel14 to eco3-rel14 with
       ``--release`` (c9e434b)
     - "Functional ECO of the 104 MHz stepping", "Metal-only change of the
       104 MHz stepping", "Release 1.4"
   * - 1.5
     - all six levels laid out again
     - base-r12, eco-r6, compact-r2, fast-r2, eco2-r3 and eco3-r2 with
       ``--record`` (82299f8 and later commits that change no make input);
       no run with ``--release``
     - "Release 1.5"

Where the figures come from
---------------------------

The figures of release 1.0 come from ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit 549452f (runs base-r9 at 100 MHz and eco-r4 at
104 MHz), and from the release runs base-rel and eco-rel at commit ca06598,
unless a row says otherwise. The derivative's figures come from run
compact-r1, the flow and whole sign-off of its layout at commit d58b504 with
``--record``, and from its release run compact-rel11 at commit 306eaab. The
grade's figures come from run fast-r1, the whole sign-off of its layout with
``--record`` on a working tree whose flow files equal those of commit
73f2363. fast-rec12 rebuilt that layout to the same DEF and reproduced the
figures. The stepping's figures come from eco2-r2, the whole sign-off of
``xbar_eco2`` with its spare cells with ``--record`` on a working tree
whose stepping inputs equal commit d94d4a7 (eco2-r1 for the stepping
without spare cells), and those of ``xbar_eco3`` from eco3-r1, its whole
sign-off with ``--record`` at commit 4333e0c.

For release 1.2, ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit d4958d1. It rebuilt all four layouts from an empty build
folder, passed the own checks of each, and gave SIGNOFF PASS in 204 minutes:

================================ ============= ======
Configuration                    Run           Checks
================================ ============= ======
``signoff/xbar.toml``            base-rec12    29
``signoff/xbar_eco.toml``        eco-rec12     30
``signoff/xbar_compact.toml``    compact-rec12 29
``signoff/xbar_fast.toml``       fast-rec12    29
================================ ============= ======

The record that it wrote is equal line for line to the committed
``runs/signoff.csv``, so every figure below reproduces to the last digit
(run record "Release 1.2"). Release 1.0 and the derivative did not change in
release 1.2. They were rebuilt from an empty build folder after the shared
constraints and flow scripts changed, and their final DEFs are equal byte for
byte to those of the release runs of release 1.1, and their GDS equal by its
digest without time stamps.

The commits after d4958d1 change only documents (the README, ``doc/`` and
``runs/``) and the tools notes. They also add ``signoff/xbar_extra.toml``,
the configuration of the separate extra DRC runs, which no make target uses.

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - 8 cells per cell time, sustained
     - 8.000
     - bench ``+test=workload``
   * - First-beat latency
     - 8 cycles uncontended
     - 8 for one lookup in a cell time, up to 15 with eight (missed)
     - bench ``+test=latency``
   * - Core clock, base
     - 10 ns at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty
     - setup slack +1.679 ns (label table read), reset release +2.082 ns,
       shift mode +10.365 ns
     - base-r9 sign-off
   * - Core clock, ECO
     - 9.615 ns, same conditions
     - setup slack +1.294 ns (label table read), reset release +1.697 ns
     - eco-r4 sign-off
   * - Hold
     - 50 ps uncertainty, at every corner
     - +0.050 ns (fast corner), both revisions
     - base-r9, eco-r4
   * - ECO
     - at most 4% of instances changed
     - 0 of 79,009 (0%), because the base layout meets 9.615 ns as routed
     - eco-r4
   * - Insertion delay
     - at most 2.7 ns, SRAM clock pins included
     - 2.161 ns slow, 1.500 typical, 0.896 fast
     - base-r9, clock report
   * - Skew
     - at most 0.6 ns
     - 0.265 ns slow, 0.197 typical, 0.130 fast
     - base-r9, clock report
   * - Port registers
     - within 0.25 ns of their mean
     - 0.111 ns slow, 0.096 typical, 0.041 fast
     - base-r9, clock report
   * - Static IR drop
     - 3% per rail
     - 0.059% (0.71 mV) at 58.0 mW, and 0.061% (0.74 mV) at 60.3 mW at
       104 MHz
     - base-r9, eco-r4 sign-off
   * - Cells
     - about 32,000 placed
     - 60,386 synthesized, 79,000 placed
     - base-r9 sign-off
   * - Slot count
     - 32 to 64, nearest 32,000 cells
     - 32 (64 gives 82,086 synthesized)
     - trial-64, base-p2
   * - Outline
     - 1.3 tall to 1 wide, 48% starting utilization, die at most
       6,200,000 um2
     - die 2,183.5 x 2,838.8 um (1.300), 6,198,533 um2, frozen, 48.9%
     - base-r9 sign-off goals, utilization
   * - Layers
     - signals Metal1 to Metal5, grid on Metal5 and TopMetal1
     - signals Metal1 to Metal5, grid on Metal1, TopMetal1 and Metal5 over
       the SRAMs, nothing on TopMetal2
     - base-r9 sign-off routing, hand-off check
   * - Scan
     - full scan, chains of at most 1,000, 25 MHz shift
     - 19,218 flip-flops in 20 chains of at most 961, shift met
     - base-r9, scan shift

The clock tree figures are without derates, from the project's clock report
at each corner. The sign-off clocks check passes on the same layout, with the
port registers within 0.148 ns of their mean at the slow corner. The IR drop
is fed over all 36 TopMetal1 pin straps of each rail, as the block's pins
are, so the chip's own grid adds its drop on top.

Compact derivative
------------------

The derivative takes the RTL, macros, pin sides and order, clock structure,
grid layers, scan and targets of release 1.0 into a die a fifth smaller. It
departs from the statement of work in two ways, on purpose. Its outline
starts at 61.3% utilization against the statement of work's 48%, and it is
closed at 104 MHz from synthesis on, without a 100 MHz base and an ECO round,
so it has no count of changed instances. Its settings are
``compact/config.mk`` and its derivation is in the specification (section
"Compact derivative"). The label table's place at the south edge was chosen
by trials at global route (run record "Compact derivative outline trials").

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - Target
     - Specification
     - Measured
     - Run
   * - Die
     - at most 4,958,000 um2 (80% of release 1.0), 1.3 tall to 1 wide
     - 1,954.56 x 2,536.38 um (1.298), 4,957,507 um2, core 4,030 sites by
       665 rows
     - compact-r1 sign-off goals, target check
   * - Starting utilization
     - about 61% (departure from 48%)
     - 61.3% at the floorplan, 65.1% routed
     - compact-r1, utilization
   * - Core clock
     - 9.615 ns from synthesis on (departure), slow 1.08 V 125 C, 5% OCV,
       0.289 ns setup uncertainty
     - setup slack +1.271 ns (scheduler path), table read +1.395 ns (flow's
       timing), reset recovery +2.375 ns, shift mode +11.159 ns
     - compact-r1 sign-off
   * - Hold
     - 50 ps uncertainty, at every corner
     - +0.043 ns (fast corner)
     - compact-r1 sign-off
   * - Insertion delay
     - at most 2.7 ns
     - 2.162 ns slow, 1.512 typical, 0.870 fast
     - compact-r1, clock report
   * - Skew
     - at most 0.6 ns
     - 0.321 ns slow, 0.254 typical, 0.119 fast
     - compact-r1, clock report
   * - Port registers
     - within 0.25 ns of their mean
     - 0.152 ns slow, 0.131 typical, 0.058 fast
     - compact-r1, clock report
   * - Static IR drop
     - 3% per rail
     - 0.041% (0.49 mV) at 59.9 mW
     - compact-r1 sign-off
   * - Throughput
     - 8 cells per cell time
     - 8.000
     - compact-r1 bench
   * - Cells
     - about 32,000 placed
     - 78,759 placed, 60,380 synthesized by the sign-off count
     - compact-r1 sign-off
   * - Pins
     - sides and order of release 1.0
     - 440 west, 288 east, 44 south, in release 1.0's order
     - compact-r1, pin order check
   * - Scan
     - chains of at most 1,000, 25 MHz shift
     - 20 chains of at most 961, shift met
     - compact-r1, scan shift
   * - Routing
     - no overflow, DRC and LVS clean
     - 0 gcell edges over the adjusted capacity, 0 DRC markers, LVS clean
     - compact-r1

The routed layout and routing usage map of compact-r1 are
``runs/xbar_compact_routed.png`` and ``runs/xbar_compact_routing_usage.png``.

Fast speed grade
----------------

The grade keeps the RTL, macros, outline, pin sides and order, macro places,
grid, clock structure and scan of release 1.0, and is closed at 125 MHz
(8.0 ns) from synthesis on with 3% setup uncertainty. The label table's data
registers get their clock 0.44 ns after the table's clock pin, which the tree
puts at its early end, because the table's own clock to output leaves no
room for the read at 8.0 ns. Every repair aims 0.1 ns past the constraints,
and the routed database goes through the timing ECO round before the final
stage. Its settings are ``fast/config.mk``, and its budgets and offset are
derived in the specification (section "Fast speed grade"). Its trials and
closure are in the run records "Fast speed grade trials" and "Fast speed
grade closure".

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock
     - 8.0 ns from synthesis on, slow 1.08 V 125 C, 5% OCV, 0.24 ns setup
       uncertainty
     - setup slack +0.164 ns (label table read), and by the flow's timing
       scheduler +0.237 ns, reset release +1.830 ns, cell buffer read
       +0.387 ns, shift mode +12.196 ns
     - fast-r1 sign-off
   * - Hold
     - 50 ps uncertainty, at every corner
     - +0.042 ns (fast corner)
     - fast-r1 sign-off
   * - Outline
     - release 1.0's, die at most 6,200,000 um2
     - 2,183.52 x 2,838.78 um, 6,198,533 um2, with the outline, 772 pins in
       order, 9 macros and grid equal to release 1.0's routed layout
     - fast-r1 sign-off goals, drop-in check
   * - Insertion delay
     - at most 2.7 ns
     - 2.136 ns slow, 1.473 typical, 0.869 fast
     - fast-r1, clock report
   * - Skew
     - at most 0.6 ns over all sinks, offset counted
     - 0.448 ns slow, 0.273 typical, 0.174 fast
     - fast-r1, clock report
   * - Table offset
     - smallest that closes the read
     - 0.439 ns slow, 0.267 typical, 0.168 fast (one delay cell)
     - fast-r1, clock report
   * - Port registers
     - within 0.25 ns of their mean
     - 0.106 ns slow, 0.087 typical, 0.041 fast
     - fast-r1, clock report
   * - Static IR drop
     - 3% per rail
     - 0.070% (0.84 mV) at 72.9 mW
     - fast-r1 sign-off
   * - Throughput
     - 8 cells per cell time
     - 8.000
     - fast-r1 bench
   * - First-beat latency
     - 8 cycles uncontended
     - 8 for one lookup in a cell time, up to 15 with eight (missed), on the
       routed netlist
     - ``make fast-netlist-bench NETLIST_STAGE=final``
   * - Cells
     - about 32,000 placed, at most 64,000 synthesized
     - 60,543 synthesized, 79,892 placed
     - fast-r1 sign-off
   * - Scan
     - chains of at most 1,000, 25 MHz shift
     - 20 chains of at most 961, shift met
     - fast-r1, scan shift
   * - Routing
     - no overflow, DRC and LVS clean
     - 5 gcell edges over the adjusted capacity and none over the real one,
       0 DRC markers, LVS clean
     - fast-r1

The routed layout and routing usage map of fast-r1 are
``runs/xbar_fast_routed.png`` and ``runs/xbar_fast_routing_usage.png``.

The functional constraints take 3% of the period as setup uncertainty for
the grade, and say which period each layout uses. Release 1.0 and the
derivative keep 0.3 ns, and their final DEFs, rebuilt after that change, are
equal byte for byte to those of release 1.1.

104 MHz stepping
----------------

The stepping keeps the ECO revision's outline, pins, clock tree and every
start cell. ``xbar_eco2`` adds the counters cleared on read (382 cells) and
then 141 spare clusters of 11 gates and 3 tie cells on a 200 um grid with
channel ends, every other cell locked. ``xbar_eco3`` rewires 16 of those
spare gates in Metal1 to Metal5 and Via1 to Via4 so that a grant left
unused counts as a breach; no cell is added, removed, moved or resized,
fill included.

================================== ============= ============= =============
Figure                             eco2-r1       eco2-r2       eco3-r1
================================== ============= ============= =============
worst setup, sign-off, slow        +1.294 ns     +1.293 ns     +1.235 ns
worst hold, sign-off, fast         +0.050 ns     +0.050 ns     +0.050 ns
changed instances                  382 (0.48%)   2,356 (2.98%) 0
nets rerouted                      904           1,774         54
placed cells                       79,382        81,356        81,356
synthesized cells (reference)      60,609        60,609        62,364
power, workload                    60.3 mW       60.3 mW       60.3 mW
static IR drop                     0.061%        0.061%        0.061%
wire length                        6.22 m        6.24 m        6.24 m
DRC markers                        0             0             0
sign-off checks passed             30            30            30
================================== ============= ============= =============

The changed instances of ``xbar_eco2`` count against eco-r4's final DEF
(limit 4%), those of ``xbar_eco3`` against the final DEF of ``xbar_eco2``,
fill included. The spare cells stand at most 207.5 um from any standard
cell (median 95.2 um). The masks to remake for ``xbar_eco3`` are Metal1 to
Metal5 and Via1 to Via4. The records "Functional ECO of the 104 MHz
stepping" and "Metal-only change of the 104 MHz stepping" give the runs,
trials and own checks.

Closed work
-----------

- The specification, interface, integration notes, design review table,
  protocol models and verification pages are in ``doc/``.
- The second RTL freeze is commit 948e8e7, which fixed the four cases of a
  second review of the plan (design review findings DR13 to DR16). The
  first freeze was commit 8ef8e0d. The outline of the first freeze is kept
  as a setting, and the specification's limits now hold the die to
  6,200,000 um2 (goal passed in base-r9).
- The testbench passes on the RTL and on both netlists, line and branch
  coverage are 100% and 99.3%, and the mutant check passes its bars.
- Placement keeps no buffers of the placer, the reset synchronizer stands
  beside ``rst_n``, and the scan enable tree has full leaves. The run record
  "Layout cells, placement density and reset" accounts for every cell that
  the layout adds (``make cell-account``), derives the placement density of
  0.60 from trials at 0.45 and 0.70 and the routing usage map (``make
  congestion-map``), and gives the reset paths before and after.
- Base revision at 100 MHz. ``make signoff`` on a clean checkout of commit
  549452f rebuilt every stage, gave SIGNOFF PASS for ``signoff/xbar.toml``
  (run base-r9, 29 checks, DRC and LVS included) and renewed
  ``runs/signoff.csv``. The project's own scan shift, four-state reset,
  clock report, utilization and hand-off checks pass on the same layout.
- Release runs of release 1.0. ``make signoff SIGNOFF_FLAGS=--release`` on
  a clean checkout of commit ca06598 gave SIGNOFF PASS for both
  configurations under the release bars (base-rel, 30 checks, and eco-rel,
  31 checks), with the figures of base-r9 and eco-r4 (run record "Release
  1.0").
- ECO revision at 104 MHz. The ECO round at 9.615 ns changes no cell,
  because the routed base meets the shorter period, and the same ``make
  signoff`` gave SIGNOFF PASS for ``signoff/xbar_eco.toml`` (run eco-r4).
  The frozen layout, scan shift, hand-off and clock report checks of the ECO
  revision pass. The round's repair path was seen to work at 8.4 ns (run
  eco-p2).
- Compact derivative at 104 MHz in a die of 4,957,507 um2 (goal at most
  4,958,000). It gave SIGNOFF PASS for ``signoff/xbar_compact.toml`` at the
  first whole run (compact-r1, 29 checks, DRC and LVS included), with its
  own scan shift, reset, clock report, utilization, hand-off, target and pin
  order checks passing on the same layout. Its review findings are DR17 to
  DR21, and the three outline trials and the closure have their run
  records.
- Release runs of release 1.1. ``make signoff SIGNOFF_FLAGS=--release`` on a
  clean checkout of commit 306eaab rebuilt all three layouts, passed the own
  checks of each, and gave SIGNOFF PASS for all three configurations under
  the release bars with the record check passing (base-rel11, eco-rel11 and
  compact-rel11, run record "Release 1.1").
- Release 1.2's whole run with the record. All four configurations were
  signed off from a clean checkout (base-rec12 to fast-rec12), and the
  record was reproduced line for line.
- Fast speed grade at 125 MHz in release 1.0's outline. It gave SIGNOFF PASS
  for ``signoff/xbar_fast.toml`` at its first whole run (fast-r1, 29 checks,
  DRC and LVS included). Its own scan shift, reset, clock report (with the
  table offset at every corner), utilization, hand-off, target, pin order
  and drop-in checks pass on the same layout, as does the testbench's
  latency test on its routed netlist. All twelve testbench runs pass on the
  routed netlist as well. Its review findings are DR22 to DR25. The
  scheduler met 8.0 ns by synthesis and repair, so the RTL is unchanged and
  no patch was needed.
- The grade alone passed under the release bars on the layout that
  fast-rec12 rebuilt (``signoff run signoff/xbar_fast.toml --release``, run
  fast-rel12, 30 checks, record check passing), in the working folder after
  the run with the record.
- Functional ECO of the stepping (``xbar_eco2``): the counters cleared on
  read, 382 cells added on eco-r4's routed database with no start cell
  moved, resized or removed, the routed netlist proved equal to the patched
  RTL, SIGNOFF PASS with ``--record`` (eco2-r1, 30 checks).
- Spare cells in the stepping: 141 clusters placed on free sites with every
  other cell locked and a check that stops on a moved cell, at most 207.5 um
  from any standard cell, 2,356 changed instances against eco-r4 (2.98% of
  4%), SIGNOFF PASS with ``--record`` (eco2-r2, 30 checks) and the own
  checks passing on the same layout.
- Metal-only change (``xbar_eco3``): the breach logic of each port found by
  simulation in the routed netlist and rewired through 16 spare gates of 5
  clusters, 0 cells added, removed, resized or moved, fill included, 54 nets
  routed again, masks Metal1 to Metal5 and Via1 to Via4, the routed netlist
  proved equal to the twice-patched RTL, SIGNOFF PASS with ``--record``
  (eco3-r1, 30 checks, setup +1.235 ns, hold +0.050 ns) and the own checks
  passing on the same layout; the kit's extra DRC rules found no marker on
  its GDS (eco3-extra).
- Release 1.4's whole run under the release bars. ``make signoff
  SIGNOFF_FLAGS=--release`` on a clean clone of commit c9e434b rebuilt all
  six layouts to the same DEFs, passed the own checks of each, and gave
  SIGNOFF PASS for all six configurations with the record check passing,
  in 184 minutes (base-rel14 to eco3-rel14, run record "Release 1.4").

Release 1.5
-----------

Release 1.5 changes the output module's rule for a truncated packet that
lost its end mark (Interface page, "Packets, admission and queues") and
lays all six levels out again with it, with the flow's extraction made as
sign-off makes it. Each level passed its whole sign-off with ``--record``
on the layouts of commit f249ed3 (run record "Release 1.5"):

============================ =========== =========== =========== =========== =========== ===========
Figure                       base-r12    eco-r6      compact-r2  fast-r2     eco2-r3     eco3-r2
============================ =========== =========== =========== =========== =========== ===========
period (ns)                  10          9.615       9.615       8.0         9.615       9.615
setup slack, slow (ns)       +1.638      +1.253      +1.361      +0.112      +0.764      +0.716
hold slack, fast (ns)        +0.042      +0.042      +0.055      +0.045      +0.042      +0.042
synthesized cells            60,690      60,690      60,725      60,689      60,920      60,874
placed cells                 79,353      79,353      79,433      79,966      81,654      81,654
wire length (m)              6.26        6.26        6.11        6.28        6.29        6.30
power, workload (mW)         58.2        60.5        60.4        72.5        60.5        60.6
static IR drop               0.049%      0.050%      0.040%      0.069%      0.050%      0.050%
checks passed                29          30          29          29          30          30
============================ =========== =========== =========== =========== =========== ===========

The stepping adds 369 cells for the counters and 1,932 spare cells in 138
clusters (2,301 of eco-r6's 79,362 instances, 2.90% of 4%), and the
metal-only change uses 19 spare gates of 4 clusters, with 61 nets routed
again and no cell added, removed, resized or moved. The first-beat latency
is 8 cycles for one lookup in a cell time and up to 15 with eight, which
misses the requirement (see "Open items").

Open items
----------

Release 1.5 whole run
   ``make signoff SIGNOFF_FLAGS=--release`` has not run on a clean clone for
   release 1.5, so the rebuild of all six layouts to the same DEFs and the
   release bars are not shown for it. Each level passed its whole sign-off
   with ``--record`` (base-r12 to eco3-r2, run record "Release 1.5").

First-beat latency
   The requirement is 8 cycles for an uncontended unmerged cell, where only
   the output and the egress port count as contention. The label table has
   one port, which serves the lookups of a cell time one a cycle in port
   order, so a cell leaves after 8 + k cycles when k lower-numbered ports
   are looked up in its cell time, up to 15 at the rated load of eight
   cells per cell time. The pipeline has no stage to spare, and meeting the
   bound at that load takes eight table reads in one cycle, which the nine
   macros of the floorplan do not hold (row ``xbar-first-beat-latency`` of
   ``signoff/pending``; design review DR4).

Truncated packet taken over by another flow
   A packet that lost its end-of-packet cell closes without its end mark
   once a cell of another flow of its input opens a packet for the same
   output and class. The framer then sees the truncated flow's next packet
   follow its last cell on the label with no end mark in between. Until
   then, its flow's cells are discarded until one of its end-of-packet
   cells is kept, and the packet status of its flow stays set, so step 2 of
   "Merging a flow onto a label in use" waits for that end mark.

Counter read edge in the reference model
   The reference model of the first four levels takes a counter's value for
   a register read when the control cell is decided, in phase 4, where the
   block takes it at the edge that ends phase 11 of the next cell time. A
   cell discarded in between is in the block's reply and not in the
   model's, so ``+test=random +seed=8`` fails with a counter one higher than
   expected. No run of the list meets the case. The models of ``xbar_eco2``
   and ``xbar_eco3`` take the value at the block's edge.

Extra DRC rules
   The sign-off runs leave out the kit's extra DRC rules, as a release of
   over 10,000 cells does, and the density rules after fill. The extra rules
   ran on the GDS of release 1.0, of the fast grade, of ``xbar_eco2`` and of
   the derivative (runs base-extra, fast-extra, eco2-extra and
   compact-extra, 862 rules, no marker, 112, 123, 112 and 89 minutes, run
   record "Extra DRC rules"). The GDS of ``xbar_eco2`` that eco2-extra read
   had no spare cells; in release 1.4 the rules ran on the GDS of
   ``xbar_eco2`` with its spare cells and on that of ``xbar_eco3`` (runs
   eco2s-extra and eco3-extra, 81 minutes each), with no marker. In
   release 1.5 they ran on the GDS of ``xbar`` and of ``xbar_eco3`` (runs
   base-extra15 and eco3-extra15, side by side at three jobs each, 60 and
   62 minutes, no marker), and not on the other four layouts. Density
   after fill ran on no layout.

Release bars in release 1.2
   ``make signoff SIGNOFF_FLAGS=--release`` was not run as a whole for
   release 1.2, because a whole run of the four configurations takes about
   three and a half hours and only the run with ``--record`` fitted. The
   grade alone passed under the release bars (fast-rel12). Release 1.0 and
   the derivative last passed under them in release 1.1 (base-rel11,
   eco-rel11, compact-rel11), and their layouts are unchanged. All four
   passed under the release bars again, in the whole run of release 1.4
   (base-rel14 to fast-rel14).

Release 1.3 whole run
   ``make signoff SIGNOFF_FLAGS=--release`` ran once on a clean clone of
   ae6166f, the last commit of release 1.3 (base-rel13, run record
   "Release 1.3"). It rebuilt the five layouts and passed their own checks,
   and ``xbar`` then passed 29 checks and failed ``lock``, because the
   locked files gained the limits of ``xbar_eco3`` after that commit. The
   make stopped there, and the other four levels gave no verdict in it. A
   try with the new locked file copied in was cut off by a machine stop.
   Release 1.3 is not closed; its layouts of ``xbar`` to ``xbar_fast`` are
   those of release 1.4.

Wires moved by the stepping's routes
   The functional ECO routes again the 744 nets that its new cells use. The
   router also moved the wires of 161 other nets, 12 of them clock leaf
   nets, which ran on Metal1 or Metal2 over or beside a new cell. With all
   of them held the route ended with 345 faults, and with the clock nets
   held with 22 (runs eco2-t2 and eco2-t5). Placing the spare cells moved
   the wires of 607 nets with the same pins in the same way. The metal-only
   change routes again the 50 nets whose pins it changes and frees the 83
   nets within 1 um of a cell whose pins move; of those the router moved 4
   (``clknet_leaf_20_clock_west_net_1``,
   ``clknet_leaf_571_clock_trunk_net_1``, ``scan_en_tree_1759`` and
   ``u_out1.drops[14]``). With all of them held the route kept two Metal2
   spacing faults through 23 iterations (eco3-t1). The clock reports of the
   stepping equal that of the ECO revision to 1 ps. On the layouts of
   release 1.5 the stepping's change leaves 3,052 nets free beside its new
   cells and the spare cells, and the router moved the wires of 615 of
   them; the metal-only change leaves 92 free beside the 28 cells whose
   pins move, and the router moved the wires of 11 of those.

Limits heading of ``xbar_eco3``
   The heading comment of the locked limits of ``xbar_eco3`` calls the
   level a "metal-only change of its congestion handling", which was the
   change first planned. The specification's change is the unused-grant
   breach (design review DR31, which dropped the congestion change). The
   limits' figures equal those of ``xbar_eco2``, as the specification
   gives them, so only the heading misstates the level. The file stays as
   locked, and the row ``xbar_eco3-limits-heading`` of ``signoff/pending``
   says so.

Refused control cell and an unused grant
   The specification does not say whether a control cell refused because
   the reply buffer is full uses its grant. It was sent with ``igN_valid``
   on beat 0, so ``xbar_eco3`` counts its grant as used and no breach; the
   interface page states this.

Stop cases of the stepping
   ``counter_stop`` sets the counters through a module bound into the
   design, which the sign-off command refuses in its bench, so it runs by
   ``make eco2-bench-stop`` and the sign-off's mutants do not see it. None
   of the 50 mutants of the sign-off run fell in the clear logic, and none
   of the mutants run on the twice-patched copy of ``xbar_eco3`` fell in
   the breach logic of the unused grant, so no mutant tests that logic.

Size
   The design is about two and a half times the specification's size of
   32,000 cells, even at the smallest slot count. 79,353 cells are placed
   in release 1.5 (79,433 in the derivative, 79,966 in the fast grade and
   81,654 in the stepping with its spare cells), over the ceiling of 64,000
   in the specification's limits. The sign-off size check holds only the
   synthesized count to it (60,690, 60,725 in the derivative and 60,689 in
   the grade). The item stands in ``signoff/pending``. The plan did not count
   the packet states per input and class (800 flip-flops in each output
   module) or the 800 clock gates of the descriptor files, and of the 22,274
   cells that the layout adds it counted 3,860. The specification's unit
   table and the run record "Layout cells, placement density and reset" have
   the breakdown.

Scan chains
   The scan chains are 20, not the 16 of the plan, for the same reason.

Routing overflow
   Global routing of release 1.5 leaves 4 gcell edges over the adjusted
   capacity (none over the real track count) in ``xbar``, 1 in the
   derivative and none in the fast grade (2, none and 5 in release 1.4).

Fast grade margins
   The fast grade's margins are thin by design, with +0.112 ns of setup on
   a scheduler iteration (+0.176 ns on the table read in the flow) and
   +0.045 ns of hold at sign-off (fast-r2). Its table
   offset is one delay cell above the plan's sizing of 0.34 ns, because
   without it the read missed by 5 ps at the tree's estimate.

Frozen check
   The sign-off command's ``frozen`` check takes no start DEF equal to the
   final one, which the ECO round writes when it changes nothing. It was
   tried again with the command's version 1.6d for release 1.2 (``--only
   frozen`` with the base DEF as start) and still stops with "frozen.start
   is the final layout itself". The ECO configuration therefore starts it
   from the base netlist (ports, netlist, logic, clock tree), and the
   project's own ``eco/frozen_layout.py`` holds the outline, pins, pin order,
   macros and grid (run record "Timing ECO at 104 MHz"). It was tried again
   for release 1.3 (run folder frozen-try13), again for release 1.4 (run
   folder eco-frozen-try, with pins, pin order, outline and placement kept)
   with the same message, twice in release 1.4's sessions, and once more in
   release 1.5, where the ECO round again changed no cell. The
   stepping's check starts from the ECO revision's final DEF, which differs
   from its own, and passes with pins, pin order, outline, clock tree and
   placement kept; that of ``xbar_eco3`` starts from the stepping's final
   DEF and also keeps the base layers.

Surviving mutant
   One mutant (104) survives. The verification page shows why it changes no
   output, and the sign-off command's own proof did not settle it.

Workload draw
   The workload run draws other packets in the bench's simulator than in the
   sign-off command's build, because the order in which SystemVerilog
   evaluates function arguments is left open. Both give 8.000 cells per cell
   time (verification page).

Protocol models
   The Murphi models are searched to a depth of 16 steps only, because a
   full search runs past five minutes. The protocol models page says what
   they leave out.

Hierarchy
   The design is one flat level, so the flat timing across a hierarchy that
   the statement of work asks for does not apply.

Continuous integration
----------------------

``make ci`` runs six groups side by side, each of them step by step, and the
layouts at 4 threads each:

- the sign-off command's lock, design, bench, coverage and mutant checks
  (the ``function`` group)
- release 1.0's flow through placement, its early sign-off run, the
  equivalence proof of the placed netlist, the floorplan and scan target
  check, the scan shift and four-state reset checks, the testbench's latency
  test on the synthesized netlist, and the bad-input cases of these checks
- the derivative's flow through placement, its early run and its target
  check
- the fast grade's flow through placement, its early run and its target
  check
- the sign-off command's lock, design, bench and mutant checks on the
  patched copy of ``xbar_eco2``, its stop cases and the failing cases of
  its new runs on the unpatched RTL
- the same checks on the twice-patched copy of ``xbar_eco3``, and its new
  runs on the RTL of ``xbar_eco2`` (five failing cases, two regressions)

It then runs the pin order checks of the derivative and the grade against
release 1.0, with the derivative's bad-input case, and ends with a line that
counts the passed and failed steps.

========================================== ============ ==========
Clean clone                                Steps passed Time
========================================== ============ ==========
commit 8ed71a3, empty home folder          20 of 20     11 min
commit 6739f1e, empty home folder          23 of 23     11 min
commit 7ce2f4e, empty home folder          23 of 23     11 min
commit d4958d1, whole ``make signoff``     20 of 20     11.5 min
beside it
commit 4f9ad30, empty home folder, beside  25 of 25     28 min
two whole sign-off runs
commit c9e434b, empty home folder, beside  25 of 25     10 min
the rebuild of a whole ``make signoff``
commit f329b4f, empty home folder, alone   25 of 25     8 min
========================================== ============ ==========

The ``function`` group is the longest. The sign-off command builds the bench
three times (bench, coverage, mutants) without optimization, one build after
another, and runs about 4 minutes of mutants and a minute of mutant proofs,
none of which the project controls. The three layouts to placement and their
early runs take about 6 minutes each beside it. The CI run of release 1.1
took 21 minutes beside the release run (run record "Release 1.1"). The
run at 4f9ad30 took 28 minutes because it ran under a load of over 30
beside two whole sign-off runs: its three function groups (release 1.0,
``xbar_eco2``, ``xbar_eco3``) each spent 13 to 16 minutes in the bench and
ended at 26 to 28 minutes with the mutants, while the layout groups ended
at 11 to 18 minutes. On the quieter machine at c9e434b the same 25 steps
took 10 minutes.

Make targets
------------

================================ =============================================
Target                           What it does
================================ =============================================
``make place``                   synthesis, floorplan with scan and power grid,
                                 placement
``make gds views``               clock tree, routing, final database, GDS and
                                 the hand-off views (LEF, Liberty per corner,
                                 netlist, SPEF, SDC) in
                                 ``build/flow/base/views/``
``make eco``                     the 104 MHz ECO round on the routed base
                                 database, with its GDS and views in
                                 ``build/flow/eco/``
``make signoff``                 every stage to GDS for both revisions, the
                                 derivative, the fast grade, the stepping and
                                 its metal-only change, the project's own
                                 checks and the whole sign-off run of each
                                 (``signoff/xbar.toml``,
                                 ``signoff/xbar_eco.toml``,
                                 ``signoff/xbar_compact.toml``,
                                 ``signoff/xbar_fast.toml``,
                                 ``signoff/xbar_eco2.toml``,
                                 ``signoff/xbar_eco3.toml``), with
                                 ``SIGNOFF_FLAGS=--record`` renewing
                                 ``runs/signoff.csv``
``make compact-TARGET``          any flow or check target for the compact
                                 derivative, in ``build/flow/compact/`` with
                                 ``compact/config.mk``: ``compact-place``,
                                 ``compact-gds``, ``compact-views``,
                                 ``compact-own-checks``,
                                 ``compact-check-targets``,
                                 ``compact-pin-order``
``make fast-TARGET``             any flow or check target for the fast speed
                                 grade, in ``build/flow/fast/`` with
                                 ``fast/config.mk``: ``fast-place``,
                                 ``fast-route-eco``, ``fast-gds``,
                                 ``fast-views``, ``fast-own-checks``,
                                 ``fast-check-targets``, ``fast-pin-order``,
                                 ``fast-netlist-bench``
``make drop-in``                 the fast grade's routed outline, pins and
                                 their order, macros and grid against release
                                 1.0's
``make netlist-bench``           the testbench's latency test
                                 (``NETLIST_TESTS`` for others) on the
                                 synthesized netlist, or the routed one with
                                 ``NETLIST_STAGE=final``
``make route-trial``             an outline trial to global route, with its
                                 usage map (``compact-route-trial`` for the
                                 derivative)
``make own-checks``              scan shift, four-state reset, clock report,
                                 utilization and hand-off checks
``make eco-own-checks``          frozen layout, scan shift, hand-off and clock
                                 report of the ECO revision
``make eco2``                    the 104 MHz stepping with counters cleared on
                                 read: the RTL, model and testbench patches
                                 (``eco2-sources``), synthesis of the patched
                                 RTL, the change and the timing round on the
                                 ECO revision's database, GDS and views in
                                 ``build/flow/eco2/``
``make eco2-bench``              the patched testbench on the patched RTL
                                 (``eco2-bench-stop`` the stop cases,
                                 ``eco2-bench-cases`` the new runs on the
                                 unpatched RTL, which must fail)
``make eco2-own-checks``         frozen layout, change count, scan shift,
                                 four-state reset, hand-off and clock report
                                 of the stepping (``eco2-count``,
                                 ``eco2-frozen``, ``eco2-equiv`` and
                                 ``eco2-picture`` alone), and the spare
                                 report (``eco2-spares``; picture
                                 ``eco2-spares-picture``)
``make eco3``                    the metal-only change of the stepping: the
                                 twice-patched RTL, model and testbench
                                 (``eco3-sources``), its synthesis, the breach
                                 query and the change on the stepping's
                                 database, GDS and views in
                                 ``build/flow/eco3/``
``make eco3-bench``              the twice-patched testbench on the
                                 twice-patched RTL (``eco3-bench-cases`` the
                                 new runs on the stepping's RTL, where five
                                 must fail and two regressions pass)
``make eco3-own-checks``         frozen layout, change count against the
                                 stepping, GDS layers that differ (the masks
                                 to remake), the failing cases, scan shift,
                                 four-state reset, hand-off and clock report
                                 (``eco3-count``, ``eco3-frozen``,
                                 ``eco3-masks``, ``eco3-cases``,
                                 ``eco3-equiv`` and ``eco3-picture`` alone)
``make cell-account``            the final layout's cells by kind, by the step
                                 that added them and by the net they serve
``make congestion-map``          the routing usage map of the final layout,
                                 ``runs/xbar_routing_usage.png``
``make units``                   each unit synthesized alone, for the
                                 specification's unit table
``make bench``                   the testbench runs on the RTL
``make picture``,                the layout pictures in ``runs/``
``make picture-routed``
``make equiv``                   equivalence of the placed netlist with the RTL
``make checks``                  floorplan and scan target check
``make model``                   the Murphi protocol models (outside CI)
================================ =============================================

Repository
----------

================== ============================================================
Folder             Contents
================== ============================================================
``rtl/``           the RTL, one module per file
``model/``         the reference model and the Murphi models
``tb/``            the testbench and its run script
``constraints/``   the SDC of the functional and shift modes
``flow/``          flow settings, stage scripts and the target check
``tools/``         everything that names the tools
``signoff/``       the sign-off configuration and the specification's limits
``doc/``           specification, interface, integration notes, design review,
                   protocol models, verification
``runs/``          the runs table, run records, the layout pictures and the
                   usage maps
``eco/``           the timing ECO round, its make include, design description
                   and frozen layout check, and the stepping's patches,
                   functional ECO, change count and picture
``compact/``       the compact derivative's settings, make include and design
                   description
``fast/``          the fast speed grade's settings, make include and design
                   description
``tests/cases/``   inputs that the project's own checks must reject
================== ============================================================

Not checked
-----------

The whole ``make signoff`` of release 1.3, which rebuilds all five levels
from a clean checkout, has not run, with ``--record`` or with
``--release``. ``xbar_eco2`` ran alone with ``--record`` (eco2-r1), and its
own checks, equivalence and counter cases ran from the working folder.
