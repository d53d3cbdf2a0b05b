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

![Placed layout, run base-p2](runs/xbar_placed.png)

The placed layout of run base-p2: the eight cell buffer SRAMs in four
back-to-back pairs on the east edge, the label table at mid-height on the
west side, ingress pins on the west edge and egress pins in the channels on
the east edge.

## Targets and results

Figures come from commit 35a1c42 unless a row says otherwise. The design is
not signed off: the clock tree, routing and the whole sign-off run have not
been made yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 cells per cell time, sustained | 8.000 | bench `+test=workload` |
| First-beat latency | 8 cycles uncontended, 15 with eight lookups | 8 and 15 | bench `+test=latency` |
| Core clock, base | 10 ns at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | +1.715 ns setup slack at placement, ideal clocks | base-p2 |
| Core clock, ECO | 9.615 ns | not run | |
| Hold | 50 ps uncertainty, slow and fast | not run (no clock tree) | |
| Cells | about 32,000 placed | 56,896 synthesized, 71,124 placed | base-p2 |
| Slot count | 32 to 64, nearest 32,000 cells | 32 (64 gives 82,086 synthesized) | trial-64, base-p2 |
| Outline | 1.3 tall to 1 wide, 48% starting utilization | 2,183.5 x 2,838.8 um (1.300), 47.9% | base-p2 |
| Scan | full scan, chains of at most 1,000 | 18,868 flip-flops in 20 chains of at most 944 | base-p2 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | not run | |
| Static IR drop | 3% per rail | not run | |
| ECO | at most 4% of instances changed | not run | |

## What is closed and what is open

Closed:

- The specification, the interface page and the design review table, in
  `doc/`.
- The full-size RTL passes its self-checking testbench, including the
  sustained workload at 8 cells per cell time, under the sign-off command's
  design and bench checks. The mutant check passes its bars.
- The flow through placement: floorplan, power grid, scan replacement and
  stitching, global and detailed placement, with setup met at placement.
  The early sign-off run passes on the placed design, the placed netlist is
  proved equivalent to the RTL, and the floorplan and scan target check
  passes.

Open:

- The design is about twice the specification's size of 32,000 cells,
  even at the smallest slot count. The packet state per input and class in
  every output module, which the plan did not count, and the per-slot
  descriptors in flip-flops make up most of it. The run record "Trial
  synthesis and slot count" in `runs/` has the breakdown.
- The scan chains are 20, not the 16 of the plan, for the same reason.
- The Murphi models of the buffer manager are searched to a depth of 16
  steps only, because a full search runs past five minutes; the protocol
  models page says what they leave out.
- Clock tree, routing, GDS, the whole sign-off run in both modes, the
  project's own scan shift, four-state and clock-tree scripts, coverage in
  CI, RTL freeze and the 104 MHz ECO are not done yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the flow through
placement, the early sign-off run on the placed design, the equivalence
proof of the placed netlist and the floorplan and scan target check (and
its bad-input cases), and ends with a line that counts the passed and
failed steps.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan with scan and power grid, placement |
| `make picture` | the layout picture in `runs/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make checks` | floorplan and scan target check |
| `make model` | the Murphi protocol models (outside CI) |

The project needs the machine's sign-off command `signoff`, which judges
every check, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, together with OpenROAD for pictures,
Verilator, Python 3 and, for `make model`, the Debian package rumur. The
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
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the runs table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks must reject |
