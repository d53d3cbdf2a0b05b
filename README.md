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

![Routed layout, run base-r3](runs/xbar_routed.png)

The routed layout of run base-r3: the eight cell buffer SRAMs in four
back-to-back pairs on the east edge with the egress pins in their shared
channels, the label table at mid-height on the west side, and the ingress
pins on the west edge.

## Targets and results

Figures come from run base-r3, the layout built from commit 8aa2fd2,
unless a row says otherwise. Its whole `signoff run signoff/xbar.toml`
ended in SIGNOFF PASS at 100 MHz in both modes. The 104 MHz ECO revision
is not started, so the design as a whole is not signed off.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 cells per cell time, sustained | 8.000 | bench `+test=workload` |
| First-beat latency | 8 cycles uncontended, 15 with eight lookups | 8 and 15 | bench `+test=latency` |
| Core clock, base | 10 ns at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | setup slack +1.641 ns (shift mode +11.644 ns) | base-r3 sign-off |
| Hold | 50 ps uncertainty, at every corner | hold slack +0.029 ns (fast corner) | base-r3 sign-off |
| Core clock, ECO | 9.615 ns | not run; an estimate on the base layout reads +1.32 ns | base-r3, estimate |
| Insertion delay | at most 2.7 ns, SRAM clock pins included | 2.080 ns slow, 1.478 typical, 0.865 fast | base-r3, clock report |
| Skew | at most 0.6 ns | 0.296 ns slow, 0.258 typical, 0.139 fast | base-r3, clock report |
| Port registers | within 0.25 ns of their mean | 0.062 ns slow, 0.134 typical, 0.041 fast | base-r3, clock report |
| Static IR drop | 3% per rail | 0.064% (0.77 mV) at 56.7 mW | base-r3 sign-off |
| Cells | about 32,000 placed | 56,887 synthesized, 77,322 placed | base-r3 sign-off |
| Slot count | 32 to 64, nearest 32,000 cells | 32 (64 gives 82,086 synthesized) | trial-64, base-p2 |
| Outline | 1.3 tall to 1 wide, 48% starting utilization | 2,183.5 x 2,838.8 um die (1.300), 47.9% | base-r3, utilization |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal1 to Metal5; grid on Metal1, TopMetal1 and Metal5 over the SRAMs; nothing on TopMetal2 | base-r3 sign-off routing |
| Scan | full scan, chains of at most 1,000, 25 MHz shift | 18,868 flip-flops in 20 chains of at most 944; shift met | base-r3, scan shift |
| ECO | at most 4% of instances changed | not run | |

The clock-tree figures are without derates, from the project's clock
report at each corner; the sign-off clocks check passes on the same
layout. The IR figure is fed over all 36 TopMetal1 pin straps of each
rail, as the block's pins are, so the chip's own grid adds its drop on
top.

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review table,
  protocol models and verification pages in `doc/`.
- RTL freeze at commit 8ef8e0d: the last RTL change, and the RTL that
  every run from base-p2 on was built from. Any later RTL change needs a
  reason from a report, a review finding or a failing test. The outline
  it gives, measured by the project's utilization check, is a die of
  2,183.52 x 2,838.78 um with a core of 2,163.36 x 2,816.10 um at 10 um
  margins, and a starting utilization of 47.9% (cells with scan
  flip-flops and macros over the core).
- The testbench passes on the RTL and on both netlists, line and branch
  coverage are 100% and 99.3%, and the mutant check passes its bars.
- The flow from synthesis to GDS and hand-off views (`make gds views`).
- The base revision at 100 MHz: `signoff run signoff/xbar.toml` gives
  SIGNOFF PASS on the layout of run base-r3 (29 checks passed, DRC and LVS
  included), and the project's own scan shift, four-state reset, clock
  report and utilization checks pass on the same layout. `make signoff`
  on a clean checkout of commit b3503cb (run base-r4) rebuilt the same
  DEF byte for byte and gave SIGNOFF PASS again.

Open:

- The base sign-off leaves out the kit's extra DRC rules, as a release of
  over 10,000 cells does, and the density rules after fill; neither was
  run.
- The design is about twice the specification's size of 32,000 cells,
  even at the smallest slot count: 77,322 cells placed, over the ceiling
  of 64,000 in the specification's limits, which the sign-off size check
  holds only to the synthesized count. It stands in `signoff/pending`. The packet state per input and class in
  every output module, which the plan did not count, and the per-slot
  descriptors in flip-flops make up most of it. The run record "Trial
  synthesis and slot count" in `runs/` has the breakdown.
- The scan chains are 20, not the 16 of the plan, for the same reason.
- Global routing leaves 3 gcell edges over the adjusted capacity (none
  over the real track count) in the crossbar column.
- One mutant survives. The verification page shows why it changes no
  output; the sign-off command's own proof did not settle it.
- The Murphi models are searched to a depth of 16 steps only, because a
  full search runs past five minutes; the protocol models page says what
  they leave out.
- The design is one flat level, so the flat timing across a hierarchy
  that the statement of work asks for does not apply.
- The 104 MHz ECO revision is not started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow
through placement, the early sign-off run on the placed design, the
equivalence proof of the placed netlist, the floorplan and scan target
check, the scan shift and four-state reset checks, and the bad-input cases
of these checks, and ends with a line that counts the passed and failed
steps. It takes about 15 minutes.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan with scan and power grid, placement |
| `make gds views` | clock tree, routing, final database, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/base/views/` |
| `make signoff` | every stage to GDS, the project's own checks and the whole sign-off run |
| `make own-checks` | scan shift, four-state reset, clock report and utilization checks |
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
| `tests/cases/` | inputs that the project's own checks must reject |
