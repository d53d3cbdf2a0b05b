Compact derivative outline trials, runs trial-west, trial-north and trial-south
===============================================================================

The derivative's outline of 4,030 sites by 665 rows (specification, section
"Compact derivative") was tried with three places of the label table, each
from synthesis at 9.615 ns through placement, the clock tree with its repairs
at both corners, and global routing. Nothing was routed in detail. Each trial
ran ``make compact-route-trial`` in a folder of its own at 4 threads, with
``TABLE_PLACE`` set on the command line:

=========== ==================================================================
Trial       Label table
=========== ==================================================================
trial-west  as in release 1.0: at mid-height, 160 um from the core's west
            edge, pins facing south
trial-north against the north edge of the core, centred between the west edge
            and the cell buffer column, pins facing south
trial-south against the south edge, centred the same way, pins facing north
=========== ==================================================================

The centre of the table stands midway between the ingress pins on the west
edge and the west edge of the cell buffer column, because its lookup
addresses come from the eight ingress ports and its read data are broadcast to
the eight output modules, and both sets are spread over the whole height. The
trial stage (``flow/scripts/route_trial.tcl``) routes the clock tree's
database as the routing stage does, writes the global routes, and reports
overflow, slack, the tree and the table read path. ``congestion_map.py`` turns
the global routes into the usage map: in each 40 um tile, the wire on each
signal layer over that layer's track length, the fullest layer counting.

Release 1.0 was put through the same stage from its own clock tree database
(``make route-trial THREADS=4``). Its worst tile at global route is 79% of
the Metal4 tracks, where its routed layout has 77% (run base-r8), so the
trials are compared with 79%. Release 1.0 runs at 10 ns, the trials at
9.615 ns.

Figures
-------

============================== ============ ============ ============ ============
Figure, global route           release 1.0  trial-west   trial-north  trial-south
============================== ============ ============ ============ ============
worst tile                     0.79 Metal4  0.84 Metal4  0.66 Metal4  0.66 Metal4
tiles over 60 / 70 / 80%       27 / 9 / 0   70 / 18 / 3  12 / 0 / 0   7 / 0 / 0
edges over adjusted capacity   2            51           1            0
edges over real capacity       0            0            0            0
wire length                    8.11 m       8.22 m       7.95 m       7.96 m
setup, slow                    +1.734 ns    +1.385 ns    +1.259 ns    +1.357 ns
table read, slow               +1.734 ns    +1.385 ns    +1.259 ns    +1.357 ns
hold, slow                     +0.045 ns    -0.001 ns    -0.037 ns    +0.019 ns
hold, fast                     +0.007 ns    +0.009 ns    -0.001 ns    +0.007 ns
insertion delay, slow, max     2.272 ns     2.338 ns     2.319 ns     2.254 ns
skew, slow (timer)             0.473 ns     0.552 ns     0.561 ns     0.471 ns
power estimate, vectorless     96.5 mW      107.0 mW     91.3 mW      105.0 mW
============================== ============ ============ ============ ============

The worst setup path of every trial is the table read, from the macro's
``A_DOUT`` to its output register, as in both revisions of release 1.0. Its
slack follows the clock arrival at the macro against that at the register
(2.079 and 1.946 ns in trial-north), since the macro's clock-to-output of
7.671 ns takes most of the period. Hold is not yet repaired on the global
routes at this stage, and the routing stage repairs it. Skew here is the
timer's figure over all registers, which read 0.473 ns for release 1.0 where
its sign-off skew was 0.240 ns.

The usage maps are in ``runs/compact_trials/``: ``release_1_0_usage.png`` and
``trial_west_usage.png``, ``trial_north_usage.png`` and
``trial_south_usage.png`` (north up, black under 20%, blue, green and yellow
to red at 100%).

Outcome
-------

With the table where release 1.0 has it, the derivative crowds as the
specification foretold, though less than its scaled 98%: the tiles beside the
table reach 84% of Metal4, the tiles of the west pin edge beside it 83%, and 51
gcell edges end over the adjusted capacity. Both trials that move the table
to an edge of the core take its hot spot away. Their worst tiles (66%) lie in
the middle of the crossbar column and are 13 points below release 1.0's, and
their wire is 3% shorter than trial-west's.

Of the two, trial-south is kept. It has no edge over the adjusted capacity,
the fewest crowded tiles, 0.1 ns more slack on the table read, the lowest
insertion delay and skew, and no hold miss before repair. Its table stands
near the clock pin, below the south pins' end at 364 um, and faces north into
the core. The vectorless power estimate favours trial-north by 14 mW, in the
sequential and combinational cells rather than in the clock, a gap that the
wire lengths do not explain. That estimate serves only to compare layouts, and
the sign-off power of the derivative is taken from the workload. The
derivative's settings (``compact/config.mk``) fix ``TABLE_PLACE = south`` and
``TABLE_CENTRE = 0.5``. The blockages at the channel mouths keep release
1.0's 50% density: east of x = 1,160 um the fullest tile is 55% in
trial-south and 54% in trial-north (65% in trial-west, 57% in release 1.0).

The outline was not varied. The trials show no crowding that a wider core
would relieve, and the largest core that the die goal admits at the aspect of
1.3 is the one tried.
