Base sign-off, runs base-r2 to base-r4
======================================

The whole sign-off command ran on the routed layout of base-r2 at 10 ns,
in the functional and shift modes, at the slow, typical and fast corners.
The kit's extra DRC rules are left out, as a release of more than 10,000
cells leaves them out too; they ran for over 40 minutes on one core each
in base-r1 without finishing.

base-r2
-------

28 checks passed; drc and record failed::

   FAIL  drc          3 of 4 items passed, 2392 s
         fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at
         least one line is wider than 0.15 um and the parallel run is more
         than 1.0 um is 0.22 um' at (1825.92, 1069.13) in xbar, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for xbar

The four markers sit on the top edges of the SRAMs of outputs 2 and 4,
whose pins face their channels. The router had run Metal1 lines of 0.16 um
for up to 38 um at 0.21 um above the macros' own Metal1, which reaches
their outline. That meets the 0.18 um spacing that the router knows, but
M1.e asks 0.22 um of any Metal1 line wider than 0.15 um, and every
Metal1 line is 0.16 um wide. The router's rules do not carry M1.e.

Fix: the route stage puts a Metal1 obstruction 0.5 um wide around every
macro before global routing. The macro pins are on Metal2, so their access
is unchanged. After the fix no Metal1 line of the top cell lies in the
band, the router again reports no marker, and timing moved by less than
20 ps. The record file is written by the next whole run.

Figures of base-r2:

============================== ==================
Figure                         base-r2
============================== ==================
setup slack, func slow         +1.641 ns
setup slack, shift slow        +11.635 ns
hold slack, worst (func fast)  +0.029 ns
clock latency (mean, slow)     2.076 ns
clock skew (sign-off)          0.198 ns
port register spread           0.104 ns
clock slew at typical          59 ps
power, workload                56.7 mW (macros 18.0, clock 12.9)
static IR drop                 0.064% (0.77 mV)
placed cells                   77,322
utilization                    51.2%
wire length                    5.87 m, no TopMetal wiring
line and branch coverage       100%, 99.3%
mutants caught                 100% of all, 95% of control
============================== ==================

base-r3
-------

The whole run with ``--record`` on the layout with the Metal1 band, built
from commit 8aa2fd2, ended in SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 2333 s
         note: the kit's extra rules were not run: decks.extra_rules is false
         in a design of over 10,000 cells
         note: density was not checked
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

Its figures differ from base-r2 by less than 1 ps of slack: setup
+1.641 ns, hold +0.029 ns, shift setup +11.644 ns, 56.7 mW, 0.064% of
static drop, no DRC marker. The mean clock latency is 2.076 ns, the skew
0.198 ns and the port register spread 0.104 ns.

Not run in base-r3: the kit's extra DRC rules and its density rules
(after fill). The four-state, scan shift and clock report checks of the
project ran on the same layout with ``make own-checks SCAN_STAGE=final``.

An estimate for the ECO revision, timed in OpenROAD on the same layout
and slow-corner parasitics with the functional SDC's period set to
9.615 ns: worst setup slack +1.32 ns, no failing endpoint. It is an
estimate only; the ECO has its own sign-off.

base-r4
-------

``make signoff`` on a clean checkout of commit b3503cb, in a new folder:
every stage from synthesis to GDS and views, the project's own checks
(scan shift on the final netlist, four-state reset, clock report,
utilization), then the whole sign-off run. The routed DEF came out equal
byte for byte to the one of base-r3, and the run ended in
``SIGNOFF PASS xbar: 30 passed``, the record check now comparing with
``runs/signoff.csv``. The whole target took 42 minutes on 8 threads.
