Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner with 5% OCV and the 0.3 ns uncertainty, with ideal clocks before
the clock tree and propagated clocks after it. Hold is the worst hold slack
over the slow and fast corners. Overflow counts gcell edges over their real
track count after global routing, and DRC the markers of the kit's deck
where the whole sign-off ran (the router's otherwise). From the clock tree
on, WNS and hold are the sign-off figures where it ran. Area is
the standard cell area after the stage, macros not included. A commit of
"tree" means a working tree that was not committed.

============= ======== ================ ======== ======== ====== ======== ==== ========== ========
Run           Commit   Stage reached    WNS (ns) TNS (ns) Hold   Overflow DRC  Area (mm2) Cells
============= ======== ================ ======== ======== ====== ======== ==== ========== ========
trial-64      35a1c42  synthesis        --       --       --     --       --   1.94       82,086
base-p1       e76fe6d  global placement --       --       --     --       --   --         --
base-p2       35a1c42  placement        +1.715   0.000    --     --       --   1.67       71,124
base-r1       tree     GDS, sign-off    --       --       -0.063 --       --   --         --
base-r2       ecad323  GDS, sign-off    +1.641   0.000    +0.029 0        4    1.77       77,322
base-r3       8aa2fd2  SIGNOFF PASS     +1.641   0.000    +0.029 0        0    1.77       77,322
base-r4       b3503cb  SIGNOFF PASS     +1.641   0.000    +0.029 0        0    1.77       77,322
base-p3       948e8e7  placement        +1.739   0.000    --     --       --   1.73       75,179
base-r5       tree     GDS, 20 checks   +0.756   0.000    +0.059 0        0    1.83       80,596
base-r6       d2ee74c  GDS, sign-off    +0.756   0.000    +0.059 0        0    1.83       80,596
eco-p1        tree     ECO at 8.8 ns    +0.038   0.000    +0.060 0        0    1.83       80,596
eco-p2        tree     ECO at 8.4 ns    +0.042   0.000    +0.060 0        0    1.83       80,596
eco-r1        tree     ECO, 8 checks    +0.756   0.000    +0.059 0        0    1.83       80,596
base-r7       1807e2a  SIGNOFF PASS     +0.756   0.000    +0.059 0        0    1.83       80,596
eco-r2        1807e2a  SIGNOFF PASS     +0.756   0.000    +0.059 0        0    1.83       80,596
base-p4       tree     route            +1.646   0.000    +0.084 0        0    1.83       79,275
base-p5       tree     route            +1.695   0.000    +0.041 0        0    1.82       78,789
base-p6       tree     route            +1.742   0.000    +0.067 0        0    1.82       79,000
base-p7       tree     route            +1.296   0.000    +0.064 0        0    1.86       79,737
base-p8       tree     route            +1.736   0.000    +0.052 0        0    1.82       78,687
base-r8       4a00020  route, 2 checks  +1.679   0.000    +0.050 0        0    1.82       79,000
base-r9       549452f  SIGNOFF PASS     +1.679   0.000    +0.050 0        0    1.82       79,000
eco-r4        549452f  SIGNOFF PASS     +1.294   0.000    +0.050 0        0    1.82       79,000
base-rel      ca06598  SIGNOFF PASS     +1.679   0.000    +0.050 0        0    1.82       79,000
eco-rel       ca06598  SIGNOFF PASS     +1.294   0.000    +0.050 0        0    1.82       79,000
trial-west    d58b504  global route     +1.385   0.000    -0.001 0        --   1.82       78,491
trial-north   d58b504  global route     +1.259   0.000    -0.037 0        --   1.83       78,761
trial-south   d58b504  global route     +1.357   0.000    +0.007 0        --   1.82       78,394
compact-r1    d58b504  SIGNOFF PASS     +1.271   0.000    +0.043 0        0    1.82       78,759
base-rel11    306eaab  SIGNOFF PASS     +1.679   0.000    +0.050 0        0    1.82       79,000
eco-rel11     306eaab  SIGNOFF PASS     +1.294   0.000    +0.050 0        0    1.82       79,000
compact-rel11 306eaab  SIGNOFF PASS     +1.271   0.000    +0.043 0        0    1.82       78,759
fast-t1       73f2363  global route     -0.183   -2.562   -0.051 0        --   1.83       79,498
fast-t2       73f2363  global route     +0.127   0.000    +0.034 0        --   --         --
fast-t3       73f2363  global route     -0.342   --       -0.032 0        --   1.86       79,807
fast-p1       73f2363  route, ECO try   -0.200   -0.381   +0.065 0        0    --         79,572
fast-p2       73f2363  route            +0.174   0.000    +0.053 0        0    1.83       79,901
fast-r1       73f2363  SIGNOFF PASS     +0.164   0.000    +0.042 0        0    1.83       79,892
base-extra    73f2363  extra DRC rules  --       --       --     --       0    1.82       79,000
fast-extra    73f2363  extra DRC rules  --       --       --     --       0    1.83       79,892
base-rec12    d4958d1  SIGNOFF PASS     +1.679   0.000    +0.050 0        0    1.82       79,000
eco-rec12     d4958d1  SIGNOFF PASS     +1.294   0.000    +0.050 0        0    1.82       79,000
compact-rec12 d4958d1  SIGNOFF PASS     +1.271   0.000    +0.043 0        0    1.82       78,759
fast-rec12    d4958d1  SIGNOFF PASS     +0.164   0.000    +0.042 0        0    1.83       79,892
fast-rel12    eba9c49  SIGNOFF PASS     +0.164   0.000    +0.042 0        0    1.83       79,892
eco2-t1       tree     ECO change       +1.355   0.000    +0.067 0        0    1.83       79,362
eco2-t2       tree     ECO change       --       --       --     0        345  --         --
eco2-t3       tree     ECO change       +1.259   0.000    --     0        0    1.83       79,382
eco2-t4       tree     ECO change       +1.356   0.000    +0.067 0        0    1.83       79,382
eco2-t5       tree     ECO change       --       --       --     0        22   --         --
eco2-p1       tree     GDS, 2 errors    +1.356   0.000    +0.066 0        0    1.83       79,382
eco2-p2       3174754  GDS, 23 checks   +1.294   0.000    +0.050 0        0    1.83       79,382
eco2-r1       7785b75  SIGNOFF PASS     +1.294   0.000    +0.050 0        0    1.83       79,382
eco2-extra    7785b75  extra DRC rules  --       --       --     --       0    1.83       79,382
compact-extra ad5d3a9  extra DRC rules  --       --       --     --       0    1.82       78,759
eco2-s1       tree     GDS, reader      --       --       --     --       --   --         --
eco2-s2       tree     ECO change       --       --       --     0        209  --         --
eco2-s3       tree     ECO change       +1.289   0.000    +0.066 0        0    1.85       81,356
eco2-r2       d94d4a7  SIGNOFF PASS     +1.293   0.000    +0.050 0        0    1.85       81,356
eco3-t1       tree     ECO change       --       --       --     0        2    --         --
eco2s-extra   4333e0c  extra DRC rules  --       --       --     --       0    1.85       81,356
eco3-extra    4333e0c  extra DRC rules  --       --       --     --       0    1.85       81,356
eco3-p1       4333e0c  23 checks, OOM   --       --       --     --       --   --         --
eco3-r1       4333e0c  SIGNOFF PASS     +1.235   0.000    +0.050 --       0    1.85       81,356
base-rel13    ae6166f  FAIL, lock       --       --       --     --       --   --         --
base-rel14    c9e434b  SIGNOFF PASS     +1.679   0.000    +0.050 0        0    1.82       79,000
eco-rel14     c9e434b  SIGNOFF PASS     +1.294   0.000    +0.050 0        0    1.82       79,000
compact-rel14 c9e434b  SIGNOFF PASS     +1.271   0.000    +0.043 0        0    1.82       78,759
fast-rel14    c9e434b  SIGNOFF PASS     +0.164   0.000    +0.042 0        0    1.83       79,892
eco2-rel14    c9e434b  SIGNOFF PASS     +1.293   0.000    +0.050 0        0    1.85       81,356
eco3-rel14    c9e434b  SIGNOFF PASS     +1.235   0.000    +0.050 --       0    1.85       81,356
base-r10      38bdf85  SIGNOFF PASS     +1.465   0.000    +0.039 0        0    1.84       79,777
fast-p3       tree     route, slack     +0.158   --       -0.026 0        0    --         --
eco2-t6       tree     ECO change       --       --       --     --       --   --         --
eco2-t7       tree     ECO change       --       --       --     0        1    --         --
eco3-t2       tree     ECO change       -0.651   -64.386  +0.050 --       1    --         --
fast-p4       38bdf85  route, slack     +0.111   0.000    +0.135 0        0    --         --
compact-p1    38bdf85  route, slack     +1.449   0.000    +0.044 0        0    --         --
eco3-t3       tree     ECO change       --       --       --     --       0    --         --
eco3-t4       tree     ECO change       -0.081   -0.343   +0.028 --       0    --         --
eco2-p3       8132ef7  ECO round        +0.411   0.000    +0.028 0        0    --         --
eco3-p2       8132ef7  ECO change       +0.396   0.000    +0.028 --       0    --         --
eco-r5        8132ef7  20 checks, stop  +1.080   0.000    +0.039 0        --   1.84       79,777
base-r11      6547f8a  16 checks, stop  +1.465   0.000    +0.039 0        --   1.84       79,777
eco3-t5       82299f8  breach query     --       --       --     --       --   --         --
base-r12      82299f8  SIGNOFF PASS     +1.638   0.000    +0.042 0        0    1.83       79,353
eco-r6        82299f8  SIGNOFF PASS     +1.253   0.000    +0.042 0        0    1.83       79,353
compact-r2    82299f8  SIGNOFF PASS     +1.361   0.000    +0.055 0        0    1.83       79,433
fast-r2       82299f8  SIGNOFF PASS     +0.112   0.000    +0.045 0        0    1.83       79,966
eco2-r3       f249ed3  SIGNOFF PASS     +0.764   0.000    +0.042 0        0    1.85       81,654
eco3-r2       f249ed3  SIGNOFF PASS     +0.716   0.000    +0.042 --       0    1.85       81,654
base-extra15  85d0447  extra DRC rules  --       --       --     --       0    1.83       79,353
eco3-extra15  85d0447  extra DRC rules  --       --       --     --       0    1.85       81,654
base-mdrc15   7ec8e59  macro DRC, fail  --       --       --     --       3114 1.83       79,353
base-q13      9eb0413  route, slack     +1.593   0.000    +0.021 0        --   --         --
base-r13      9eb0413  SIGNOFF PASS     +1.593   0.000    +0.021 0        0    1.83       80,302
eco-r7        9eb0413  29 checks, fail  +1.217   0.000    +0.116 0        0    1.85       81,843
compact-r3    9eb0413  SIGNOFF PASS     +1.482   0.000    +0.006 0        0    1.83       79,277
eco-f1        tree     frozen, fail     --       --       --     --       --   --         --
eco-f2        9c7f0e0  frozen           --       --       --     --       --   --         --
fast-r3       9c7f0e0  SIGNOFF PASS     +0.135   0.000    +0.036 0        0    1.84       80,329
eco-r8        9c7f0e0  SIGNOFF PASS     +1.216   0.000    +0.116 0        0    1.85       81,842
eco2-r4       9c7f0e0  SIGNOFF PASS     +0.384   0.000    +0.119 0        0    1.87       84,158
eco3-r3       9c7f0e0  SIGNOFF PASS     +0.378   0.000    +0.119 --       0    1.87       84,158
fast-extra16  9c7f0e0  extra DRC, stop  --       --       --     --       --   1.84       80,329
base-extra16  9c7f0e0  extra DRC, OOM   --       --       --     --       --   1.83       80,302
eco3-extra16  9c7f0e0  extra DRC, OOM   --       --       --     --       --   1.87       84,158
compact-ex16  9c7f0e0  extra DRC rules  --       --       --     --       0    1.83       79,277
base-ex16b    9c7f0e0  extra DRC rules  --       --       --     --       0    1.83       80,302
eco3-ex16b    9c7f0e0  extra DRC rules  --       --       --     --       0    1.87       84,158
============= ======== ================ ======== ======== ====== ======== ==== ========== ========

Records:

- Trial synthesis and slot count: trial-64 and the 32-slot decision.
- Base placement, runs base-p1 and base-p2: the scan chain count and the
  first placed design.
- Base clock tree and routing, runs base-r1 and base-r2: the trunk, the
  hold repair at global route, and the routed figures.
- Base sign-off, runs base-r2 to base-r4: the M1.e markers, the passing
  whole sign-off run and its repeat from a clean checkout.
- Second RTL freeze, runs base-p3, base-r5 and base-r6: the four cases of
  the second plan review, the frozen outline, and the figures before and
  after.
- Timing ECO at 104 MHz, runs eco-p1, eco-p2, eco-r1 and eco-r2: the
  round, its repair path at shorter periods, the frozen check and the
  whole sign-off of both revisions.
- Layout cells, placement density and reset, runs base-p4 to base-p8 and
  base-r8: where the cells that the layout adds come from, the density
  trials and the reset synchronizer beside its pin.
- Release 1.0, runs base-r9, eco-r4, base-rel and eco-rel: the whole
  sign-off of both revisions with the record, and the release runs.
- Compact derivative outline trials, runs trial-west, trial-north and
  trial-south: the label table's place in the derivative's outline,
  judged at global route by usage maps, overflow, wire and slack.
- Compact derivative closure, run compact-r1: the derivative's flow and
  whole sign-off at 104 MHz, and its figures beside release 1.0.
- Release 1.1, runs base-rel11, eco-rel11 and compact-rel11: the release
  run of all three configurations from a clean checkout.
- Fast speed grade trials, runs fast-t1, fast-t2 and fast-t3: the placed
  trial at 8.0 ns, the trial trees with and without the label table's
  clock offset, and the scheduler group.
- Fast speed grade closure, runs fast-p1, fast-p2 and fast-r1: the first
  routed layout and its miss, the setup margin and the ECO round, and the
  whole sign-off at 125 MHz.
- Extra DRC rules, runs base-extra to eco3-extra: the kit's extra rules
  on the GDS of every layout, the stepping with its spare cells
  (eco2s-extra) and the metal-only change (eco3-extra) included, with no
  marker.
- Release 1.2, runs base-rec12, eco-rec12, compact-rec12 and fast-rec12:
  the whole ``make signoff`` of all four configurations with the record,
  from a clean checkout.
- Release notes: each level's figures by release, and the open items.
- Functional ECO of the 104 MHz stepping, runs eco2-t1 to eco2-r2: the
  counters cleared on read as a change on the ECO revision's routed
  database, the trials of its route, the clear nets and the whole
  sign-off of ``xbar_eco2``; the spare cells (eco2-s1 to eco2-s3) and the
  whole sign-off with them (eco2-r2).
- Metal-only change of the 104 MHz stepping, runs eco3-t1 to eco3-r1:
  the unused grant counted as a breach, made through the spare cells in
  metal and vias alone, and the whole sign-off of ``xbar_eco3``.
- Release 1.4, runs base-rel14 to eco3-rel14: the whole ``make signoff``
  of the six levels under the release bars, from a clean clone.
- Release 1.3, run base-rel13: the whole ``make signoff`` of release 1.3
  under the release bars, from a clean clone, which failed the lock on
  ``xbar`` and stopped.
- Release 1.5, runs base-r10 to eco3-r2: the output module's rule for a
  truncated packet, the extraction made as sign-off makes it, the
  stepping's and the metal-only change's scripts on the new netlists, and
  the whole sign-off of the six levels laid out again.
- Release 1.6, runs base-mdrc15 to eco3-r3: the cell buffers that
  touched and broke the kit's rules NW.b and M2.b, the own check of the
  kit's rules around the macros, the pairs set 8 um apart, the ECO
  round's clock lock and frozen check, and the whole sign-off of the six
  levels laid out again.

base-rel and eco-rel are the release runs (``--release``) of release
1.0, and base-rel11, eco-rel11 and compact-rel11 those of release 1.1.
eco2-t1 to eco2-t5 are trials of the functional ECO's change stage on
the working tree, with the flow's own timing after extraction and the
router's markers in the DRC column (eco2-t2 and eco2-t5 did not close).
eco2-s1 to eco2-s3 are the spare cell runs of the stepping's change stage
on the working tree: eco2-s1 stopped in the sign-off command's netlist
reader on tie nets named like their cells, and eco2-s2 routed with 209
faults (the router's markers). eco3-t1 is the metal-only change with every
untouched net held, stopped with two faults after 23 iterations; its
figures were not taken. eco3-p1 is the first whole sign-off of
``xbar_eco3``, stopped by the kernel's out-of-memory killer after 23
checks had passed, beside the two extra DRC runs. base-rel13 is the
release run of release 1.3 (run record "Release 1.3"): ``xbar`` failed the
lock and passed its other 29 checks, among them the record check, whose
figures lie within 2% of base-r9's; the run's own figures were not taken.
eco2-p1 and eco2-p2 ran the change through GDS and views, and the sign-off
command's logic, timing, layout and deck groups on them; eco2-p1 stopped in
two checks on a name that a cell and a net shared. Their area and cells are
those of the stepping, whose start (eco-r4) has 79,000 placed cells.
base-rec12 to fast-rec12 are the whole run of release 1.2 with
``--record``, and fast-rel12 the grade alone under the release bars.
The trials and compact-r1 ran on a working tree whose flow files equal
those of commit d58b504. The fast grade's runs ran on a working tree whose
flow files equal those of commit 73f2363, fast-t1 to fast-t3 with
``TABLE_CLOCK_LEVELS`` 0 or 1, an older offset step and no setup margin as
their record says, and fast-p1 without the setup margin and the ECO stage.
Their WNS is at the slow corner with 0.24 ns of uncertainty. fast-p1's
figures are those of its routed layout, and the ECO round tried on it ended
at +0.012 ns. fast-t2's area and cells were not kept. The trials' WNS and hold are those of global
route before any repair there, and their area and cells those after the
clock tree.
base-p4 to base-p8 ran the flow to the routed database on the working
tree; their WNS and hold are the route stage's, on extracted wires.
base-p7 and base-p8 are the density trials (0.45 and 0.70). base-r8 is the
flow of commit 4a00020 with the ``slack`` and ``electrical`` checks of the
sign-off command.

From base-r5 to base-r7, the worst setup slack is the recovery path from
``rst_n`` to the reset synchronizer, held by a 5 ns maximum delay; the
worst path of the clock ``clk`` has +1.500 ns at 10 ns and +1.240 ns at
9.615 ns. eco-p1 and eco-p2 are probes of the round at shorter periods,
timed by the flow alone, and eco-r1 ran eight checks of the ECO
configuration, of which ``frozen`` stopped on its start DEF (see the
record).

In release 1.5, base-r10 to base-r11 and the runs between them are the
layouts of the output module with an end bit in each packet state, which
is not released; base-r12 to eco3-r2 are those of the released one.
fast-p3, fast-p4 and compact-p1 ran the sign-off command's ``slack``
check alone, and fast-p3's figures are those of the router's own
extraction, before the flow extracted as sign-off does. The eco2 and eco3
trials are timed by the flow; eco2-t7, eco3-t2 and eco3-t3 stopped on
their stage checks (antenna and route faults, a timer read error), eco3-t5
in the breach query. eco-r5 and base-r11 were stopped, eco-r5 after 20
checks when the bench gained ``lost_end_sweep``, and base-r11 after 16
when the target check found the starting utilization at 49.2%.

In release 1.6, base-mdrc15 is the own macro DRC check on the GDS of
release 1.5's ``xbar``, whose DRC column counts its markers inside the
bands (12 NW.b and 3,102 M2.b). base-q13 ran the ``slack`` and
``electrical`` checks alone on the new base layout. eco-r7 failed
``frozen`` on the hold buffers that the round now adds, against a table
that kept the netlist; eco-f1 and eco-f2 ran ``frozen`` alone with the base
DEF as start, eco-f1 before the round locked the clock tree (one clock
buffer moved by a site) and eco-f2 after it. The overflow column of
release 1.6 counts edges over the real track count; over the adjusted
capacity base-r13 has 8, compact-r3 none and fast-r3 3. The extra DRC
runs of release 1.6 are named compact-extra16, base-extra16b and
eco3-extra16b in the run record "Extra DRC rules" (compact-ex16,
base-ex16b and eco3-ex16b in the table); base-extra16 and eco3-extra16
were ended by the out-of-memory killer beside them, and fast-extra16 was
stopped to free memory.

base-p1 stopped in scan stitching (18,898 flip-flops in 16 chains). The
area of trial-64 is the synthesized cell area without macros, taken from
the synthesis report (4.19 mm2 with its 2.25 mm2 of macros).
