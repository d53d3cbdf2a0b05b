Fast speed grade closure, runs fast-p1, fast-p2 and fast-r1
============================================================

The fast speed grade was laid out at 8.0 ns from synthesis on with the
label table's clock offset that the trials settled (run record "Fast speed
grade trials"), and signed off by ``signoff/xbar_fast.toml``. Each run below
is ``make fast-final`` in ``build/flow/fast`` at 8 threads, on a working tree
whose flow files equal those of commit 73f2363, apart from fast-p1's
settings named below.

First routed layout (fast-p1)
-----------------------------

fast-p1 had the offset step and no setup margin. The step found 23 data
registers, took the table's clock pin one buffer up the tree and removed the
leaf buffer that the move left empty:

::

    table offset: u_lookup.u_table.u_macro/A_CLK, 23 data registers, read -0.230 ns, offset 0.156 ns as built
    table offset: 0 delay cells, read 0.001 ns, offset 0.395 ns
    table offset: 1 delay cells, read 0.116 ns, offset 0.513 ns

The routed layout met at global route (+0.123 ns after its repairs) but
missed by 0.200 ns on the extracted wires. The path ran from ``phase[3]``
into the table's ``A_ADDR[1]``: the table's clock now comes 0.52 ns before
the launching register's at the slow corner, and the route stage's hold
repair had put four ``sg13g2_dlygate4sd3_1`` (2.7 ns at the slow corner) on
the address, which then had +0.886 ns of hold at the fast corner. The
timing ECO round of the ECO revision, run on that routed database at 8.0 ns,
resized 3 cells and ended at +0.012 ns, with hold +0.065 ns.

Cause and fix
-------------

The flow's extracted timing had differed from the sign-off timer's by up to
0.06 ns in release 1.0 (setup +1.742 ns against +1.679 ns in base-r9), and a
path that only just meets at global route can lose more on the detailed
wires. Two changes went in:

- ``SETUP_MARGIN = 0.1`` for the grade, so that placement, the tree and the
  route stage repair every path to 0.1 ns past the constraints.
- The timing ECO round runs on every routed database of the grade (``make
  fast-route-eco``, ``FINAL_FROM = route-eco``), and now also repairs setup
  that comes within the margin. Release 1.0's margin is 0, so its round is
  unchanged.

fast-p2 and sign-off (fast-r1)
------------------------------

With the margin, the offset step again kept one delay cell (read -0.005 ns
with none, +0.152 ns with one, offset 0.445 ns at the tree's estimate). The
routed layout had no overflow over real tracks, 5 gcell edges over the
adjusted capacity, no antenna or router violation, and met by +0.174 ns on
the extracted wires. The ECO round found nothing within the margin:

::

    eco: setup 0.174 ns at slow, hold 0.053 ns
    eco: 0 of 79901 cells changed (0.00%): 0 added, 0 resized, 0 moved, 0 removed

``signoff run signoff/xbar_fast.toml -j 8 --record`` on that layout (run
fast-r1) gave:

::

    PASS  slack        39 of 39 items passed, 830 s
    PASS  clocks       10 of 10 items passed, 1715 s
    PASS  ir           2 of 2 items passed, 2165 s
    PASS  lvs          11 of 11 items passed, 2182 s
    PASS  drc          3 of 3 items passed, 2376 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cells_per_cell_time=8 synth_cells=60543 die_area_um2=6.1985e+06 core_area_um2=6.0922e+06
      cell_area_um2=1.8325e+06 wire_length_um=6.3966e+06 power_mw=72.856 period_ns=8 setup_slack_ns=0.16406
      hold_slack_ns=0.041671 timed_endpoints=84921 exceptions=8 excepted_endpoints=4856 max_delays_ns=25
    SIGNOFF PASS xbar_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at sign-off is the table read (``A_DOUT[19]`` to
``u_lookup.table_rdata[19]``, +0.164 ns at the slow corner), and the worst
hold path is ``scan_in[18]`` into an output module's descriptor register
(+0.042 ns at the fast corner). The project's own checks pass on the same
layout: scan shift through the 20 chains, the four-state reset run, the clock
report, utilization (48.9% at the floorplan, 52.2% routed), the hand-off
check, the pin order against release 1.0, the drop-in check (outline, 772
pins in order, 9 macros and grid equal to release 1.0's routed layout) and
the testbench's latency test on the routed netlist (8 cycles for one lookup, 8
to 15 with eight lookups). All twelve runs of the testbench also pass on the
routed netlist (``make fast-netlist-bench NETLIST_STAGE=final`` with the
runs of ``fast/design.json``, 3.5 minutes), the workload with 8.000 cells
per cell time.

Clock report
------------

====== ============== ========= ============ ==============
Corner Insertion max  Skew      Port spread  Table offset
====== ============== ========= ============ ==============
slow   2.136 ns       0.448 ns  0.106 ns     0.439 ns
typ    1.473 ns       0.273 ns  0.087 ns     0.267 ns
fast   0.869 ns       0.174 ns  0.041 ns     0.168 ns
====== ============== ========= ============ ==============

Skew is over every flip-flop and SRAM clock pin, the offset included. The
table's clock pin is the earliest of them at every corner (1.688 ns slow),
and at the slow and typical corners the latest is one of its data registers
(``table_rdata[20]``, 2.136 ns slow). The skew there is the offset and the
registers' own spread of 0.02 ns, which is what the early end was for: the
rest of the tree lies between the two ends.

Beside the other layouts
------------------------

The worst setup of each path group is the flow's own timing of the routed
layout (route stage, extracted, slow corner), at each layout's period.
Worst setup and hold overall are the sign-off command's.

================================ ============ ============ ============ ============
Figure                           base-r9      eco-r4       compact-r1   fast-r1
================================ ============ ============ ============ ============
period                           10 ns        9.615 ns     9.615 ns     8.0 ns
setup uncertainty                0.3 ns       0.3 ns       0.3 ns       0.24 ns
worst setup, sign-off, slow      +1.679 ns    +1.294 ns    +1.271 ns    +0.164 ns
label table read                 +1.742 ns    +1.357 ns    +1.395 ns    +0.174 ns
scheduler iteration              +1.863 ns    +1.478 ns    +1.245 ns    +0.237 ns
reset release                    +2.077 ns    +1.692 ns    +2.537 ns    +1.830 ns
cell buffer read                 +2.456 ns    +2.071 ns    +1.972 ns    +0.387 ns
ports in                         +2.165 ns    +1.973 ns    +1.633 ns    +1.042 ns
ports out                        +3.125 ns    +2.913 ns    +3.053 ns    +1.719 ns
worst hold, sign-off, fast       +0.050 ns    +0.050 ns    +0.043 ns    +0.042 ns
insertion delay, slow            2.161 ns     2.161 ns     2.162 ns     2.136 ns
skew, slow                       0.265 ns     0.265 ns     0.321 ns     0.448 ns
table offset, slow               0.175 ns     0.175 ns     0.191 ns     0.439 ns
port register spread, slow       0.148 ns     0.148 ns     0.164 ns     0.105 ns
power, workload                  58.0 mW      60.3 mW      59.9 mW      72.9 mW
static IR drop                   0.059%       0.061%       0.041%       0.070%
placed cells                     79,000       79,000       78,759       79,892
cell area                        1.823 mm2    1.823 mm2    1.821 mm2    1.832 mm2
wire length                      6.20 m       6.20 m       6.05 m       6.40 m
DRC markers                      0            0            0            0
flow and sign-off run time       50 min       47 min       50 min       45 min
================================ ============ ============ ============ ============

The per-group rows are the flow's own extracted timing of each routed
layout at its period (route stage, slow corner), with eco-r4 timed on the
base layout at 9.615 ns. Insertion delay, skew and the table offset are the
project's clock report, without derates. The offset of the other layouts is
what their trees gave unasked. The port register spread and everything
else are the sign-off command's. The grade's flow took 5 minutes to GDS
and views and its sign-off run 40 minutes.

Rebuilding release 1.0 and the derivative
-----------------------------------------

The grade's changes touch the functional constraints and the flow scripts
that release 1.0 and the derivative share, so every one of their stages from
synthesis on ran again (``make gds eco views`` and ``make compact-gds
compact-views``). Each stage is keyed on the content of its inputs, so the
final and GDS stages ran only where their input database differed. None
did: the routed databases came out byte-identical, and so did the final
DEFs (release 1.0 and its ECO revision 85dd05f6..., the derivative
6262a6b6...), equal to those of the release runs of release 1.1. The GDS
digests without time stamps (``flow/scripts/gds_digest.py``) are 60d45001...
and d31ce203..., as in release 1.1. A build from a clean checkout writes
the GDS anew; the release run checks that case.

Not done
--------

The grade's own flow ran once to sign-off. The kit's extra DRC rules are not
part of the sign-off run, as for the other layouts.
