Integration
===========

``xbar`` is a hard block of about 80,000 placed cells (80,302 in run
base-r13) and nine SRAM macros in IHP SG13G2. It sits between the eight
ingress traffic managers on its west side and the eight egress framers on
its east side. Five levels share release 1.0's outline, pins and power
grid: the base revision at 100 MHz (10 ns), the ECO revision at 104 MHz
(9.615 ns), the fast speed grade at 125 MHz (8.0 ns), the 104 MHz stepping
``xbar_eco2``, whose status counters are cleared when read and which holds
138 clusters of spare cells, and its metal-only change ``xbar_eco3``, which
also counts an unused grant as a breach. You can change from one to another
by swapping the views, without touching the chip floorplan. The compact
derivative at 104 MHz has a smaller outline of its own.

The behaviour at the ports is given on the Interface page, and the
layout and its margins on the Specification page.

Outline and pins
----------------

The block is a rectangle 1.3 times as tall as it is wide, with a die of
2,183.52 x 2,838.78 um and a core of 2,163.36 x 2,816.10 um. The LEF view
gives the exact size and the layer and position of every pin.

======== ============================================================ =====
Edge     Pins, in order                                               Count
======== ============================================================ =====
west     ingress ports 0 to 7 from south to north, all pins of one    440
         port together (``igN_*``, 55 each)
east     egress ports 0 to 7 from south to north (``egN_*``, 36       288
         each), two ports in the channel inside each SRAM pair
south    ``clk`` at the west end, then ``rst_n``, ``test_mode``,      44
         ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``
======== ============================================================ =====

Place the ingress managers to the west and the framers to the east, each
facing the pins of its port. The framers have half the period outside the
block, so they can be farther away than the managers (see Timing budgets).

Clock
-----

``clk`` enters at the south-west corner of the block. Place the block so
that this corner lies just above the chip's clock pad, and drive ``clk``
from the pad with as short a route as you can.

The clock tree inside the block has an insertion delay of at most 2.7 ns
from the ``clk`` pin at every corner, with at most 0.6 ns of skew. The
Liberty views give the latency of the built tree. Balance the chip clock
tree so that the registers of the ingress managers and the framers are
clocked at the mean clock arrival of the port registers in the block,
which is the pin arrival plus that latency. The port registers in the
block lie within 0.25 ns of their mean.

Reset and test
--------------

``rst_n`` is active low. It is asserted asynchronously and released
through a two-stage synchronizer inside the block, so you can drive it
from the chip's reset without synchronizing it to ``clk``. The outputs
are 0 while ``rst_n`` is low, and the internal reset ends two clock edges
after ``rst_n`` rises. The block then clears its label table for 1024
cycles, and the first cell time starts when the clear ends.

In functional mode ``test_mode`` and ``scan_en`` must be 0. For scan test:

- ``test_mode`` at 1 bypasses the reset synchronizer, so the tester drives
  the internal reset directly through ``rst_n``.
- ``scan_en`` at 1 shifts 20 chains of at most 1,000 flip-flops from
  ``scan_in[k]`` to ``scan_out[k]`` and opens the clock gates.
- Shift runs at 25 MHz (40 ns) on ``clk``.

The chain list (chain, position, instance) is written beside the placed
database.

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAM supplies are joined to it inside the block. The supply pins are the
vertical TopMetal1 straps of the block grid, which reach the Metal1 rails
by via stacks and the SRAMs through Metal5 straps over each macro.

======================= =========================================
Layer                   Use inside the block
======================= =========================================
Metal1 to Metal5        signals, Metal1 rails, Metal5 straps over SRAMs
TopMetal1               vertical supply straps, the supply pins
TopMetal2               free for the chip
======================= =========================================

Connect your TopMetal2 straps to the TopMetal1 straps of the block
wherever they cross. Route chip signals over the block on TopMetal2 only.
The block keeps its static drop within 3% per rail from its TopMetal1
pins inward. The drop in the chip grid adds to it, so the chip must plan
its own part of the supply budget with the 3% of the block taken out.

Timing budgets
--------------

All figures count from the mean clock arrival at the registers of the
block.
The outside share is the part of the period left to the logic and wires
outside the block. Setup is checked at the slow corner (1.08 V, 125 C)
and hold at the slow and fast corners, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 14 14 10

   * - Ports
     - Dir
     - Outside share
     - Base (10 ns)
     - ECO (9.615 ns)
     - Load
   * - ``igN_data``, ``igN_valid``, ``igN_eop``, ``igN_req``
     - in
     - 40%
     - 4.0 ns
     - 3.85 ns
     -
   * - ``igN_gnt``, ``igN_gnt_out``, ``igN_gnt_rt``
     - out
     - 45%
     - 4.5 ns
     - 4.33 ns
     - 10 fF
   * - ``egN_ready``
     - in
     - 50%
     - 5.0 ns
     - 4.81 ns
     -
   * - ``egN_data``, ``egN_valid``, ``egN_first``, ``egN_eop``
     - out
     - 50%
     - 5.0 ns
     - 4.81 ns
     - 20 fF

The outside time of an input is the latest that its value may arrive
after the mean clock arrival, and that of an output is the time that the
chip needs after the output is valid. The block is timed with every input
driven by an ``sg13g2_buf_4`` and with the loads in the table. In scan
shift all inputs have 40% and all outputs 45% of the 40 ns period
outside. Setup uncertainty is 0.3 ns at 10 ns and 9.615 ns, and 0.24 ns
in the fast speed grade at 8.0 ns, whose port budgets are the same shares
of its period. Hold uncertainty is 0.05 ns.

Views
-----

``make gds views`` builds the base revision (100 MHz) from a clean
checkout, and ``make eco`` runs the ECO round on it and builds the
104 MHz revision. The GDS of each revision is written to
``build/flow/base/final/`` or ``build/flow/eco/final/``, and the other
views to ``build/flow/base/views/`` or ``build/flow/eco/views/``. The
compact derivative (104 MHz in a die of 1,954.56 x 2,536.38 um) is built
by ``make compact-gds compact-views`` into ``build/flow/compact/final/``
and ``build/flow/compact/views/``, with the same files. Its pins keep the
sides and order of release 1.0 at its own pitch, so the chip's routing to
it must follow its own LEF. The fast speed grade (125 MHz) is built by
``make fast-gds fast-views`` into ``build/flow/fast/final/`` and
``build/flow/fast/views/``. Its outline, pins, macros and grid equal
release 1.0's, so it takes release 1.0's place and routing in the chip,
but its timing views are its own. The stepping ``xbar_eco2`` is built by
``make eco2``, a functional ECO on the ECO revision's routed database,
into ``build/flow/eco2/final/`` and ``build/flow/eco2/views/``. It keeps
the ECO revision's outline, pins, macros, grid and clock tree, and its
counters are read as the Interface page says under "Counter reads". The
level ``xbar_eco3`` is built by ``make eco3``, a change in metal and vias
alone on the stepping's routed database, into ``build/flow/eco3/final/``
and ``build/flow/eco3/views/``. It keeps every cell of ``xbar_eco2``,
fill included, and every base layer. The masks to remake for it are
those of Metal1 to Metal5 and Via1 to Via4 (``make eco3-masks`` lists the
GDS layers that differ); TopMetal1, TopMetal2 and their vias stay as
they are. The ``build/`` folder is not part of the repository.

================================ ==============================================
File                             Content
================================ ==============================================
``xbar.gds``                     layout with the SRAM macros merged in
``xbar.lef``                     abstract: outline, pins, obstructions, supply
                                 pins
``xbar_slow.lib``                timing model at 1.08 V, 125 C, maximum RC
``xbar_fast.lib``                timing model at 1.32 V, minimum RC
``xbar.v``                       final netlist with scan, supplies not shown
``xbar_slow.spef``,              parasitics extracted from the final layout
``xbar_fast.spef``               at maximum and minimum RC
``xbar_func.sdc``,               constraints of the functional and scan shift
``xbar_shift.sdc``               modes, written for the revision's layout
================================ ==============================================

The fast Liberty view carries the fast-corner clock-to-output figures.
Use it for hold checks at the chip level.

Each revision's constraints are written for its layout and read without
any script of the flow: the period is given as a value (10 ns or
9.615 ns), the clock is propagated, and the port budgets count from the
clock pin of the register nearest the mean clock arrival, which is named
in the file. ``make own-checks``, ``make eco-own-checks`` and the
``compact-``, ``fast-``, ``eco2-`` and ``eco3-`` forms read each of them
with the netlist and the slow parasitics in the timer alone, and
check that the LEF pins equal the routed pins, that the supply pins are
on TopMetal1 alone and that nothing of the block lies on TopMetal2.
