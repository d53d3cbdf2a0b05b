Release 1.3, run base-rel13
===========================

Release 1.3 adds the 104 MHz stepping ``xbar_eco2``, its status counters
cleared on read, made by a functional ECO on the routed database of eco-r4
(run record "Functional ECO of the 104 MHz stepping", run eco2-r1). Its
layout has no spare cells; those came after release 1.3 (eco2-r2).

Whole run under the release bars
--------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once on a clean
clone of commit ae6166f, the last commit of release 1.3, with an empty
build folder and an empty home folder of its own, in the background beside
the work on release 1.4. It rebuilt every stage of release 1.0, the ECO
round, the derivative, the grade with its round, and the stepping with its
change and round, ran the project's own checks on all five layouts, and
then was to run the five sign-off configurations one after the other, each
under the release bars, which also compare its figures with the committed
``runs/signoff.csv``.

The run started at 10:46 and rebuilt the five layouts and passed the
project's own checks on them by 12:04 (78 minutes, beside other runs). The
first configuration, ``signoff/xbar.toml``, then ran from 12:04 to 13:21
(77 minutes under a load of more than 30, beside the sign-off of
``xbar_eco3`` and a CI run) and ended in SIGNOFF FAIL, 29 checks passed and
one failed, ``lock``::

   1 of 10 locked files are missing or changed: signoff/xbar_eco3.limits.toml

The record check passed (16 of 16 figures within 2% of the committed
``runs/signoff.csv``), and so did every design, timing, layout and deck
check of release 1.0 under the release bars. The make stopped at the
failed run, so the other four configurations (``xbar_eco``,
``xbar_compact``, ``xbar_fast``, ``xbar_eco2``) were not run by it.

Why the lock failed
-------------------

The locked files gained the limits of the level ``xbar_eco3`` after commit
ae6166f, and release 1.3 does not hold that file, so release 1.3 as it
stands cannot pass the lock check of any configuration. No figure of the
design is at fault: the one failed check compares the project's copies of
the locked files and nothing of the layout.

What was not run
----------------

A second try copied the locked files into the clone (only
``signoff/xbar_eco3.limits.toml`` was new) and started the remaining
sign-off runs at 13:21. The machine was shut down before the first of them
ended, and that try gave no verdict. It would no longer test release 1.3
as it stands, and its five whole sign-off runs, one at a time, take about
four hours, which did not fit beside the sign-off of ``xbar_eco3``. So
release 1.3 is not closed: the whole ``make signoff`` under the release
bars gave a verdict for ``xbar`` alone (FAIL on the lock), and none for the
other four levels. Release 1.4 holds the same layouts of ``xbar``,
``xbar_eco``, ``xbar_compact`` and ``xbar_fast``, and ``xbar_eco2`` with
the spare cells (runs eco2-r2 and eco3-r1); its release runs are in the
release notes.

The final DEFs of this rebuild were not compared with the working folder's
before the machine stopped, and the clone's build folder is gone.
