Run 24: release 1.1
===================

Run 24 is the build of release 1.1. It is ``make signoff THREADS=14
VIEW_JOBS=3`` in a clean checkout of commit ``84fa7f4`` (a new worktree,
``build/`` a link to an empty folder), followed on the same build by
``signoff run signoff/hsb.toml --release`` and, in a run of its own,
``--record``. Commit ``84fa7f4`` is tagged ``v1.1``. Its flow inputs are
those of run 23's second half, and its views are run 23's. Every stage ran
on 14 threads, with other work on the machine during detailed routing.

Stages and times
----------------

================================ ============= ===========================
stage                            ended         notes
================================ ============= ===========================
start                            17:42
synthesis, floorplan, placement  17:52         67,208 cells at placement
tree, repairs in three modes     18:02
global route and repair          18:20         setup +25.5 ps, hold
                                               +10.1 ps, as run 23
detailed route                   18:55         0 violations; database of
                                               the same size as run 23's
ECO, three modes, and its route  19:25         ``fast`` 12 cells (the test
                                               enable net split over 4
                                               buffers), ``powersave``
                                               none, ``shift`` 17; one
                                               retry after DRT-1231, as
                                               run 23
final database, GDS, views       19:40
sign-off step of make             20:01         SIGNOFF PASS, 31 checks
                                               pass; ``rebuilt`` 10 of 10,
                                               ``record`` 18 of 18
own checks                       20:15         all pass, inside make;
                                               make ended without error
``signoff run --release``        20:47         started at 19:41 beside the
                                               make's sign-off, ``-j 5``;
                                               SIGNOFF PASS, 31 checks
``signoff run --record``         20:47         a run of its own beside it,
                                               ``-j 5``; SIGNOFF PASS, 30
                                               checks (record not judged)
================================ ============= ===========================

What matches run 23
-------------------

* The final netlist (``6_final.v``) is equal to run 23's.
* The SPEF is equal to run 23's but for the ``*DATE`` line.
* The layout picture (``6_final.png``) is equal to run 23's.
* The ten committed views (LEF, six Liberty files, three integration SDCs)
  are equal to those built, byte for byte.
* Of the 126 figures in sign-off's report, 125 equal run 23's. The one
  that differs is the RTL simulation's run time (8.1 s against 6.3 s).
* Our clock report gives the same lines as run 23's, and the scan shift
  (16 chains, 761 shift cycles), SLVT share (2.88%, 2,073 of 72,097 cells),
  four-state, clock switch (8 seeds), rate probe on the final netlist (8
  changes, shortest ``core_clk`` pulse 471.0 ps) and floorplan (17 of 17)
  checks pass.

The figures of release 1.1 in the README and the integration notes are
therefore run 23's, and also run 24's.

The record written by ``--record`` differs from run 22's only in cell
area (10,534.9 to 10,535.6 um2, the four buffers of the split), power
(65.8622 to 65.8623 mW), setup slack (1.668 to 1.669 ps) and wire length
(829,344 to 829,383 um). It was committed with this record.

Not done
--------

* The GDS was not compared with run 23's.
* Sign-off's DRC deck ran on 118 of the die's 588 windows, as in every run;
  the other windows were not checked.
