Fast speed grade trials, runs fast-t1, fast-t2 and fast-t3
==========================================================

The fast speed grade (specification, section "Fast speed grade") was judged
at placement and at trial trees before any layout was routed in detail. Every
trial starts from a netlist synthesized at 8.0 ns with 0.24 ns of setup
uncertainty, in release 1.0's outline, and runs the flow through placement,
the clock tree with its repairs at both corners, and global routing
(``make fast-route-trial``). Each path group below is the worst setup path
that ``flow/scripts/report_groups.tcl`` finds for it at the slow corner.

=========== ==================================================================
Trial       What changed
=========== ==================================================================
fast-t1     nothing: the tree as the tree builder balances it
fast-t2     table offset step: the table's clock pin one buffer up the tree,
            its 23 data registers on three leaf buffers behind one more
            buffer on the same net
fast-t3     as fast-t2, with the scheduler held in a region north of the
            table's east end (``SCHEDULER_GROUP_UTILIZATION = 0.45``), at 4
            threads
=========== ==================================================================

Placed trial
------------

Synthesis gave 60,552 cells (19,218 registers), against 60,395 at 10 ns. At
placement, with ideal clocks and no setup margin, the groups read:

============================== ========= ==================================================
Group                          Slack     Worst path
============================== ========= ==================================================
label table read               -0.205 ns ``A_DOUT[22]`` to ``u_lookup.table_rdata[22]``
out of the table's registers   +3.973 ns ``table_rdata[12]`` to ``u_ctrl.data[12]``
scheduler iteration            +0.154 ns ``u_sched.matched[5]`` to ``matched[59]``
reset release                  +0.318 ns synchronizer to ``u_out7`` egress resets
cell buffer read               +0.489 ns ``B_DOUT[1]`` to ``u_out2`` ``read_beat[1]``
ports in                       +1.324 ns ``eg4_ready`` to ``u_out4`` credit
ports out                      +1.999 ns ``u_ig0.grant_rt`` to ``ig0_gnt_rt``
============================== ========= ==================================================

Only the table read missed (23 endpoints, -4.6 ns in all). The scheduler
needed 8.0 - 0.24 - 0.154 = 7.61 ns at placement, and 7.22 to 7.14 ns at the
trial trees below, against the 8.02 ns of release 1.0's netlist at 10 ns (run
eco-r4) and 8.04 ns in the derivative's outline (compact-r1). Synthesis and
repair at 8.0 ns took it under the period, so no RTL change was made.

Trial trees
-----------

The figures are at global route. Skew is the timer's, with the 5% derates.

================================= ============= ============= =============
Figure, global route              fast-t1       fast-t2       fast-t3
================================= ============= ============= =============
label table read                  -0.183 ns     +0.127 ns     +0.150 ns
table offset, slow                0.201 ns      0.434 ns      0.424 ns
out of the table's registers      +3.808 ns     +4.031 ns     +3.966 ns
scheduler iteration               +0.620 ns     +0.544 ns     +0.702 ns
reset release                     +0.681 ns     +1.253 ns     -0.342 ns
cell buffer read                  +0.318 ns     +0.310 ns     +0.473 ns
ports in / out                    +1.10 / +1.88 +1.12 / +1.59 +0.82 / +1.70
hold, slow / fast                 -0.051 /      +0.082 /      -0.032 /
                                  +0.015 ns     +0.034 ns     -0.009 ns
latency, slow (min, max)          1.810, 2.366  1.712, 2.359  1.725, 2.354
skew, slow / fast, derated        0.556 / 0.246 0.646 / 0.281 0.629 / 0.265
edges over adjusted capacity      7             7             10
worst tile, Metal4                80%           80%           82%
tiles over 60 / 70 / 80%          34 / 13 / 0   38 / 11 / 0   48 / 16 / 3
wire length                       8.39 m        8.42 m        8.65 m
================================= ============= ============= =============

fast-t1 shows what the tree gives unasked. It already put the data registers
0.20 ns after the table's clock pin, and the read still missed by 0.18 ns.
fast-t2 moved the table's clock pin to the early end: the least latency of
the tree is now at ``A_CLK``. The registers followed it by 0.43 ns, and the
read met with +0.13 ns while the skew over all sinks grew by 0.09 ns. The
clock report of the fast-t2 tree on placement wires (``make fast-clock-report
CLOCK_STAGE=cts``) read 0.614 / 0.613 / 0.581 ns of skew at the slow, typical
and fast corners, against 0.648 / 0.657 / 0.629 ns for release 1.0's tree at
the same stage, whose routed skew is 0.265 ns. The latest sink was a cell
buffer's read register, not a table register, so the offset did not set the
skew.

fast-t3 gained 0.16 ns on the scheduler but lost 1.6 ns on the reset release:
the released reset left the synchronizer through a chain of 55 repeaters that
the placer's new spread gave it. It also crowded the hot spot east of the
table, where the crossbar column meets the table's read data, from 0 to 3
tiles over 80% (``runs/fast_trials/fast_t3_usage.png`` against
``fast_t2_usage.png``). With the scheduler at +0.54 ns free, the group was not
kept.

Offset structure
----------------

fast-t2 put one buffer between the common net and the leaf buffers, which made
an offset of 0.43 ns where the plan's sizing asks for about 0.34 ns (section
"Fast speed grade" of the specification). The step kept in the flow hangs the
leaf buffers on the common net itself and adds delay cells (``sg13g2_buf_2``)
one at a time until the read meets with 0.1 ns at the tree's own estimate. In
run fast-p2 it read -0.005 ns with no delay cell (offset 0.284 ns) and +0.152
ns with one (0.445 ns), so one was kept. At global route the same tree gave
these figures for the table's inputs, whose setup the earlier clock shortens:

================ ============= ============= =============
Table input      setup, slow   hold, fast    hold, slow
================ ============= ============= =============
``A_ADDR``       +1.079 ns     +0.286 ns     +0.751 ns
``A_DIN``        +5.627 ns     +0.243 ns     +0.646 ns
``A_MEN``        +2.030 ns     +0.339 ns     +1.071 ns
``A_WEN``        +3.118 ns     +0.380 ns     +1.053 ns
``A_REN``        +3.350 ns     +0.372 ns     +0.982 ns
================ ============= ============= =============

The table read was +0.131 ns there, and the least latency of the tree was
again at ``A_CLK`` (1.632 ns slow, 0.763 ns fast, derated).

Not done
--------

The trials ran one placement each. fast-t3 ran at 4 threads and the others at
8, so part of its difference is the placer's other draw. The scheduler group
was not tried with the reset tree rebuilt, since the grade met without it.
