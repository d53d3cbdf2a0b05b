Second RTL freeze, runs base-p3, base-r5 and base-r6
====================================================

A second review of the plan worked four cases through it (design review
findings DR13 to DR16). Each became a case of the bench's ``review`` run,
and each failed on the RTL of the first freeze (commit 8ef8e0d):

- ``ppd_end``: the unmerged packet cut short lost its end mark, so packet
  B left joined to A (``packets A and B on eg6: 2 of 6 cells left,
  expected 5``).
- ``nrt_reserve``: the eight interleaved merged packets filled every slot
  and the real-time cell never left.
- ``class_pointers``: over 200 cell times input 0 had no non-real-time
  grant and input 2 had 100.
- ``merge_order``: the packet status command did not exist (error reply).

The specification was settled for each case and the RTL fixed at the
cause (commits a2ed33e and 948e8e7). The four cases, the ``control`` and
the ``models`` runs pass on the new RTL, and so do the Murphi models with
the new end-mark property, which fails on the old rule.

The outline was frozen with the first freeze, and the floorplan stage
sized the core from the netlist. It now takes the core size as a setting,
so the new netlist keeps the die, the macro places and the pin order, and
the target check fails a layout whose core differs from it.

========================== ============ ============ ============
Figure                     base-r3      base-r5      base-r6
========================== ============ ============ ============
RTL                        first freeze second       second
synthesized cells          56,887       60,386       60,386
flip-flops                 18,868       19,218       19,218
utilization, floorplan     47.9%        48.9%        48.9%
utilization, route         51.2%        52.1%        52.1%
placed cells               77,322       80,596       80,596
setup slack, func slow     +1.641 ns    +0.756 ns    +0.756 ns
worst ``clk`` path, slow   +1.641 ns    +1.500 ns    +1.500 ns
hold slack, func fast      +0.029 ns    +0.059 ns    +0.059 ns
clock latency (mean, slow) 2.076 ns     2.263 ns     2.263 ns
clock skew (sign-off)      0.198 ns     0.242 ns     0.242 ns
port register spread       0.104 ns     0.140 ns     0.140 ns
power, workload            56.7 mW      58.8 mW      58.8 mW
static IR drop             0.064%       0.057%       0.057%
DRC markers                0            0            0
========================== ============ ============ ============

base-p3 is the placement of the new netlist (setup +1.739 ns at
placement, 75,179 instances). base-r5 routed it and ran 20 checks of the
sign-off command on the working tree (all passed). base-r6 is
``make signoff`` on a clean checkout of commit d2ee74c: 29 checks passed
and only ``record`` failed, because the figures above moved from the
recorded ones::

   FAIL  record       9 of 16 items passed, 0 s
         fail setup_slack_ns: 0.75623, recorded as 1.6414 (within 0.2)
         fail synth_cells: 60386, recorded as 56887 (within 1.14e+03)

The worst setup slack is now the recovery path from ``rst_n`` to the
reset synchronizer, held by its 5 ns maximum delay: placement put the
synchronizer about 1.6 ns of buffered wire from the south-edge pin. The
worst path of the clock ``clk`` runs from ``eg0_ready`` to the clock gate
of an egress skid place, with +1.500 ns at the slow corner. The routed
DEF of base-r6 equals that of the working tree byte for byte.

The four extra cases cost 3,500 cells and 350 flip-flops: a flag of linked
cells in each packet state, the reassembly total, the packet status
compare (16 comparators of 10 bits in each output module) and the second
set of pointers.

The whole sign-off of commit 1807e2a (run base-r7, in the run record
"Timing ECO at 104 MHz") gave SIGNOFF PASS with the figures of base-r6,
on a routed DEF equal to that of base-r6, and renewed
``runs/signoff.csv``.
