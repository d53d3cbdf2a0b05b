Layout cells, placement density and reset, runs base-p4 to base-p8 and base-r8
==============================================================================

Three questions were settled on the layout of the second RTL freeze before
the release: what the 20,000 cells are that the layout adds to the
synthesized netlist, which placement density the crossbar wiring wants,
and where the reset synchronizer stands. The RTL did not change.

Each stage of the flow now writes a cell log (``cells.tsv`` beside its
database) with the step that added each instance, and ``make
cell-account`` sorts the final instances by kind, by that step and by the
net that each added buffer serves. The first figures below come from the
same script on the layout of commit 30618b9 (run base-r7), rebuilt without
the logs, where the step is read from the stage databases and the
instance names.

Where the cells came from
-------------------------

In base-r7 the timing-driven global placement put in 14,600 buffers and
inverters (106,541 um2, +6.6%) at an overflow of 0.3, before the cells had
spread, and kept them::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 106541.573 um^2 (+6.64%)

Most of them served two nets. ``scan_en`` reaches 19,218 scan flip-flops
and 800 clock gates (3,462 buffers), and the tie-high net of the
flip-flops without reset reaches 16,793 ``RESET_B`` pins through one tie
cell of synthesis and 2,953 buffers behind it. The repairs after
placement then kept these trees.

Three changes went into the flow, each judged at global route:

- ``PLACE_KEEP_RESIZE = 0`` keeps no buffers from the placer (run
  base-p4). The repair after placement then gives the reset pins 2,155
  tie cells of up to eight pins each in place of the buffered tie net,
  and buffers the rest for the limits it finds.
- The reset synchronizer stands beside ``rst_n`` (run base-p5, see below).
- The scan stitching builds its ``scan_en`` tree with full leaves of
  eight loads (run base-p6). Its earlier halving left leaves of about five
  loads and 4,680 buffers; the new tree has 2,860, the least that the
  fanout limit of 8 allows for 20,018 loads. Timing repair rebuilds part
  of the tree either way, so at the end it has 3,588 cells against 3,652
  in base-p5, and the whole layout 211 more (79,000 against 78,789). The
  change stays for its tree and for the slack of base-p6 (+1.742 ns setup
  and +0.067 ns hold, against +1.695 ns and +0.041 ns).

Run base-r8 is the flow with all three, at the density of 0.60 that the
next section keeps. Its figures equal those of base-p6.

============================================ =========== ===========
Kind                                         base-r7     base-r8
============================================ =========== ===========
synthesized cells kept                       55,818      56,726
tie cells on ``RESET_B`` (up to 8 pins)      --          2,155
buffers behind the synthesis tie cell        2,953       --
tie cells on SRAM pins (one pin each)        2,169       2,169
``scan_en`` tree                             3,462       3,588
released reset tree                          592         603
clock tree buffers                           4,513       4,280
port buffers, ``scan_out`` buffers included  780         784
hold delay cells, into the SRAMs             308         279
hold delay cells, elsewhere                  316         308
antenna diodes                               2           6
other buffers and logic of repair            9,683       8,102
placed cells                                 80,596      79,000
============================================ =========== ===========

The stitching puts a buffer on each ``scan_out``, and repair later
replaced some of them (11 and 14 are left). "Other buffers and logic of repair" are the slew, capacitance, fanout and
setup repairs on data nets, and the gates that timing repair rebuilt.

What is needed, and why
-----------------------

Every count left is set by a limit of the kit or the design:

- Tie cells. Every SG13G2 flip-flop has a reset pin, and 16,793 of them
  need no reset. 16,793 / 8 is 2,100 tie cells, and the repair placed
  2,155. The plan counted 7,680 such pins (960 tie cells), not the packet
  state and data pipeline registers. Each SRAM has about 240 pins tied
  off (bit masks, BIST inputs, delay selects). The pins of one value lie
  up to 12 um apart in every 17.68 um bit slice, between the data pins,
  so each gets its own tie cell within a site or two of the pin, and no
  tie wire runs along the pin row.
- ``scan_en`` and the released reset. The fanout limit of 8 applies to
  every net. The stitching tree of 2,860 buffers is the least for 20,018
  loads. Timing repair rebuilds part of it for area and slew (1,644 of the
  3,588 cells carry its names), so the tree ends 25% over the least.
- Clock tree. 19,235 sinks, of which 14,976 registers stand behind 800
  clock gates of the descriptor files (256 gates of 5 registers, 128 of
  11, 256 of 26, 128 of 36 and 32 of 32). A leaf buffer serves one gate's
  registers, so at a fanout of 8 the tree needs at least 2,936 leaf
  buffers. It has 3,667 (5.2 sinks each) and 613 above them.
- Hold cells. The SRAMs ask for about 1 ns of hold on address and data at
  the slow corner, and both corners are repaired.
- Repair on data nets. About 8,100 cells, mostly trees on nets that fan
  out to a whole descriptor file or to the lookup compare (each of the 20
  ``lkp_entry`` bits reaches 75 to 127 loads and takes 20 to 39 buffers).

Timing repair at placement and after the tree rebuilds buffer trees for
area even where no path fails: after the tree it removed 4,065 buffers
and put in 3,928 with no endpoint failing. Its own count of cells is
therefore not the count that setup needs. Setup failed at placement on 2
endpoints by 0.114 ns, and at no endpoint later.

So the layout adds 22,274 cells (24,778 before) to the 56,726 kept from synthesis, and the
plan's 3,860 left out the scan enable tree (3,588), the released reset
tree (603), the tie cells of the data registers and SRAM pins and the
gated structure of the clock tree. The RTL is frozen, and no report,
review or failing test gives a reason to change it for size.

Placement density
-----------------

At the floorplan the cells fill 48.9% of the core, and the placer reports
35.2% of the free area (macros and their halos taken out). A density of
0.60 packs them into the middle of the core and leaves bands of about
230 um at the north and south edges empty. The tree and the repairs then
add 2.3% of cell area (3.096 to 3.168 mm2 with macros).

The routing usage map of base-r8 (``make congestion-map``, tiles of 40 um,
the fullest layer's wire over its track length) shows where the wiring is
short of room:

.. image:: xbar_routing_usage.png

Only one region stands out. It is the crossbar column beside the label
table at mid-height (x 600 to 880 um, y 1,360 to 1,480 um), with up to
77% on Metal4; the rest of the core stays under 50%, and the empty bands
under 20%. The two gcell edges over their adjusted capacity lie there
too. That region is full because the eight crossbar buses and the
scheduler's all-to-all wiring meet there, not because the cells are dense.
A lower density lengthens those buses, and a higher one packs more cells
beside them:

============================ ============= ============= =============
Figure at global route       base-p7       base-p6       base-p8
============================ ============= ============= =============
``PLACE_DENSITY``            0.45          0.60          0.70
first-route overflow         9,442 tracks  6,570 tracks  9,124 tracks
edges over adjusted capacity 5             2             21
wire length                  9.31 m        8.11 m        8.02 m
setup WNS, slow              +1.428 ns     +1.734 ns     +1.739 ns
hold WNS, slow / fast (ns)   -0.086/+0.008 +0.045/+0.007 +0.062/+0.017
power estimate, slow         99.8 mW       96.5 mW       99.7 mW
============================ ============= ============= =============

The power estimate is vectorless, with every input toggling in one cycle
of ten, and serves only to compare the layouts.

At 0.45 the wire grows by 15%, the first routes overflow by half again,
setup loses 0.3 ns and the estimate rises by 3%. At 0.70 the wire is 1%
shorter, but 21 edges end over their adjusted capacity. The figures
support 0.60, which stays. The specification derives it from the
utilization and the usage map.

Reset synchronizer
------------------

In base-r7 the placer put the synchronizer near the middle of its 2,346
reset loads, about 1.6 ns of buffered wire north of the ``rst_n`` pin.
Only the wire from the pin to the first stage is bounded (a 5 ns maximum
delay), so that wire set the worst setup slack of both revisions. The
released reset from the second stage is an ordinary ``clk`` path to every
reset pin and is timed with the whole period.

The place stage now fixes both stages in the first row beside the pin
(27.36 um and 44.64 um, 11.34 um up), before global placement. The
release path gets longer, and it has the period to spare:

========================================== ========== ==========
Slack, extracted wires (route stage)       base-r7    base-r8
========================================== ========== ==========
``rst_n`` to the first stage, setup (slow) +0.850 ns  +2.384 ns
release to the reset pins, setup (slow)    +1.238 ns  +2.077 ns
release to the reset pins, hold (fast)     +0.351 ns  +0.526 ns
========================================== ========== ==========

The ``rst_n`` slack counts 2.1 ns of clock latency in its port delay, so
the pin wire itself now takes 0.18 ns (the input buffer). The worst setup
path of the block is again a ``clk`` path.

What was not done
-----------------

The clock tree's leaf clusters were not tuned, and the tie cells on SRAM
pins were not shared. Both are argued above, not measured.
