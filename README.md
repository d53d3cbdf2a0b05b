# Downstream-XBAR

Downstream-XBAR is the switching core of a multiservice aggregation switch.
It is an 8x8 label-switching cell crossbar with VC-merge output buffering,
built in IHP SG13G2. Eight ingress traffic managers send 64-byte cells, and
an iSLIP scheduler matches inputs to outputs once per 16-cycle cell time. A
registered crossbar carries the cells to eight output modules, which buffer
them in two-port SRAMs, reassemble merged flows packet by packet, rewrite the
outgoing label and pass them to eight egress framers. A single-port label
table, written by in-band control cells, gives each flow its outgoing label,
merge flag and class.

Every level has the same pin order. `xbar` is release 1.0 at 100 MHz, and
`xbar_eco` is its 104 MHz revision, made by a timing ECO on the routed
database. `xbar_compact` is closed at 104 MHz in a die a fifth smaller.
`xbar_fast` runs at 125 MHz in the outline of release 1.0, so it drops into
the same place in the chip. `xbar_eco2` is the 104 MHz stepping with its
status counters cleared on read, made by a functional ECO on the routed
database of eco-r4, and it holds 141 clusters of spare cells. `xbar_eco3`
is that stepping with an unused grant counted as a contract breach, made
in metal and vias alone through its spare cells.

![Routed layout, run base-r9](runs/xbar_routed.png)

In run base-r9 the eight cell buffer SRAMs are placed in four back-to-back
pairs on the east edge, with the egress pins in their shared channels. The
label table sits at mid-height on the west side, beside the ingress pins.

## Status

This is release 1.4. It adds the spare cells of the stepping `xbar_eco2`
and the level `xbar_eco3`, its metal-only change. The figures below come
from these whole sign-off runs with `--record`: base-r9 and eco-r4 (commit
549452f), compact-r1 (d58b504) and fast-r1 (flow files of 73f2363), all
four reproduced to the last digit by base-rec12 to fast-rec12 (d4958d1),
eco2-r2 (the stepping with its spare cells, inputs of d94d4a7) and eco3-r1
(the metal-only change, commit 4333e0c).

Release 1.4 is closed under the release bars. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit c9e434b rebuilt all six
layouts from an empty build folder, to the same DEFs byte for byte, passed
the project's own checks on each, and gave SIGNOFF PASS for all six
configurations with the record check passing, in 184 minutes (runs
base-rel14 to eco3-rel14, record [Release 1.4](runs/release_1_4.rst)). The
commits after c9e434b change only documents and run records.

Release 1.3 is not closed. Its whole `make signoff SIGNOFF_FLAGS=--release`
ran once on a clean clone of its last commit, ae6166f: `xbar` passed every
check but `lock`, which failed because the locked files now hold the limits
of `xbar_eco3` and release 1.3 does not, and the make stopped there, so the
other four levels gave no verdict in it (run base-rel13, record
[Release 1.3](runs/release_1_3.rst)). Its layouts are those of release 1.4
but for the stepping's spare cells.

The per-release figures and their history are in the run record
[Release notes](runs/release_notes.rst), the stepping's changes in
[Functional ECO of the 104 MHz stepping](runs/eco2.rst) and
[Metal-only change of the 104 MHz stepping](runs/eco3.rst), and every run
is listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

The targets are the specification's limits for each level, and each column
gives the figures of the sign-off run named in its heading.

| Figure | Target | `xbar`, base-r9 | `xbar_eco`, eco-r4 | `xbar_compact`, compact-r1 | `xbar_fast`, fast-r1 | `xbar_eco2`, eco2-r2 | `xbar_eco3`, eco3-r1 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Period, setup uncertainty | per level | 10 ns, 0.3 ns | 9.615 ns, 0.3 ns | 9.615 ns, 0.289 ns | 8.0 ns, 0.24 ns | 9.615 ns, 0.289 ns | 9.615 ns, 0.289 ns |
| Setup slack, slow corner | at least 0 | +1.679 ns | +1.294 ns | +1.271 ns | +0.164 ns | +1.293 ns | +1.235 ns |
| Hold slack, fast corner | at least 0 | +0.050 ns | +0.050 ns | +0.043 ns | +0.042 ns | +0.050 ns | +0.050 ns |
| Throughput | 8 cells per cell time | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 |
| Power, workload | | 58.0 mW | 60.3 mW | 59.9 mW | 72.9 mW | 60.3 mW | 60.3 mW |
| Static IR drop | at most 3% per rail | 0.059% | 0.061% | 0.041% | 0.070% | 0.061% | 0.061% |
| Synthesized cells | at most 64,000 | 60,386 | 60,386 | 60,380 | 60,543 | 60,609 | 62,364 |
| Placed cells | at most 64,000 | 79,000 (missed) | 79,000 (missed) | 78,759 (missed) | 79,892 (missed) | 81,356 (missed) | 81,356 (missed) |
| Die area | at most 6,200,000 um2, 4,958,000 for `xbar_compact` | 6,198,533 um2 | 6,198,533 um2 | 4,957,507 um2 | 6,198,533 um2 | 6,198,533 um2 | 6,198,533 um2 |
| Changed instances | at most 4% against eco-r4; none against `xbar_eco2` for `xbar_eco3` | -- | 0 | -- | -- | 2,356 added (2.98%) | 0 (16 spare cells used) |
| DRC markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |

The flow closes `xbar`, `xbar_eco`, `xbar_compact`, `xbar_eco2` and
`xbar_eco3` with 0.3 ns of setup uncertainty and `xbar_fast` with 3% of its
period. The synthesized counts of `xbar_eco2` and `xbar_eco3` are those of
their patched RTL, the references for equivalence. The layout of
`xbar_eco2` is the ECO revision's with the counters' 382 cells and 1,974
spare cells added, and that of `xbar_eco3` is the same set of cells,
rewired in Metal1 to Metal5 and Via1 to Via4. The counters of both are
cleared when read, and `xbar_eco3` also counts a grant left unused as a
breach, as the interface page says under "Counter reads" and "Ingress
contract breaches". The sign-off size check holds only the synthesized count, so
the placed count is listed in `signoff/pending` (see below). The clock
tree, scan, pin and routing figures of each level are in the release
notes.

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
`eco2-` and `eco3-` forms time each SDC alone with the netlist and parasitics, and check the LEF
pins, the supply pins on TopMetal1 and an empty TopMetal2.

## What is closed and what is open

Closed:

- All six levels passed the release bars in one whole `make signoff` from
  a clean clone (base-rel14 to eco3-rel14, commit c9e434b).
- The ECO round of `xbar_eco` changes 0 of 79,009 instances (eco-r4).
- The testbench passes on the RTL and the netlists, with 100% line and 99.3%
  branch coverage, and the mutant check passes its bars.
- The own scan shift, reset, clock report, utilization, hand-off, pin order
  and drop-in checks pass on every signed-off layout.
- `xbar_eco2` is made on the routed database of eco-r4 with 382 cells for
  the counters and 1,974 spare cells added (2.98% of 4%), and no start
  cell moved, resized or removed. Its routed netlist is proved equal to the
  patched RTL, its frozen check keeps pins, pin order, outline, clock tree
  and placement (eco2-r2). The spare cells stand in 141 clusters, at most
  207.5 um from any standard cell.
- `xbar_eco3` is made in metal and vias alone: 0 cells added, removed,
  resized or moved, fill included, 16 spare cells used, 54 nets routed
  again. Its routed netlist is proved equal to the twice-patched RTL, and
  its frozen check keeps ports, pins, pin order, outline, clock tree,
  placement and base layers (eco3-r1). The twice-patched testbench's new
  runs fail on the RTL of `xbar_eco2`, but for the two regressions.

Open:

- Release 1.3 is not closed: its whole `make signoff` under the release
  bars failed the lock on `xbar` and stopped (base-rel13). Release 1.4
  holds its levels and passed.
- The locked limits of `xbar_eco3` call the level a metal-only change of
  its congestion handling in their heading, which was the change first
  planned; the level counts unused grants as breaches instead. The
  figures are right and the file stays as locked (row
  `xbar_eco3-limits-heading` of `signoff/pending`).
- The router moved wires of nets that the changes do not touch: 161 nets
  (12 clock leaf nets) in the counters' change, 607 nets in placing the
  spare cells, and 4 in the metal-only change (two of them clock leaf
  nets, `clknet_leaf_20_clock_west_net_1` and
  `clknet_leaf_571_clock_trunk_net_1`). With all of them held the route
  did not close (eco2-t2, eco2-t5, eco3-t1). The clock report is
  unchanged to 1 ps.
- Density after fill ran on no layout. The kit's extra DRC rules, which
  the sign-off runs leave out, ran apart on the GDS of every layout,
  `xbar_eco2` with and without its spare cells and `xbar_eco3` included
  (862 rules, no marker; eco2s-extra and eco3-extra in release 1.4).
- The stop cases of `xbar_eco2` (`counter_stop`) set the counters by a
  module bound into the design, which the sign-off bench refuses, so they
  run by `make eco2-bench-stop` and its mutants do not see them. None of
  the sign-off's mutants fell in the clear logic, nor in the breach logic
  of `xbar_eco3`.
- A control cell refused because the reply buffer is full counts as a used
  grant in `xbar_eco3`, since it was sent. The specification does not say
  which it is; the interface page states the choice.
- 81,356 cells are placed in `xbar_eco2` and `xbar_eco3` (79,000 in
  base-r9) against the ceiling of 64,000 and the specification's 32,000
  (row `xbar-placed-cells` of `signoff/pending`).
- The scan chains are 20, not the 16 of the plan, for the same reason.
- Global routing leaves 2 gcell edges over the adjusted capacity in `xbar`
  and 5 in `xbar_fast`, none over the real track count.
- The margins of `xbar_fast` are thin by design, +0.164 ns of setup and
  +0.042 ns of hold (fast-r1).
- The sign-off `frozen` check refuses a start DEF equal to the final one
  (eco-r1, tried again with version 1.6d in releases 1.2 to 1.4), so
  `eco/frozen_layout.py` holds the layout of `xbar_eco`. The checks of
  `xbar_eco2` and `xbar_eco3` start from other DEFs and pass.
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
placement with their early sign-off runs and target checks, and the pin
order checks. Its 25 steps took 10 minutes on a clean clone of c9e434b
with an empty home folder, beside the rebuild of release 1.4's release
run, and the last line counts the steps passed and failed.

`make signoff` builds every stage to GDS for all six layouts, runs the
project's own checks and then the whole sign-off run of each configuration
(`signoff/xbar.toml`, `signoff/xbar_eco.toml`, `signoff/xbar_compact.toml`,
`signoff/xbar_fast.toml`, `signoff/xbar_eco2.toml`,
`signoff/xbar_eco3.toml`), one after the other. It took 184 minutes for
the six levels in release 1.4 (22 to 28 minutes a sign-off run on a quiet
machine, over an hour under load). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

`make help` lists the main targets, and the release notes list every target
with what it does.

You need the sign-off command `signoff`, which judges every check, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). You also need OpenROAD for
the pictures and the clock report, OpenSTA (`sta`) for the hand-off check,
KLayout for the GDS merge, Yosys for the cell models of the scan shift
check, Python 3 and, for `make model`, the Debian package rumur. Every build
goes to `build/`, which is not part of the repository.
