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
timing ECO raises the next stepping to 104 MHz.

![Routed layout, run base-r7](runs/xbar_routed.png)

The routed layout of run base-r7: the eight cell buffer SRAMs in four
back-to-back pairs on the east edge with the egress pins in their shared
channels, the label table at mid-height on the west side, and the ingress
pins on the west edge.

## Targets and results

Figures come from the whole sign-off of both revisions, runs base-r7
(100 MHz) and eco-r2 (104 MHz), built from commit 1807e2a, unless a
row says otherwise. Both whole `signoff run`s ended in SIGNOFF PASS, so
both revisions are signed off at their clocks. The size target is missed
and stands in `signoff/pending` (see below).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 cells per cell time, sustained | 8.000 | bench `+test=workload` |
| First-beat latency | 8 cycles uncontended, 15 with eight lookups | 8 and 15 | bench `+test=latency` |
| Core clock, base | 10 ns at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | setup slack +0.756 ns (reset recovery path), +1.500 ns on `clk` paths; shift mode +8.046 ns | base-r7 sign-off |
| Core clock, ECO | 9.615 ns, same conditions | setup slack +0.756 ns (reset recovery path), +1.240 ns on `clk` paths | eco-r2 sign-off |
| Hold | 50 ps uncertainty, at every corner | +0.059 ns (fast corner), both revisions | base-r7, eco-r2 |
| ECO | at most 4% of instances changed | 0 of 80,605 (0%): the base layout meets 9.615 ns as routed | eco-r1 |
| Insertion delay | at most 2.7 ns, SRAM clock pins included | 2.323 ns slow, 1.616 typical, 0.963 fast | base-r7, clock report |
| Skew | at most 0.6 ns | 0.314 ns slow, 0.236 typical, 0.136 fast | base-r7, clock report |
| Port registers | within 0.25 ns of their mean | 0.103 ns slow, 0.142 typical, 0.049 fast | base-r7, clock report |
| Static IR drop | 3% per rail | 0.057% (0.68 mV) at 58.8 mW; 0.059% (0.71 mV) at 61.1 mW at 104 MHz | base-r7, eco-r2 sign-off |
| Cells | about 32,000 placed | 60,386 synthesized, 80,596 placed | base-r7 sign-off |
| Slot count | 32 to 64, nearest 32,000 cells | 32 (64 gives 82,086 synthesized) | trial-64, base-p2 |
| Outline | 1.3 tall to 1 wide, 48% starting utilization | 2,183.5 x 2,838.8 um die (1.300), frozen; 48.9% | base-r7, utilization |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal1 to Metal5; grid on Metal1, TopMetal1 and Metal5 over the SRAMs; nothing on TopMetal2 | base-r7 sign-off routing |
| Scan | full scan, chains of at most 1,000, 25 MHz shift | 19,218 flip-flops in 20 chains of at most 961; shift met | base-r7, scan shift |

The clock-tree figures are without derates, from the project's clock
report at each corner; the sign-off clocks check passes on the same
layout. The IR figure is fed over all 36 TopMetal1 pin straps of each
rail, as the block's pins are, so the chip's own grid adds its drop on
top. The worst setup slack of both revisions is the recovery path from
`rst_n` to the reset synchronizer, which a 5 ns maximum delay bounds
whatever the period.

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review table,
  protocol models and verification pages in `doc/`.
- Second RTL freeze at commit 948e8e7, which fixed the four cases of a
  second review of the plan (design review findings DR13 to DR16): a
  truncated unmerged packet keeps its end mark, every cell is held to
  `thr_nrt_cell` and an output-wide `reassembly_cap`, iSLIP keeps its
  pointers per class, and a packet status command lets software merge a
  flow onto a label in use. The first freeze was commit 8ef8e0d. The
  outline of the first freeze is kept as a setting: a die of 2,183.52 x
  2,838.78 um with a core of 2,163.36 x 2,816.10 um at 10 um margins.
- The testbench passes on the RTL and on both netlists, line and branch
  coverage are 100% and 99.3%, and the mutant check passes its bars.
- The flow from synthesis to GDS and hand-off views (`make gds views`),
  and the ECO round with its own GDS and views (`make eco`).
- The base revision at 100 MHz: `make signoff` on a clean checkout of
  commit 1807e2a rebuilt every stage and gave SIGNOFF PASS for
  `signoff/xbar.toml` (run base-r7, 29 checks passed, DRC and LVS
  included), and the project's own scan shift, four-state reset, clock
  report and utilization checks pass on the same layout. Its routed DEF
  equals the working tree's byte for byte.
- The 104 MHz revision: the ECO round at 9.615 ns changes no cell (run
  eco-r1), because the routed base meets the shorter period, and the same
  `make signoff` gave SIGNOFF PASS for `signoff/xbar_eco.toml` (run eco-r2),
  with the frozen layout, scan shift and clock report checks of the ECO
  revision passing. The round's repair path was seen to work at 8.4 ns
  (run eco-p2: 24 cells resized, slack from -0.362 to +0.042 ns).

Open:

- The sign-off leaves out the kit's extra DRC rules, as a release of
  over 10,000 cells does, and the density rules after fill; neither was
  run.
- The design is about two and a half times the specification's size of
  32,000 cells, even at the smallest slot count: 80,596 cells placed,
  over the ceiling of 64,000 in the specification's limits, which the
  sign-off size check holds only to the synthesized count. It stands in
  `signoff/pending`. The packet state per input and class in every output
  module, which the plan did not count, and the per-slot descriptors in
  flip-flops make up most of it. The run record "Trial synthesis and slot
  count" in `runs/` has the breakdown.
- The scan chains are 20, not the 16 of the plan, for the same reason.
- Global routing leaves 4 gcell edges over the adjusted capacity (none
  over the real track count) in the crossbar column.
- The sign-off command's `frozen` check takes no start DEF equal to the
  final one, which the ECO round writes when it changes nothing. The ECO
  configuration starts it from the base netlist (ports, netlist, logic,
  clock tree), and the project's own `eco/frozen_layout.py` holds the
  outline, pins, pin order, macros and grid (run record "Timing ECO at
  104 MHz").
- One mutant survives. The verification page shows why it changes no
  output; the sign-off command's own proof did not settle it.
- The Murphi models are searched to a depth of 16 steps only, because a
  full search runs past five minutes; the protocol models page says what
  they leave out.
- The design is one flat level, so the flat timing across a hierarchy
  that the statement of work asks for does not apply.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow
through placement, the early sign-off run on the placed design, the
equivalence proof of the placed netlist, the floorplan and scan target
check, the scan shift and four-state reset checks, and the bad-input cases
of these checks, and ends with a line that counts the passed and failed
steps. It takes about 25 minutes, most of it in compiling the bench.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan with scan and power grid, placement |
| `make gds views` | clock tree, routing, final database, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/base/views/` |
| `make eco` | the 104 MHz ECO round on the routed base database, with its GDS and views in `build/flow/eco/` |
| `make signoff` | every stage to GDS for both revisions, the project's own checks and the whole sign-off run of each (`signoff/xbar.toml`, `signoff/xbar_eco.toml`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | scan shift, four-state reset, clock report and utilization checks |
| `make eco-own-checks` | frozen layout, scan shift and clock report of the ECO revision |
| `make bench` | the testbench runs on the RTL |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make checks` | floorplan and scan target check |
| `make model` | the Murphi protocol models (outside CI) |

The project needs the machine's sign-off command `signoff`, which judges
every check, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, together with OpenROAD for pictures and
the clock report, KLayout for the GDS merge, Yosys for the cell models of
the scan shift check, Verilator, Python 3 and, for `make model`, the
Debian package rumur. The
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
| `runs/` | the runs table, run records and the layout picture |
| `eco/` | the timing ECO round, its make include, design description and frozen layout check |
| `tests/cases/` | inputs that the project's own checks must reject |
