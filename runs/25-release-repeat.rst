Run 25: release 1.1 built again
===============================

Run 25 builds release 1.1 a second time. It runs ``make signoff
THREADS=14 VIEW_JOBS=3`` in a new worktree of commit ``84fa7f4`` (tag
``v1.1``), with ``build/`` a link to an empty folder. The machine had been
started anew, with nothing left of run 24's build. On the same build,
``signoff run signoff/hsb.toml --release -j 5`` then ran with an output
folder of its own. It started beside the make's sign-off step, as in run 24.
No ``--record`` run was made, because the committed record is run 24's and
nothing in it changed.

Stages and times
----------------

================================ ============= ===========================
stage                            ended         notes
================================ ============= ===========================
start                            21:18
global route                     about 21:50   the stage started at 21:45
ECO, three modes, and its route  22:51
final database, GDS, views       23:02
sign-off step of make            about 23:20   SIGNOFF PASS, 31 checks
                                               pass; frozen, antenna and
                                               levels not applicable
own checks                       23:32         all pass, inside make;
                                               make ended without error
``signoff run --release``        23:48         started at 23:03, ``-j 5``;
                                               SIGNOFF PASS, 31 checks
================================ ============= ===========================

The run was 40 minutes shorter than run 24. During routing, only a
test-suite run shared the machine.

What matches run 24
-------------------

* All ten views built (the LEF, the six Liberty files and the three
  integration SDCs) are byte for byte equal to the committed copies under
  ``views/``. Run 24 built those same copies.
* Every figure in ``runs/signoff.csv``, run 24's record, has the same
  value in this run's report (16 of 16). Among them are power (65.8623 mW),
  setup slack (1.669 ps), hold slack (3.404 ps), cell area (10,535.6 um2)
  and wire length (829,383 um).
* The figures in the README and the integration notes were compared with
  this run's report and match:

  * clock power 8.089 mW and leakage 1.970 mW;
  * IR drop 1.417%;
  * ``clock_skew_ns`` 141.9 ps;
  * 72,097 placed cells and 182,774 stock DRC markers.
* The report of make's sign-off step and the report of the ``--release``
  run hold 126 figures each. They agree on 125. The one that differs is the
  RTL simulation's run time (8.6 s against 6.1 s).
* Our own checks give what run 24 gave:

  * scan shift: 16 chains, 761 shift cycles;
  * SLVT: 2,073 of 72,097 cells, 2.88%;
  * the four-state check;
  * the clock switch;
  * the rate probe: shortest ``core_clk`` pulse 471.0 ps;
  * the floorplan.

Not done
--------

* Run 24's netlist, SPEF, GDS and full report were not kept, so they were
  not compared with this run's. The comparison above rests on the
  committed views, the committed record and the figures quoted in the
  repository.
* Sign-off's DRC deck ran on 118 of the die's 588 windows, as in every
  run. The other windows were not checked.
