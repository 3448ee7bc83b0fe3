Run 35: release 1.2
===================

Run 35 is the build of release 1.2. It is ``make signoff THREADS=7
VIEW_JOBS=3`` in a clean checkout of commit ``cf2273a`` (a new worktree,
``build/`` a link to an empty folder), started at 13:03, followed on the
same build by ``signoff run signoff/hsb.toml --release -j 5`` with an
output folder of its own. Its flow inputs are those of ``549c4aa``, which
runs 32 and 33 built; the commit holds run 32's views, instance digest and
record. Run 36, the repeat build, started beside it at the same time.

Stages and times
----------------

================================ ============= ===========================
stage                            ended         notes
================================ ============= ===========================
start                            13:03
synthesis, floorplan, placement  13:10
tree, repairs in three modes     13:19         tree-stage clock report
                                               PASS, every SRAM clock pin
                                               inside release 1.0's window
global route and repair          13:44         setup +23.5 ps, hold
                                               +10.0 ps at the fast
                                               corner, as run 32
detailed route                   14:39
ECO, three modes, and its route  15:05         ``fast`` 60 cells,
                                               ``powersave`` none,
                                               ``shift`` 47, as run 32
final database, GDS, views       15:12
sign-off step of make            15:49         SIGNOFF FAIL: ``routing``
                                               stopped with an error, see
                                               below; 29 checks pass
``signoff run --release``        16:18         started at 15:14, ``-j 5``;
                                               SIGNOFF PASS, 30 checks
sign-off step of make, again     16:38         started at 16:22, alone;
                                               SIGNOFF PASS, 30 checks
own checks                       16:49         all pass, inside make;
                                               make ended without error
================================ ============= ===========================

The first sign-off step
-----------------------

Make's sign-off step started at 15:13, beside run 36's and beside the
``--release`` run, three sign-off runs on the one machine. The ``routing``
check stopped with ``openroad exited with -9`` in one of its tiles
(``tile17-3``); the kernel log shows that the out-of-memory killer ended an
``openroad`` process of 7.3 GB at that time. The check could not run, so
sign-off failed and make stopped before our checks. The three sign-off runs
together needed more than the machine's 47 GB. Nothing was changed: ``make
signoff`` was started again in the same checkout at 16:22, once the
``--release`` run had ended, and ran alone. Make rebuilt no stage; it ran
the timing views' step, which had nothing to do (every view kept its
time), then sign-off and our checks.

What matches run 32
-------------------

* The final netlist is equal to run 32's, and the SPEF is equal to run
  32's but for its ``*DATE`` line. The ECO changed the same cells.
* ``rebuilt`` passes 11 of 11: the LEF, the six Liberty files, the three
  integration SDCs and the instance digest built here are byte for byte
  the committed ones, which run 32 built.
* ``record`` passes 18 of 18 against run 32's record in
  ``runs/signoff.csv``.
* Of the 126 figures in the ``--release`` run's report, 125 equal run 32's.
  The one that differs is the RTL simulation's run time (6.35 s against
  5.35 s). The report of make's second sign-off step differs from the
  ``--release`` run's in that figure only (5.18 s).
* Our checks inside make give run 32's results: the clock report's lines
  are equal to run 32's and run 36's, the spare-cell report passes 131
  checks (worst site 14.07 um from a spare), the scan shift passes (16
  chains, 772 shift cycles), SLVT 2.64% (1,958 of 74,224 cells), the
  four-state check, the clock switch (4 seeds in each simulator), the rate
  probe on the final netlist (8 changes, shortest ``core_clk`` pulse
  471.0 ps) and the floorplan (17 of 17).

So the figures of runs/32, and the README's, are release 1.2's.

Release figures
---------------

=============================== ==========================================
figure                          run 35 (sign-off unless noted)
=============================== ==========================================
setup, slow corner              +0.7 ps ``fast``, +26.8 ps ``powersave``,
                                +319.1 ps ``shift``
hold                            +3.2 ps at the fast corner, +12.3 ps at
                                the typical corner, +19.3 ps at the slow
                                corner (``shift``; +20.1 ps in the others)
power on the hit window         66.29 mW (clock tree 8.16, leakage 1.97)
IR drop                         1.39% VDD, 1.34% VSS
placed cells, cell area         74,224 cells, 10,805.5 um2
wire length                     853,394 um, 0 router violations
clock slew at the registers     50.21 ps at the typical corner
slew, capacitance               0 pins over; worst slew 285.9 ps
DRC                             0 judged markers; 176,507 stock markers
                                (118 of 588 windows)
core insertion (our report)     342.8 ps ``fast``, 344.1 ps ``powersave``
                                at the slow corner; skew 72.1 ps
=============================== ==========================================

SRAM clock pins on the final database
-------------------------------------

The plan asks the tree-stage clock report to show every SRAM clock pin in
release 1.0's tree window, and it passes in this build. For release 1.1
the same report was also read on the final database. Here, on the final
database with extracted parasitics and the window (``CLOCK_MACRO_WINDOW``
set to ``scripts/clock_window_tree.txt``), it fails: the four tag array
ways arrive before the window's early edge.

==================== ============== ============== =====================
mode, corner         window (ps)    tag ways (ps)  early by
==================== ============== ============== =====================
``fast``, slow       277.8 to 350.1 276.8 to 278.6 up to 1.0 ps (2 ways)
``powersave``, slow  278.9 to 351.2 278.1 to 279.9 up to 0.8 ps (2 ways)
both, fast           186.7 to 250.2 183.8 to 185.6 up to 2.9 ps (4 ways)
==================== ============== ============== =====================

The data banks and FIFOs are inside. The window is release 1.0's tree as
estimated from placement; the tag ways stand inside this tree's own span
of register arrivals (270.7 to 342.8 ps in ``fast`` at the slow corner),
and sign-off's setup and hold pass on every path, those through the
macros being estimates on their typical-only views. The miss is listed in
the README.

Not done
--------

* The GDS files of runs 35 and 36 differ in 308 bytes from byte 22; the
  records that hold them were not decoded, and the layouts were not
  compared in another way.
* The lock check is not applicable in the worktrees, which have no lock
  copy beside them. ``signoff run signoff/hsb.toml --only lock`` in the
  project's own checkout of ``cf2273a`` passed (3 of 3).
* Sign-off's DRC deck ran on 118 of the die's 588 windows, as in every
  run; the other windows were not checked.
* No ``--record`` run was made: the committed record is run 32's and
  every recorded figure is equal.
