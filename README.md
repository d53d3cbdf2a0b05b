# Downstream-XBAR

Downstream-XBAR is the switching core of a multiservice aggregation switch.
It is an 8x8 label-switching cell crossbar with VC-merge output buffering,
built in IHP SG13G2. Eight ingress traffic managers send 64-byte cells, and
an iSLIP scheduler matches inputs to outputs once per 16-cycle cell time. A
registered crossbar carries the cells to eight output modules, which buffer
them in two-port SRAMs, reassemble merged flows packet by packet, rewrite
the
outgoing label and pass them to eight egress framers. A single-port label
table, written by in-band control cells, gives each flow its outgoing label,
merge flag and class.

Every level has the same pin order. `xbar` is release 1.0 at 100 MHz, and
`xbar_eco` is its 104 MHz revision, made by a timing ECO on the routed
database. `xbar_compact` is closed at 104 MHz in a die a fifth smaller.
`xbar_fast` runs at 125 MHz in the outline of release 1.0, so it drops into
the same place in the chip. `xbar_eco2` is the 104 MHz stepping with its
status counters cleared on read, made by a functional ECO on the routed
database of the ECO revision, and it holds 138 clusters of spare cells.
`xbar_eco3` is that stepping with an unused grant counted as a contract
breach, made in metal and vias alone through its spare cells.

![Routed layout, run base-r13](runs/xbar_routed.png)

In run base-r13 the eight cell buffer SRAMs are placed in four back-to-back
pairs on the east edge, 8 um apart, with the egress pins in their shared
channels. The label table sits at mid-height on the west side, beside the
ingress pins.

## Status

This is release 1.6. The four pairs of cell buffer SRAMs now stand 8 um
apart: stacked pair on pair, as in release 1.5, two macros met along an
edge where the kit's SRAMs draw n-well and Metal2 up to their outline, and
broke the kit's rules NW.b and M2.b, which the sign-off command does not
check between macros. All six levels were laid out again with the new
floorplan. The figures below come from the whole sign-off runs base-r13,
eco-r8, compact-r3, fast-r3, eco2-r4 and eco3-r3 with `--record`, on the
layouts that commit 9c7f0e0 builds (9eb0413 for `xbar` and
`xbar_compact`, whose layouts are the same in both). The later commits
change the CI steps, documents, run records and the tools page, none of which a layout
reads.

Release 1.6 is not closed under the release bars: its whole `make signoff
SIGNOFF_FLAGS=--release` on a clean clone has not run. Release 1.4 was
closed that way on commit c9e434b (runs base-rel14 to eco3-rel14), and
its layouts are replaced by those of release 1.6.

The per-release figures and their history are in the run record
[Release notes](runs/release_notes.rst), this release's runs in
[Release 1.6](runs/release_1_6.rst), and every run is listed in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The targets are the specification's limits for each level, and each column
gives the figures of the sign-off run named in its heading.

| Figure | Target | `xbar`, base-r13 | `xbar_eco`, eco-r8 | `xbar_compact`, compact-r3 | `xbar_fast`, fast-r3 | `xbar_eco2`, eco2-r4 | `xbar_eco3`, eco3-r3 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Period, setup uncertainty | per level | 10 ns, 0.3 ns | 9.615 ns, 0.3 ns | 9.615 ns, 0.289 ns | 8.0 ns, 0.24 ns | 9.615 ns, 0.289 ns | 9.615 ns, 0.289 ns |
| Setup slack, slow corner | at least 0 | +1.593 ns | +1.216 ns | +1.482 ns | +0.135 ns | +0.384 ns | +0.378 ns |
| Hold slack, fast corner | at least 0 | +0.021 ns | +0.116 ns | +0.006 ns | +0.036 ns | +0.119 ns | +0.119 ns |
| Throughput | 8 cells per cell time | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 |
| First-beat latency, unmerged cell | 8 cycles uncontended | 8 to 15 (missed) | 8 to 15 (missed) | 8 to 15 (missed) | 8 to 15 (missed) | 8 to 15 (missed) | 8 to 15 (missed) |
| Power, workload | | 58.6 mW | 61.1 mW | 60.1 mW | 73.4 mW | 61.1 mW | 61.1 mW |
| Static IR drop | at most 3% per rail | 0.067% | 0.070% | 0.046% | 0.065% | 0.070% | 0.070% |
| Synthesized cells | at most 64,000 | 60,690 | 60,690 | 60,725 | 60,689 | 60,920 | 60,874 |
| Placed cells | at most 64,000 | 80,302 (missed) | 81,842 (missed) | 79,277 (missed) | 80,329 (missed) | 84,158 (missed) | 84,158 (missed) |
| Die area | at most 6,200,000 um2, 4,958,000 for `xbar_compact` | 6,198,533 um2 | 6,198,533 um2 | 4,957,507 um2 | 6,198,533 um2 | 6,198,533 um2 | 6,198,533 um2 |
| Changed instances | at most 4% against the base revision for `xbar_eco` and against the ECO revision for `xbar_eco2`; none against `xbar_eco2` for `xbar_eco3` | -- | 2,121 (2.64%) | -- | -- | 2,318 (2.83%) | 0 (18 spare cells used) |
| DRC markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Kit's DRC around the macros (own check) | no marker | 0 | 0 | 0 | 0 | 0 | 0 |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |

The flow closes `xbar`, `xbar_eco`, `xbar_compact`, `xbar_eco2` and
`xbar_eco3` with 0.3 ns of setup uncertainty and `xbar_fast` with 3% of its
period. The first-beat latency is 8 cycles for a cell whose lookup is the
only one in its cell time, and 8 + k cycles when k lower-numbered ports
look up in the same cell time, so up to 15 cycles at the rated load of
eight cells per cell time (the testbench's `latency` run, in the bench
check of each sign-off run). That misses the requirement, and the row
`xbar-first-beat-latency` of `signoff/pending` gives the cause. The
synthesized counts of `xbar_eco2` and `xbar_eco3` are those of their
patched RTL, the references for equivalence. The layout of `xbar_eco2` is
the ECO revision's with the counters' 384 cells and 1,932 spare cells
added, and that of `xbar_eco3` is the same set of cells, rewired in Metal1
to Metal5 and Via1 to Via4. The counters of both are cleared when read,
and `xbar_eco3` also counts a grant left unused as a breach, as the
interface page says under "Counter reads" and "Ingress contract breaches".
The sign-off size check holds only the synthesized count, so the placed
count is listed in `signoff/pending` (see below). The changed instances of
`xbar_eco` are the round's own count with fill aside (1,540 hold buffers
added, 536 cells resized, 45 moved); the sign-off command's frozen figures
give 1,539 added, 536 resized and 297 moved, since they also count the 252
resized cells that legalization moved. The sign-off DRC takes the kit's
SRAMs as black boxes, so the row below it is the project's own check of
the kit's main and extra rules on bands around every macro (see "What is
closed and what is open"). The clock tree, scan,
pin and routing figures of each level are in the release notes.

## Hand-off views

Each level's views are built by make from a clean checkout into its own
folder under `build/flow/`. The integration notes
([doc/integration.rst](doc/integration.rst), section "Views") tell you how
to use them.

| Level | Folder | GDS | Other views |
| --- | --- | --- | --- |
| `xbar`, 100 MHz | `build/flow/base/` | `make gds` | `make views` |
| `xbar_eco`, 104 MHz | `build/flow/eco/` | `make eco` | `make eco` |
| `xbar_compact`, 104 MHz | `build/flow/compact/` | `make compact-gds` | `make compact-views` |
| `xbar_fast`, 125 MHz | `build/flow/fast/` | `make fast-gds` | `make fast-views` |
| `xbar_eco2`, 104 MHz | `build/flow/eco2/` | `make eco2` | `make eco2` |
| `xbar_eco3`, 104 MHz | `build/flow/eco3/` | `make eco3` | `make eco3` |

`xbar_eco3` keeps every cell and base layer of `xbar_eco2`. The masks to
remake for it are Metal1 to Metal5 and Via1 to Via4 (`make eco3-masks`
compares the two GDS files layer by layer); TopMetal1, TopMetal2 and their
vias stay.

| View | File |
| --- | --- |
| GDS with the SRAMs merged in | `final/xbar.gds` |
| LEF abstract | `views/xbar.lef` |
| Liberty, slow and fast | `views/xbar_slow.lib`, `views/xbar_fast.lib` |
| Netlist with scan | `views/xbar.v` |
| SPEF, slow and fast | `views/xbar_slow.spef`, `views/xbar_fast.spef` |
| SDC, functional and shift modes | `views/xbar_func.sdc`, `views/xbar_shift.sdc` |

Each SDC gives its period and setup uncertainty as values and names the
register clock pin that the port budgets count from, so it reads without any
script of the flow. `make own-checks` and its `eco-`, `compact-`, `fast-`,
`eco2-` and `eco3-` forms time each SDC alone with the netlist and
parasitics, and check the LEF
pins, the supply pins on TopMetal1 and an empty TopMetal2.

## What is closed and what is open

Closed:

- All six levels passed their whole sign-off runs with `--record` on the
  layouts of release 1.6 (base-r13, eco-r8, compact-r3, fast-r3, eco2-r4
  and eco3-r3).
- No two macros touch. The kit's main and extra DRC rules, run by the own
  check `make macro-drc` on bands of 6 um either side of every macro edge,
  find no marker in the GDS of any of the six levels. On the GDS of release
  1.5's `xbar` the same check finds 12 NW.b and 3,102 M2.b markers along
  the three edges where the pairs met, and its failing case (two macros
  with touching north edges) fails on both rules. The target check holds
  every two macros at least 1.07 um apart.
- A truncated packet that lost its end-of-packet cell no longer blocks
  other flows of its input, output and class. The testbench's `lost_end`
  and `lost_end_sweep` cases fail on the previous output module and pass
  on this one.
- The ECO round of `xbar_eco` changes 2,121 of 80,311 instances (2.64% of
  4%) and keeps the clock tree, and its frozen check keeps ports, logic,
  clock tree, pins, pin order and outline against the base DEF (eco-r8).
- The testbench passes on the RTL and the netlists, with 100% line and
  99.3% branch coverage, and the mutant check passes its bars.
- The own scan shift, reset, clock report, utilization, hand-off, pin
  order, drop-in and macro DRC checks pass on every signed-off layout.
- `xbar_eco2` is made on the routed database of the ECO revision with
  384 cells for the counters and 1,932 spare cells added (2.83% of 4%),
  and no start cell moved or removed. Its routed netlist is proved equal
  to the patched RTL, and its frozen check keeps pins, pin order, outline,
  clock tree and placement (eco2-r4).
- `xbar_eco3` is made in metal and vias alone: 0 cells added, removed,
  resized or moved, fill included, 18 spare cells used. Its routed netlist
  is proved equal to the twice-patched RTL, and its frozen check keeps
  ports, pins, pin order, outline, clock tree, placement and base layers
  (eco3-r3).

Open:

- Release 1.6's whole `make signoff` under the release bars has not run,
  so the rebuild of all six layouts from a clean clone to the same DEFs is
  not shown for this release.
- The sign-off command's DRC takes the kit's SRAMs as black boxes and does
  not check one macro's wells and metal against another's, so it passed
  the macros that touched in release 1.5. The own check `make macro-drc`
  stands in (row `xbar-macro-drc` of `signoff/pending`). It judges no
  marker within 2 um of its cut lines, which lie 6 um from each macro edge,
  so a rule that reaches 4 um or more from a macro edge is not judged
  there; about 109,000 markers of the cut lines are counted apart on each
  level.
- The first-beat latency misses the 8 cycles with more than one cell in a
  cell time (up to 15 at the rated load), because the label table has one
  port (row `xbar-first-beat-latency` of `signoff/pending`).
- A truncated packet whose state another flow takes closes without its end
  mark, so the framer sees the flow's next packet follow it on its label
  with no end mark in between. While such a packet owes its end mark, the
  packet status of its flow stays set, so step 2 of "Merging a flow onto a
  label in use" waits until the flow sends an end-of-packet cell that is
  kept.
- The reference model takes a counter's value for a register read when
  the control cell is decided, not at the edge at which the block takes
  it, so `+test=random +seed=8` fails with a counter one higher than
  expected. The runs of the list do not meet that case.
- The locked limits of `xbar_eco3` call the level a metal-only change of
  its congestion handling in their heading, which was the change first
  planned; the level counts unused grants as breaches instead. The
  figures are right and the file stays as locked (row
  `xbar_eco3-limits-heading` of `signoff/pending`).
- The router moved wires of nets that the changes do not touch: 636 of the
  3,078 nets left free beside the stepping's new cells and spare cells, and
  10 of the 94 left free beside the cells whose pins the metal-only change
  moves. With all of them held the routes did not close in release 1.4
  (eco2-t2, eco2-t5, eco3-t1).
- The kit's extra DRC rules, which the sign-off runs leave out, ran on
  the whole GDS of `xbar`, `xbar_compact` and `xbar_eco3` of release 1.6
  (862 rules, no marker, runs base-extra16b, compact-extra16 and
  eco3-extra16b), and on the other three levels only on the bands around
  the macros (own check `make macro-drc`, no marker). Density after fill
  ran on no layout.
- The stop cases of `xbar_eco2` (`counter_stop`) set the counters by a
  module bound into the design, which the sign-off bench refuses, so they
  run by `make eco2-bench-stop` and its mutants do not see them. None of
  the sign-off's mutants fell in the clear logic of `xbar_eco2` (eco2-r4)
  or in the unused-grant term of the breach logic of `xbar_eco3` (eco3-r3).
- A control cell refused because the reply buffer is full counts as a used
  grant in `xbar_eco3`, since it was sent. The specification does not say
  which it is; the interface page states the choice.
- 80,302 cells are placed in `xbar` (84,158 in `xbar_eco2` and `xbar_eco3`)
  against the ceiling of 64,000 and the specification's 32,000 (row
  `xbar-placed-cells` of `signoff/pending`).
- The scan chains are 20, not the 16 of the plan, for the same reason.
- Global routing leaves 8 gcell edges over the adjusted capacity in `xbar`
  and 3 in `xbar_fast`, none over the real track count (none in
  `xbar_compact`).
- The margins of `xbar_fast` are thin by design, +0.135 ns of setup and
  +0.036 ns of hold (fast-r3). `xbar_compact` keeps +0.006 ns of hold at
  the fast corner (compact-r3), against +0.055 ns in release 1.5.
- The metal-only change taps port 0's grant net with 1.170 ns of setup
  slack before the change and port 1's valid net with 1.996 ns, below the
  2 ns that the change aims for, since those ports have no net with more.
  Port 0's grant net keeps +0.782 ns after the change.
- Mutant 104 survives, and the verification page shows why it changes no
  output.
- The workload draws other packets in the simulator than in the sign-off
  command's build, with the same 8.000 cells per cell time.
- The Murphi models are searched to a depth of 16 steps only, because a
  full search runs past five minutes.
- The design is one flat level, so flat timing across a hierarchy does not
  apply.

The release notes give the cause and the runs behind each item.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks on release 1.0, on the patched copy of
`xbar_eco2` (with its stop cases and the failing cases of its new runs)
and on the twice-patched copy of `xbar_eco3` (with the failing cases of its
new runs), the layouts of `xbar`, `xbar_compact` and `xbar_fast` through
placement with their early sign-off runs and target checks, the failing
case of the macro DRC check, and the pin order checks. Its 26 steps took
10 minutes on a clean clone of 47482a4 with an empty home folder, beside a
sign-off run, and the last line counts the steps passed and failed.

`make signoff` builds every stage to GDS for all six layouts, runs the
project's own checks and then the whole sign-off run of each configuration
(`signoff/xbar.toml`, `signoff/xbar_eco.toml`, `signoff/xbar_compact.toml`,
`signoff/xbar_fast.toml`, `signoff/xbar_eco2.toml`,
`signoff/xbar_eco3.toml`), one after the other. The sign-off runs of
release 1.6 took 18 to 24 minutes each, one after the other, with the own
checks beside them; the macro DRC check takes 6 to 8 minutes a level.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

`make help` lists the main targets, and the release notes list every target
with what it does.

You need the sign-off command `signoff`, which judges every check, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). You also need OpenROAD for
the extraction, the pictures and the clock report, OpenSTA (`sta`) for the
hand-off check, KLayout for the GDS merge and the macro DRC check (with
the kit's DRC runner), Yosys for the cell models of the
scan shift check, Python 3 and, for `make model`, the Debian package rumur.
Every build goes to `build/`, which is not part of the repository.
