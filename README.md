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
database of eco-r4.

![Routed layout, run base-r9](runs/xbar_routed.png)

In run base-r9 the eight cell buffer SRAMs are placed in four back-to-back
pairs on the east edge, with the egress pins in their shared channels. The
label table sits at mid-height on the west side, beside the ingress pins.

## Status

The figures below are those of release 1.2. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit d4958d1 rebuilt all
four layouts from an empty build folder and gave SIGNOFF PASS for each (runs
base-rec12, eco-rec12, compact-rec12 and fast-rec12). The record it wrote
equals the committed `runs/signoff.csv` line for line, so the figures of
base-r9, eco-r4, compact-r1 and fast-r1 reproduce to the last digit.

Release 1.3 is in progress. It adds `xbar_eco2`, whose whole sign-off run
with `--record` (eco2-r1, on a working tree whose inputs equal commit
7785b75) gave SIGNOFF PASS, and its column
below comes from that run. The whole `make signoff` of release 1.3, which
rebuilds and signs off all five levels from a clean checkout, has not run
yet. The per-release figures and their history are in the run record
[Release notes](runs/release_notes.rst), the stepping's change in
[Functional ECO of the 104 MHz stepping](runs/eco2.rst), and every run is
listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

The targets are the specification's limits for each level, and each column
gives the figures of the sign-off run named in its heading.

| Figure | Target | `xbar`, base-r9 | `xbar_eco`, eco-r4 | `xbar_compact`, compact-r1 | `xbar_fast`, fast-r1 | `xbar_eco2`, eco2-r1 |
| --- | --- | --- | --- | --- | --- | --- |
| Period, setup uncertainty | per level | 10 ns, 0.3 ns | 9.615 ns, 0.3 ns | 9.615 ns, 0.289 ns | 8.0 ns, 0.24 ns | 9.615 ns, 0.289 ns |
| Setup slack, slow corner | at least 0 | +1.679 ns | +1.294 ns | +1.271 ns | +0.164 ns | +1.294 ns |
| Hold slack, fast corner | at least 0 | +0.050 ns | +0.050 ns | +0.043 ns | +0.042 ns | +0.050 ns |
| Throughput | 8 cells per cell time | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 |
| Power, workload | | 58.0 mW | 60.3 mW | 59.9 mW | 72.9 mW | 60.3 mW |
| Static IR drop | at most 3% per rail | 0.059% | 0.061% | 0.041% | 0.070% | 0.061% |
| Synthesized cells | at most 64,000 | 60,386 | 60,386 | 60,380 | 60,543 | 60,609 |
| Placed cells | at most 64,000 | 79,000 (missed) | 79,000 (missed) | 78,759 (missed) | 79,892 (missed) | 79,382 (missed) |
| Die area | at most 6,200,000 um2, 4,958,000 for `xbar_compact` | 6,198,533 um2 | 6,198,533 um2 | 4,957,507 um2 | 6,198,533 um2 | 6,198,533 um2 |
| Changed instances against eco-r4 | at most 4% | -- | 0 | -- | -- | 382 added (0.48%) |
| DRC markers | 0 | 0 | 0 | 0 | 0 | 0 |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |

The flow closes `xbar`, `xbar_eco`, `xbar_compact` and `xbar_eco2` with
0.3 ns of setup uncertainty and `xbar_fast` with 3% of its period. The
synthesized count of `xbar_eco2` is that of the patched RTL, its reference
for equivalence; its layout is the ECO revision's with 382 cells added.
The counters of `xbar_eco2` are cleared when read, as the interface page
says under "Counter reads". The sign-off size check
holds only the synthesized count, so the placed count is listed in
`signoff/pending` (see below). The clock tree, scan, pin and routing figures
of each level are in the release notes.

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
script of the flow. `make own-checks` and its `eco-`, `compact-`, `fast-`
and `eco2-` forms time each SDC alone with the netlist and parasitics, and check the LEF
pins, the supply pins on TopMetal1 and an empty TopMetal2.

## What is closed and what is open

Closed:

- All four signed-off levels pass the release bars (base-rel11, eco-rel11,
  compact-rel11, fast-rel12).
- The ECO round of `xbar_eco` changes 0 of 79,009 instances (eco-r4).
- The testbench passes on the RTL and the netlists, with 100% line and 99.3%
  branch coverage, and the mutant check passes its bars.
- The own scan shift, reset, clock report, utilization, hand-off, pin order
  and drop-in checks pass on every signed-off layout.
- `xbar_eco2` is made on the routed database of eco-r4 with 382 cells
  added (0.48%) and no start cell moved, resized or removed. Its routed
  netlist is proved equal to the patched RTL, its frozen check keeps
  pins, pin order, outline, clock tree and placement, and the patched
  testbench's new runs fail on the unpatched RTL (eco2-r1, record
  "Functional ECO of the 104 MHz stepping").

Open:

- The whole `make signoff` of release 1.3 (five levels from a clean
  checkout, `--record` and then `--release`) has not run. `xbar_eco2` ran
  alone with `--record` (eco2-r1). The release bars were not run as a whole
  for release 1.2 either: only `xbar_fast` ran under them (fast-rel12),
  and the other layouts are unchanged since release 1.1.
- Density after fill ran on no layout. The kit's extra DRC rules ran on
  the GDS of every layout (base-extra, fast-extra, eco2-extra,
  compact-extra: 862 rules, no marker).
- In `xbar_eco2` the router moved the wires of 161 nets that the change
  does not touch, 12 of them clock leaf nets, where their Metal1 or Metal2
  wire crossed a new cell. With every such wire held the route did not
  close (eco2-t2, eco2-t5). The clock report is unchanged to 1 ps.
- The stop cases of `xbar_eco2` (`counter_stop`) set the counters by a
  module bound into the design, which the sign-off bench refuses, so they
  run by `make eco2-bench-stop` and its mutants do not see them. None of
  the sign-off's 50 mutants fell in the clear logic.
- 79,000 cells are placed (base-r9) against the ceiling of 64,000 and the
  specification's 32,000 (row `xbar-placed-cells` of `signoff/pending`).
- The scan chains are 20, not the 16 of the plan, for the same reason.
- Global routing leaves 2 gcell edges over the adjusted capacity in `xbar`
  and 5 in `xbar_fast`, none over the real track count.
- The margins of `xbar_fast` are thin by design, +0.164 ns of setup and
  +0.042 ns of hold (fast-r1).
- The sign-off `frozen` check refuses a start DEF equal to the final one
  (eco-r1, tried again with version 1.6d in this release), so
  `eco/frozen_layout.py` holds the layout of `xbar_eco`. The check of
  `xbar_eco2` starts from the ECO revision's DEF and passes.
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
command's function checks on release 1.0 and on the patched copy of
`xbar_eco2` (with its stop cases and the failing cases of its new runs),
the layouts of `xbar`, `xbar_compact` and `xbar_fast` through placement
with their early sign-off runs and target checks, and the pin order checks.
Its 23 steps took 11 minutes on a clean clone of 7ce2f4e with an empty home
folder, and the last line counts those passed and failed.

`make signoff` builds every stage to GDS for all five layouts, runs the
project's own checks and then the whole sign-off run of each configuration
(`signoff/xbar.toml`, `signoff/xbar_eco.toml`, `signoff/xbar_compact.toml`,
`signoff/xbar_fast.toml`, `signoff/xbar_eco2.toml`). It took three and a
half hours for four levels in release 1.2, and the stepping adds about an
hour. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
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
