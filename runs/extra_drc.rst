Extra DRC rules, runs base-extra to eco3-extra
==============================================

The sign-off runs leave out the kit's extra DRC rules, as a release of over
10,000 cells does. They were run once on release 1.0's GDS, the layout of
runs base-r9 and base-rel11 (digest ``60d45001...`` without time stamps),
with ``signoff/xbar_extra.toml``. That configuration is ``signoff/xbar.toml``
with ``extra_rules = true`` and a patience of 8, and it ran alone as
``signoff run signoff/xbar_extra.toml --only drc -j 4 --out
build/signoff/base-extra``, beside the other work of the session, on a
working tree whose flow files equal those of commit 73f2363.

The check ran 862 of the kit's KLayout rules, against 590 in a sign-off
run, and found no marker:

::

    PASS  drc          3 of 3 items passed, 6703 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL xbar_extra (not signed off): 1 passed; not run: lock, design, ...

The fast speed grade's GDS (the layout of fast-r1, digest ``af8aa9e4...``)
then went through the same check once that grade was signed off (run
fast-extra, ``-D flow=build/flow/fast``, 00:02 to 02:05 beside the release
run), with the same result: 862 rules, no marker.

The GDS of ``xbar_eco2`` (the layout of eco2-r1, digest ``ee975d7a...``)
went through the same check early in the session that signed it off (run
eco2-extra, ``-D flow=build/flow/eco2``, 05:58 to 07:51 beside the other
runs), again with 862 rules and no marker::

    PASS  drc          3 of 3 items passed, 6743 s

The compact derivative's GDS (the layout of compact-r1 and compact-rec12,
digest ``d31ce203...``) followed in the same session (run compact-extra,
``-D flow=build/flow/compact``, 07:49 to 09:18), with the same result: 862
rules, no marker, 5,311 s.

In release 1.4 the same check ran on the two new GDS files, side by side
at 3 cores each (``-j 3``): the stepping with its spare cells, the layout
of eco2-r2 (run eco2s-extra, ``-D flow=build/flow/eco2``, digest
``551e4cea...``), and the metal-only change, the layout of eco3-r1 (run
eco3-extra, ``-D flow=build/flow/eco3``, digest ``c9497e15...``), from
13:40 to 15:02. Both found no marker with 862 rules. eco2s-extra::

    PASS  drc          3 of 3 items passed, 4872 s

and eco3-extra::

    PASS  drc          3 of 3 items passed, 4878 s

For their first 20 minutes they ran beside the first whole sign-off of
``xbar_eco3``, and their six KLayout processes of up to 5 GB each left
that run short of memory (run eco3-p1 in the record "Metal-only change of
the 104 MHz stepping").

The deck ran in parts, the extra rules in six of one core each:

============ ============ ============ ============ ============= ============ ============ =======
Part         base-extra   fast-extra   eco2-extra   compact-extra eco2s-extra  eco3-extra   Markers
============ ============ ============ ============ ============= ============ ============ =======
extra 0      6,113 s      6,878 s      6,042 s      4,700 s       3,506 s      3,501 s      0
extra 1      1,336 s      1,466 s      1,541 s      1,197 s       887 s        881 s        0
extra 2      2,633 s      2,815 s      2,672 s      2,315 s       1,526 s      1,539 s      0
extra 3      2,503 s      2,657 s      2,519 s      2,179 s       1,385 s      1,378 s      0
extra 4      4,315 s      4,590 s      4,361 s      2,632 s       2,367 s      2,396 s      0
extra 5      1,651 s      1,601 s      1,601 s      1,449 s       937 s        945 s        0
wells        885 s        802 s        652 s        645 s         440 s        442 s        0
front end    1,214 s      1,220 s      1,051 s      1,038 s       586 s        583 s        0
back end     1,131 s      1,462 s      1,130 s      1,065 s       615 s        606 s        0
============ ============ ============ ============ ============= ============ ============ =======

The whole check took 112, 123, 112 and 89 minutes on 4 cores, and 81
minutes each for eco2s-extra and eco3-extra on 3 cores (a less loaded
machine). Parts 1 to 3 hold the
latch-up rules (``LU.a``, ``LU.d``, ``LU.d1``), and part 0 most of the
others. The kit's SRAMs are black boxes to the deck.

On the layouts of release 1.6 the check ran on the GDS of the derivative
(run compact-extra16, 56 minutes) and of ``xbar`` and ``xbar_eco3`` (runs
base-extra16b and eco3-extra16b, side by side at 3 jobs each, 64 minutes
each), 862 rules and no marker in each. A first try ran four of them side
by side at 3 jobs each: fast-extra16 was stopped after 6 minutes to free
memory, and the kernel's out-of-memory killer then ended part extra 0 of
base-extra16 and eco3-extra16 after 51 minutes (``klayout exited with
-9``), so those two gave no verdict. The GDS of the fast grade, the ECO
revision and the stepping of release 1.6 did not go through the whole
check; the own macro DRC check ran the extra rules on the bands around
their macros.

Not run: the density rules after fill, on any layout. The derivative's
first run, in release 1.1, was stopped after 126 minutes without a
verdict; compact-extra is its complete run.
