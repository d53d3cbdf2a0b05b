# Downstream-XBAR

Downstream-XBAR is the switching core of a multiservice aggregation switch:
an 8x8 label-switching cell crossbar with VC-merge output buffering, in IHP
SG13G2. Eight ingress traffic managers send 64-byte cells, an iSLIP
scheduler matches inputs to outputs once per 16-cycle cell time, a
registered crossbar carries the cells, and eight output modules buffer them
in two-port SRAMs, reassemble merged flows packet by packet, rewrite the
outgoing label and send them to eight egress framers. A single-port label
table, written by in-band control cells, gives each flow its outgoing
label, merge flag and class. The base revision runs at 100 MHz, and a
timing ECO raises the next stepping to 104 MHz. A compact derivative lays
the same design out again in a die a fifth smaller, closed at 104 MHz
from synthesis on, for a lower-cost chip of the next stepping. A fast
speed grade closes the same design at 125 MHz in release 1.0's outline,
so that it drops into the same place in the chip.

![Routed layout, run base-r9](runs/xbar_routed.png)

The routed layout of run base-r9: the eight cell buffer SRAMs in four
back-to-back pairs on the east edge with the egress pins in their shared
channels, the label table at mid-height on the west side, and the ingress
pins on the west edge.

## Release 1.2

This is release 1.2: release 1.0 and the compact derivative, both
unchanged, and the fast speed grade. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit d4958d1 rebuilt all
four layouts from an empty build folder, passed the own checks of each, and
gave SIGNOFF PASS for `signoff/xbar.toml` (run base-rec12, 29 checks),
`signoff/xbar_eco.toml` (eco-rec12, 30 checks), `signoff/xbar_compact.toml`
(compact-rec12, 29 checks) and `signoff/xbar_fast.toml` (fast-rec12, 29
checks), in 204 minutes (run record "Release 1.2"). The record it wrote is
equal line for line to the committed `runs/signoff.csv`, so every figure
below reproduces to the last digit. Later commits change only documents
(this README, `doc/` and `runs/`) and the tools notes, and add
`signoff/xbar_extra.toml`, the configuration of the separate extra DRC
runs, which no make target uses.

Release 1.0's figures come from `make signoff SIGNOFF_FLAGS=--record` on
a clean checkout of commit 549452f, runs base-r9 (100 MHz) and eco-r4
(104 MHz), and from the release runs of release 1.0 (base-rel and
eco-rel, commit ca06598), unless a row says otherwise. The derivative's
figures come from run compact-r1, the flow and whole sign-off of its
layout at commit d58b504 with `--record`, and its release run
compact-rel11 (commit 306eaab). Neither layout changed in release 1.2:
rebuilt from an empty build folder after the shared constraints and flow
scripts changed, their final DEFs are equal byte for byte to those of the
release runs of release 1.1, and their GDS equal by its digest without
time stamps (run record "Release 1.2"). The grade's figures come
from run fast-r1, the whole sign-off of its layout with `--record` on a
working tree whose flow files equal those of commit 73f2363, which
fast-rec12 rebuilt to the same DEF and reproduced. The size
target is missed and stands in `signoff/pending` (see below).

### Release 1.0

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 cells per cell time, sustained | 8.000 | bench `+test=workload` |
| First-beat latency | 8 cycles uncontended, 15 with eight lookups | 8 and 15 | bench `+test=latency` |
| Core clock, base | 10 ns at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | setup slack +1.679 ns (label table read); reset release +2.082 ns; shift mode +10.365 ns | base-r9 sign-off |
| Core clock, ECO | 9.615 ns, same conditions | setup slack +1.294 ns (label table read); reset release +1.697 ns | eco-r4 sign-off |
| Hold | 50 ps uncertainty, at every corner | +0.050 ns (fast corner), both revisions | base-r9, eco-r4 |
| ECO | at most 4% of instances changed | 0 of 79,009 (0%): the base layout meets 9.615 ns as routed | eco-r4 |
| Insertion delay | at most 2.7 ns, SRAM clock pins included | 2.161 ns slow, 1.500 typical, 0.896 fast | base-r9, clock report |
| Skew | at most 0.6 ns | 0.265 ns slow, 0.197 typical, 0.130 fast | base-r9, clock report |
| Port registers | within 0.25 ns of their mean | 0.111 ns slow, 0.096 typical, 0.041 fast | base-r9, clock report |
| Static IR drop | 3% per rail | 0.059% (0.71 mV) at 58.0 mW; 0.061% (0.74 mV) at 60.3 mW at 104 MHz | base-r9, eco-r4 sign-off |
| Cells | about 32,000 placed | 60,386 synthesized, 79,000 placed | base-r9 sign-off |
| Slot count | 32 to 64, nearest 32,000 cells | 32 (64 gives 82,086 synthesized) | trial-64, base-p2 |
| Outline | 1.3 tall to 1 wide, 48% starting utilization; die at most 6,200,000 um2 | 2,183.5 x 2,838.8 um die (1.300), 6,198,533 um2, frozen; 48.9% | base-r9 sign-off goals, utilization |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal1 to Metal5; grid on Metal1, TopMetal1 and Metal5 over the SRAMs; nothing on TopMetal2 | base-r9 sign-off routing, hand-off check |
| Scan | full scan, chains of at most 1,000, 25 MHz shift | 19,218 flip-flops in 20 chains of at most 961; shift met | base-r9, scan shift |

The clock-tree figures are without derates, from the project's clock
report at each corner; the sign-off clocks check passes on the same
layout (port registers within 0.148 ns of their mean at the slow corner).
The IR figure is fed over all 36 TopMetal1 pin straps of each rail, as
the block's pins are, so the chip's own grid adds its drop on top.

### Compact derivative

The derivative has the RTL, macros, pin sides and order, clock structure,
grid layers, scan and targets of release 1.0, with two departures from the
statement of work, on purpose: its outline starts at 61.3% utilization
against the statement of work's 48%, and it is closed at 104 MHz from
synthesis on, without a 100 MHz base and an ECO round, so it has no count
of changed instances. Its settings are `compact/config.mk`, its
derivation is in the specification (section "Compact derivative"), and
the label table's place at the south edge was chosen by trials at global
route (run record "Compact derivative outline trials").

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Die | at most 4,958,000 um2 (80% of release 1.0), 1.3 tall to 1 wide | 1,954.56 x 2,536.38 um (1.298), 4,957,507 um2; core 4,030 sites by 665 rows | compact-r1 sign-off goals, target check |
| Starting utilization | about 61% (departure from 48%) | 61.3% at the floorplan, 65.1% routed | compact-r1, utilization |
| Core clock | 9.615 ns from synthesis on (departure), slow 1.08 V 125 C, 5% OCV, 0.289 ns setup uncertainty | setup slack +1.271 ns (scheduler path); table read +1.395 ns (flow's timing); reset recovery +2.375 ns; shift mode +11.159 ns | compact-r1 sign-off |
| Hold | 50 ps uncertainty, at every corner | +0.043 ns (fast corner) | compact-r1 sign-off |
| Insertion delay | at most 2.7 ns | 2.162 ns slow, 1.512 typical, 0.870 fast | compact-r1, clock report |
| Skew | at most 0.6 ns | 0.321 ns slow, 0.254 typical, 0.119 fast | compact-r1, clock report |
| Port registers | within 0.25 ns of their mean | 0.152 ns slow, 0.131 typical, 0.058 fast | compact-r1, clock report |
| Static IR drop | 3% per rail | 0.041% (0.49 mV) at 59.9 mW | compact-r1 sign-off |
| Throughput | 8 cells per cell time | 8.000 | compact-r1 bench |
| Cells | about 32,000 placed | 78,759 placed (60,380 synthesized by the sign-off count) | compact-r1 sign-off |
| Pins | sides and order of release 1.0 | 440 west, 288 east, 44 south, in release 1.0's order | compact-r1, pin order check |
| Scan | chains of at most 1,000, 25 MHz shift | 20 chains of at most 961; shift met | compact-r1, scan shift |
| Routing | no overflow, DRC and LVS clean | 0 gcell edges over the adjusted capacity; 0 DRC markers; LVS clean | compact-r1 |

The derivative's routed layout and routing usage map are
`runs/xbar_compact_routed.png` and `runs/xbar_compact_routing_usage.png`.

### Fast speed grade

The grade has the RTL, macros, outline, pin sides and order, macro places,
grid, clock structure and scan of release 1.0, closed at 125 MHz (8.0 ns)
from synthesis on with 3% setup uncertainty. The label table's data
registers get their clock 0.44 ns after the table's clock pin, which the
tree puts at its early end, because the table's own clock to output leaves
no room for the read at 8.0 ns. Every repair aims 0.1 ns past the
constraints, and the routed database goes through the timing ECO round
before the final stage. Its settings are `fast/config.mk`, its budgets and
offset are derived in the specification (section "Fast speed grade"), and
its trials and closure have run records ("Fast speed grade trials", "Fast
speed grade closure").

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 8.0 ns from synthesis on, slow 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | setup slack +0.164 ns (label table read); scheduler +0.237 ns, reset release +1.830 ns, cell buffer read +0.387 ns (flow's timing); shift mode +12.196 ns | fast-r1 sign-off |
| Hold | 50 ps uncertainty, at every corner | +0.042 ns (fast corner) | fast-r1 sign-off |
| Outline | release 1.0's, die at most 6,200,000 um2 | 2,183.52 x 2,838.78 um, 6,198,533 um2; outline, 772 pins in order, 9 macros and grid equal to release 1.0's routed layout | fast-r1 sign-off goals, drop-in check |
| Insertion delay | at most 2.7 ns | 2.136 ns slow, 1.473 typical, 0.869 fast | fast-r1, clock report |
| Skew | at most 0.6 ns over all sinks, offset counted | 0.448 ns slow, 0.273 typical, 0.174 fast | fast-r1, clock report |
| Table offset | smallest that closes the read | 0.439 ns slow, 0.267 typical, 0.168 fast (one delay cell) | fast-r1, clock report |
| Port registers | within 0.25 ns of their mean | 0.106 ns slow, 0.087 typical, 0.041 fast | fast-r1, clock report |
| Static IR drop | 3% per rail | 0.070% (0.84 mV) at 72.9 mW | fast-r1 sign-off |
| Throughput | 8 cells per cell time | 8.000 | fast-r1 bench |
| First-beat latency | 8 cycles uncontended, 15 with eight lookups | 8 and 15 on the routed netlist | `make fast-netlist-bench NETLIST_STAGE=final` |
| Cells | about 32,000 placed; at most 64,000 synthesized | 60,543 synthesized, 79,892 placed | fast-r1 sign-off |
| Scan | chains of at most 1,000, 25 MHz shift | 20 chains of at most 961; shift met | fast-r1, scan shift |
| Routing | no overflow, DRC and LVS clean | 5 gcell edges over the adjusted capacity, none over the real one; 0 DRC markers; LVS clean | fast-r1 |

The grade's routed layout and routing usage map are
`runs/xbar_fast_routed.png` and `runs/xbar_fast_routing_usage.png`.

## Hand-off

Each revision's views are built by make from a clean checkout. The
integration notes (`doc/integration.rst`, section "Views") say how to use
them.

| View | Base revision, 100 MHz | ECO revision, 104 MHz | Compact derivative, 104 MHz | Fast speed grade, 125 MHz |
| --- | --- | --- | --- | --- |
| GDS with the SRAMs merged in | `make gds`: `build/flow/base/final/xbar.gds` | `make eco`: `build/flow/eco/final/xbar.gds` | `make compact-gds`: `build/flow/compact/final/xbar.gds` | `make fast-gds`: `build/flow/fast/final/xbar.gds` |
| LEF abstract | `make views`: `build/flow/base/views/xbar.lef` | `make eco`: `build/flow/eco/views/xbar.lef` | `make compact-views`: `build/flow/compact/views/xbar.lef` | `make fast-views`: `build/flow/fast/views/xbar.lef` |
| Liberty, slow and fast | `make views`: `build/flow/base/views/xbar_slow.lib`, `xbar_fast.lib` | `make eco`: `build/flow/eco/views/xbar_slow.lib`, `xbar_fast.lib` | `make compact-views`: `build/flow/compact/views/xbar_slow.lib`, `xbar_fast.lib` | `make fast-views`: `build/flow/fast/views/xbar_slow.lib`, `xbar_fast.lib` |
| Netlist with scan | `make views`: `build/flow/base/views/xbar.v` | `make eco`: `build/flow/eco/views/xbar.v` | `make compact-views`: `build/flow/compact/views/xbar.v` | `make fast-views`: `build/flow/fast/views/xbar.v` |
| SPEF, slow and fast | `make views`: `build/flow/base/views/xbar_slow.spef`, `xbar_fast.spef` | `make eco`: `build/flow/eco/views/xbar_slow.spef`, `xbar_fast.spef` | `make compact-views`: `build/flow/compact/views/xbar_slow.spef`, `xbar_fast.spef` | `make fast-views`: `build/flow/fast/views/xbar_slow.spef`, `xbar_fast.spef` |
| SDC, functional and shift modes | `make views`: `build/flow/base/views/xbar_func.sdc`, `xbar_shift.sdc` | `make eco`: `build/flow/eco/views/xbar_func.sdc`, `xbar_shift.sdc` | `make compact-views`: `build/flow/compact/views/xbar_func.sdc`, `xbar_shift.sdc` | `make fast-views`: `build/flow/fast/views/xbar_func.sdc`, `xbar_shift.sdc` |

The SDC of each layout is written for it: it gives its period and setup
uncertainty as values and names the register clock pin that its port
budgets count from, so it reads without any script of the flow. `make
own-checks`, `make eco-own-checks`, `make compact-own-checks` and `make
fast-own-checks` time each SDC in the timer alone with the netlist
and parasitics, and check that the LEF's pins are the routed pins on
their sides, that the supply pins are on TopMetal1 alone and that nothing
of the block lies on TopMetal2.

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review table,
  protocol models and verification pages in `doc/`.
- Second RTL freeze at commit 948e8e7, which fixed the four cases of a
  second review of the plan (design review findings DR13 to DR16). The
  first freeze was commit 8ef8e0d. The outline of the first freeze is kept
  as a setting, and the specification's limits now hold the die to
  6,200,000 um2 (goal passed in base-r9).
- The testbench passes on the RTL and on both netlists, line and branch
  coverage are 100% and 99.3%, and the mutant check passes its bars.
- The layout: placement keeps no buffers of the placer, the reset
  synchronizer stands beside `rst_n`, and the scan enable tree has full
  leaves. The run record "Layout cells, placement density and reset"
  accounts for every cell that the layout adds (`make cell-account`),
  derives the placement density of 0.60 from trials at 0.45 and 0.70 and
  the routing usage map (`make congestion-map`), and gives the reset
  paths before and after.
- The base revision at 100 MHz: `make signoff` on a clean checkout of
  commit 549452f rebuilt every stage and gave SIGNOFF PASS for
  `signoff/xbar.toml` (run base-r9, 29 checks passed, DRC and LVS
  included) and renewed `runs/signoff.csv`. The project's own scan shift,
  four-state reset, clock report, utilization and hand-off checks pass on
  the same layout.
- Release runs: `make signoff SIGNOFF_FLAGS=--release` on a clean
  checkout of commit ca06598 gave SIGNOFF PASS for both configurations
  under the release bars (runs base-rel, 30 checks, and eco-rel, 31
  checks), with the figures of base-r9 and eco-r4 (run record "Release
  1.0").
- The 104 MHz revision: the ECO round at 9.615 ns changes no cell, because
  the routed base meets the shorter period, and the same `make signoff`
  gave SIGNOFF PASS for `signoff/xbar_eco.toml` (run eco-r4), with the
  frozen layout, scan shift, hand-off and clock report checks of the ECO
  revision passing. The round's repair path was seen to work at 8.4 ns
  (run eco-p2).
- The compact derivative at 104 MHz in a die of 4,957,507 um2 (goal at
  most 4,958,000): SIGNOFF PASS for `signoff/xbar_compact.toml` at the
  first whole run (compact-r1, 29 checks, DRC and LVS included), with its
  own scan shift, reset, clock report, utilization, hand-off, target and
  pin order checks passing on the same layout. Its outline is derived in
  the specification, its review findings are DR17 to DR21, and the three
  outline trials and the closure have their run records.
- Release runs of release 1.1: `make signoff SIGNOFF_FLAGS=--release` on
  a clean checkout of commit 306eaab rebuilt all three layouts, passed the
  own checks of each, and gave SIGNOFF PASS for all three configurations
  under the release bars with the record check passing (runs base-rel11,
  eco-rel11 and compact-rel11, run record "Release 1.1").
- Release 1.2's whole run with the record: all four configurations signed
  off from a clean checkout (runs base-rec12 to fast-rec12), with the
  record reproduced line for line.
- The fast speed grade at 125 MHz in release 1.0's outline: SIGNOFF PASS
  for `signoff/xbar_fast.toml` at its first whole run (fast-r1, 29 checks,
  DRC and LVS included), with its own scan shift, reset, clock report
  (the table offset stated at every corner), utilization, hand-off, target,
  pin order and drop-in checks and the testbench's latency test on its
  routed netlist passing on the same layout. All twelve testbench runs
  pass on its routed netlist as well. Its review findings are DR22
  to DR25. The scheduler met at 8.0 ns by synthesis and repair, so the RTL
  is unchanged and no patch was needed.
- The functional constraints take 3% of the period as setup uncertainty for
  the grade, and say which period each layout uses; release 1.0 and the
  derivative keep 0.3 ns, and their rebuilt final DEFs are equal byte for
  byte to those of release 1.1.

Open:

- The sign-off runs leave out the kit's extra DRC rules, as a release of
  over 10,000 cells does, and the density rules after fill. The extra
  rules ran on the GDS of release 1.0 and of the fast grade (runs
  base-extra and fast-extra, 862 rules, no marker, 112 and 123 minutes;
  run record "Extra DRC rules"). They were not run on the derivative's
  GDS, and density after fill was not run on any layout.
- `make signoff SIGNOFF_FLAGS=--release` was not run as a whole for
  release 1.2, because a whole run of the four configurations takes about
  three and a half hours and only the run with `--record` fitted. The
  grade alone passed under the release bars on the same layout (`signoff
  run signoff/xbar_fast.toml --release`, run fast-rel12, 30 checks, record
  check passing, in the working folder after the release run), and
  release 1.0 and the derivative last passed under them in release 1.1
  (runs base-rel11, eco-rel11, compact-rel11), whose layouts are
  unchanged.
- The design is about two and a half times the specification's size of
  32,000 cells, even at the smallest slot count: 79,000 cells placed
  (78,759 in the derivative, 79,892 in the fast grade), over the ceiling
  of 64,000 in the specification's limits, which the sign-off size check
  holds only to the synthesized count (60,386, and 60,543 in the grade
  synthesized at 8.0 ns). It
  stands in `signoff/pending`. The plan did not count the packet states
  per input and class (800 flip-flops in each output module) or the 800
  clock gates of the descriptor files, and of the 22,274 cells that the
  layout adds it counted 3,860. The specification's unit table and the
  run record "Layout cells, placement density and reset" have the
  breakdown.
- The scan chains are 20, not the 16 of the plan, for the same reason.
- Global routing of release 1.0 leaves 2 gcell edges over the adjusted
  capacity (none over the real track count) in the crossbar column, and
  the fast grade 5. The derivative leaves none.
- The fast grade's margins are thin by design: +0.164 ns of setup on the
  table read and +0.042 ns of hold at sign-off. Its table offset is one
  delay cell above the plan's sizing of 0.34 ns, because without it the
  read missed by 5 ps at the tree's estimate.
- The sign-off command's `frozen` check takes no start DEF equal to the
  final one, which the ECO round writes when it changes nothing; tried
  again with the command's version 1.6d for release 1.2 (`--only frozen`
  with the base DEF as start), it still stops with "frozen.start is the
  final layout itself". The ECO configuration starts it from the
  base netlist (ports, netlist, logic, clock tree), and the project's own
  `eco/frozen_layout.py` holds the outline, pins, pin order, macros and
  grid (run record "Timing ECO at 104 MHz").
- One mutant survives. The verification page shows why it changes no
  output; the sign-off command's own proof did not settle it.
- The workload run draws other packets in the bench's simulator than in
  the sign-off command's build, because the order in which SystemVerilog
  evaluates function arguments is left open; both give 8.000 cells per
  cell time (verification page).
- The Murphi models are searched to a depth of 16 steps only, because a
  full search runs past five minutes; the protocol models page says what
  they leave out.
- The design is one flat level, so the flat timing across a hierarchy
  that the statement of work asks for does not apply.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs four groups
side by side, each of them step by step, and the layouts at 4 threads each:

- the sign-off command's lock, design, bench, coverage and mutant checks;
- release 1.0's flow through placement, its early sign-off run, the
  equivalence proof of the placed netlist, the floorplan and scan target
  check, the scan shift and four-state reset checks, the testbench's
  latency test on the synthesized netlist, and the bad-input cases of
  these checks;
- the derivative's flow through placement, its early run and its target
  check;
- the fast grade's flow through placement, its early run and its target
  check.

It then runs the pin order checks of the derivative and the grade against
release 1.0, with the derivative's bad-input case, and ends with a line
that counts the passed and failed steps. On a clean clone of commit
8ed71a3 with an empty home folder it passed all 20 steps in 11 minutes,
and on one of commit d4958d1 in 11.5 minutes with a whole `make signoff`
running beside it on the same machine. The
`function` group is the longest: the sign-off command builds the bench
three times (bench, coverage, mutants) without optimization, one build
after another, and runs about 4 minutes of mutants and a minute of mutant
proofs; none of this is in the project's hands. The three layouts to
placement and their early runs take about 6 minutes each beside it.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan with scan and power grid, placement |
| `make gds views` | clock tree, routing, final database, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/base/views/` |
| `make eco` | the 104 MHz ECO round on the routed base database, with its GDS and views in `build/flow/eco/` |
| `make signoff` | every stage to GDS for both revisions, the derivative and the fast grade, the project's own checks and the whole sign-off run of each (`signoff/xbar.toml`, `signoff/xbar_eco.toml`, `signoff/xbar_compact.toml`, `signoff/xbar_fast.toml`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make compact-TARGET` | any flow or check target for the compact derivative, in `build/flow/compact/` with `compact/config.mk`: `compact-place`, `compact-gds`, `compact-views`, `compact-own-checks`, `compact-check-targets`, `compact-pin-order` |
| `make fast-TARGET` | any flow or check target for the fast speed grade, in `build/flow/fast/` with `fast/config.mk`: `fast-place`, `fast-route-eco`, `fast-gds`, `fast-views`, `fast-own-checks`, `fast-check-targets`, `fast-pin-order`, `fast-netlist-bench` |
| `make drop-in` | the fast grade's routed outline, pins and their order, macros and grid against release 1.0's |
| `make netlist-bench` | the testbench's latency test (`NETLIST_TESTS` for others) on the synthesized netlist, or the routed one with `NETLIST_STAGE=final` |
| `make route-trial` | an outline trial to global route, with its usage map (`compact-route-trial` for the derivative) |
| `make own-checks` | scan shift, four-state reset, clock report, utilization and hand-off checks |
| `make eco-own-checks` | frozen layout, scan shift, hand-off and clock report of the ECO revision |
| `make cell-account` | the final layout's cells by kind, by the step that added them and by the net they serve |
| `make congestion-map` | the routing usage map of the final layout, `runs/xbar_routing_usage.png` |
| `make units` | each unit synthesized alone, for the specification's unit table |
| `make bench` | the testbench runs on the RTL |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make checks` | floorplan and scan target check |
| `make model` | the Murphi protocol models (outside CI) |

The project needs the machine's sign-off command `signoff`, which judges
every check, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, together with OpenROAD for pictures and
the clock report, OpenSTA (`sta`) for the hand-off check, KLayout for
the GDS merge, Yosys for the cell models of the scan shift check, Python 3
and, for `make model`, the Debian package rumur. The
build goes to `build/`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the Murphi models |
| `tb/` | the testbench and its run script |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | flow settings, stage scripts and the target check |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, protocol models, verification |
| `runs/` | the runs table, run records, the layout pictures and the usage maps |
| `eco/` | the timing ECO round, its make include, design description and frozen layout check |
| `compact/` | the compact derivative's settings, make include and design description |
| `fast/` | the fast speed grade's settings, make include and design description |
| `tests/cases/` | inputs that the project's own checks must reject |
