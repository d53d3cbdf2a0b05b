Compact derivative closure, run compact-r1
==========================================

The derivative was built with the settings that the outline trials left
(``compact/config.mk``: 4,030 sites by 665 rows, label table at the south
edge) by ``make compact-gds compact-views`` at 8 threads, from synthesis at
9.615 ns to the hand-off views, and then signed off whole with
``signoff run signoff/xbar_compact.toml --record``. Its layout files are
those of commit d58b504.

Flow
----

Synthesis gave 60,389 cells with 19,218 registers. Up to the clock tree
the run equals trial-south, which ran the same stages at 4 threads (78,394
instances, the same cell area and the same global routes of 7.96 m). The
routing stage repaired setup and hold on the global routes, routed in
detail with no marker of the router and no antenna violation, and timed
the extracted wires:

=================================== ================
Figure, route stage                 compact-r1
=================================== ================
gcell edges over adjusted capacity  0
router violations, antennas         0, 0
setup, slow (all paths)             +1.245 ns
hold, slow and fast                 +0.298 ns, +0.069 ns
table read, slow                    +1.395 ns
clock latency, slow (min, max)      1.748 ns, 2.270 ns
reset pin to synchronizer           +2.438 ns
stage times                         synthesis 13 s, floorplan 3 s,
                                    placement 57 s, tree 90 s, routing
                                    55 s, final 14 s, GDS 16 s, views 44 s
=================================== ================

Sign-off
--------

The whole run passed at the first attempt, so there was no violation to
burn down: no check failed in any class, and no setting was changed after
the trials. The run took 2,710 s (45 minutes) at ``-j 8`` and ended::

   PASS  slack        39 of 39 items passed, 521 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  lvs          11 of 11 items passed, 2420 s
   PASS  drc          3 of 3 items passed, 2710 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path is no longer the table read but a scheduler path,
``u_sched.matched[7]`` to ``u_sched.nrt_grant_pointer[5]`` (+1.271 ns at
the slow corner). The worst hold is +0.043 ns at the fast corner (into a
scan input), and reset recovery has +2.375 ns. The project's own checks
passed on the same layout (``make compact-own-checks SCAN_STAGE=final``,
``make compact-check-targets``, ``make compact-pin-order``): scan shift
through all 20 chains of the final netlist, the four-state reset run, the
clock report at every corner, utilization (61.3% at the floorplan, 65.1%
after routing), the hand-off views, the floorplan and scan targets against
the derivative's own outline and die goal, and the pin sides and order
against release 1.0.

=========== ============= ============= ============ ==============
Corner      Insertion max Insertion min Skew         Port registers
=========== ============= ============= ============ ==============
slow        2.162 ns      1.380 ns      0.321 ns     0.152 ns
typical     1.512 ns      0.976 ns      0.254 ns     0.131 ns
fast        0.870 ns      0.569 ns      0.119 ns     0.058 ns
=========== ============= ============= ============ ==============

Derivative and release 1.0
--------------------------

================================ ============ ============ ============
Figure                           base-r9      eco-r4       compact-r1
================================ ============ ============ ============
period                           10 ns        9.615 ns     9.615 ns
die area                         6,198,533    6,198,533    4,957,507
                                 um2          um2          um2
starting utilization             48.9%        48.9%        61.3%
placed cells                     79,000       79,000       78,759
cell area                        1.823 mm2    1.823 mm2    1.821 mm2
wire length                      6.20 m       6.20 m       6.05 m
worst setup, slow                +1.679 ns    +1.294 ns    +1.271 ns
worst hold, fast                 +0.050 ns    +0.050 ns    +0.043 ns
insertion delay, slow (own)      2.161 ns     2.161 ns     2.162 ns
skew, slow (own)                 0.265 ns     0.265 ns     0.321 ns
skew (sign-off)                  0.240 ns     0.240 ns     0.322 ns
port register spread, slow       0.148 ns     0.148 ns     0.164 ns
(sign-off)
power, workload                  58.0 mW      60.3 mW      59.9 mW
static IR drop                   0.059%       0.061%       0.041%
DRC markers                      0            0            0
flow run time                    4.5 min      1.2 min      4.9 min
                                              (round)
sign-off run time                46 min       46 min       45 min
================================ ============ ============ ============

The base and ECO figures are those of release 1.0 (runs base-r9 and eco-r4,
sign-off run times from the release runs base-rel and eco-rel), and the
own clock figures of release 1.0 are the clock report of base-r9. The
derivative is 20% smaller in die and 6% shorter in wire, because the cells
no longer spread into empty bands. Its static drop is lower, since its
grid is fed over 32 straps per rail on a smaller core. Its skew is larger
by 0.06 ns in the project's clock report and 0.08 ns in the sign-off
command's, which the tree builder spends on the denser core. It stays far
under the limit of 0.6 ns.

Release 1.0 unchanged
---------------------

The reference is release 1.0's layout in the working folder. Before any
change, make found every stage of it unchanged against commit f9c75b6,
the last commit of release 1.0, so it is the layout of that commit's
scripts. The scripts that both layouts use then changed for the
derivative (``floorplan.tcl`` takes the label table's place as a setting,
``route.tcl`` calls the global routing from a file of its own). Release
1.0's floorplan and routing stages therefore ran again in the working
folder and wrote databases equal byte for byte to the earlier ones, so
placement, tree, final, GDS and views were skipped, and the final DEF kept
its SHA-256 digest (``85dd05f6...``).

The release run rebuilt every stage from a clean checkout of commit
306eaab (run record "Release 1.1"). Its final DEF of release 1.0 is equal
byte for byte to the reference. Its GDS differs from the reference only in the time stamps that the
writer puts in the library and structure records: with those set to zero
(``flow/scripts/gds_digest.py``), both have the digest ``60d45001...`` over
13,267,812 records. The derivative's DEF and GDS of the same run are equal
to those of compact-r1 in the same way.

Not run
-------

The kit's extra DRC rules and the density rules after fill were not run,
as for release 1.0. The vectorless power estimate at global route is
used only to compare trials.
