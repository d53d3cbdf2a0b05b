Base placement, runs base-p1 and base-p2
========================================

Both runs take the full-size RTL through synthesis, floorplan, scan
flip-flop replacement, power grid, global placement, scan stitching,
repair and detailed placement at 10 ns. Timing is the slow corner
(1.08 V, 125 C) with 5% OCV, 0.3 ns setup uncertainty, scan flip-flops,
clock gates and ideal clocks.

base-p1
-------

The stitch step stopped the run: 18,898 flip-flops do not fit 16 chains of
1,000 flip-flops. The scan ports were widened to 20 chains in the RTL and
the interface page, and the stitch script now takes the chain count from
the ``scan_in`` port.

base-p2
-------

The run completed. The floorplan is 2,183.5 um wide and 2,838.8 um tall
(1.300), with the core sized for 47.9% of cells with scan flip-flops and
macros. The eight cell buffer SRAMs stand in four back-to-back pairs on the
east edge with a 130 um channel in each pair, and the label table sits at
mid-height on the west side with its pins facing south.

Worst setup endpoints after detailed placement::

   Endpoint                                       Required  Actual   Slack
   u_lookup.table_rdata[20]$_DFF_P_/D                9.36     7.65    1.72 (MET)
   u_lookup.table_rdata[22]$_DFF_P_/D                9.36     7.64    1.72 (MET)
   u_out6.u_egress.fetch_first$_DFF_PP0_/RESET_B     9.43     7.24    2.19 (MET)

The worst path is the label table's clock-to-output into the table data
register, as planned: nothing stands between the macro and the register.
The reset recovery paths come next.

=================== ================
Figure              base-p2
=================== ================
worst setup slack   +1.715 ns
total neg. slack    0
instances           71,124
scan flip-flops     18,868 in 20 chains
utilization         47.9% (sized), 49% after repair
=================== ================

Not checked in these runs: hold (no clock tree yet), routing congestion
beyond the placer's estimate (top 1% of tiles at 1.05 of capacity), and
timing with extracted parasitics.
