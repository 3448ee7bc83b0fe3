Run 18: release 1.0
===================

Run 18 is the build of release 1.0. It is ``make signoff THREADS=14
VIEW_JOBS=3`` in a clean checkout of commit ``6dc88be`` (a new worktree,
``build/`` a link to an empty folder), followed on the same build by
``signoff run signoff/hsb.toml --release``. Commit ``6dc88be`` is tagged
``v1.0``. Its flow inputs are those of run 17 (commit ``14b3ca9``); the
commits between them changed the clock report's split, the plan, the
committed views, the pending list, the record, the floorplan check, the
README and the notes. Every stage ran on 14 threads.

Stages and times
----------------

================================ ============= ===========================
stage                            ended         notes
================================ ============= ===========================
start                            15:59
synthesis, floorplan, placement  16:16         the synthesized netlist and
                                               the placed database are
                                               byte for byte run 17's
tree, repairs in three modes     16:30         the tree's database is byte
                                               for byte run 17's
global route and repair          17:07         log equal to run 17's
detailed route                   18:10         56.7 minutes, 0 violations;
                                               log equal to run 17's
ECO, three modes, and its route  18:59         same 25 cells, same two
                                               retries as run 17
final database, GDS, views       19:16
sign-off command                 19:55         39 minutes, SIGNOFF PASS
own checks                       20:17         all pass, inside make;
                                               make exits 0
``signoff run --release``        20:49         37 minutes, SIGNOFF PASS
================================ ============= ===========================

"Log equal" means equal after the lines that carry times, memory and the
build's path are left out. The database files of the later stages are not
byte for byte equal to run 17's, since they carry the build's path; the
figures below are.

What matches run 17
-------------------

* The final netlist (``build/hsb/views/hsb.v``) is equal to run 17's.
* The GDS is equal to run 17's once the date fields of its library and
  structure headers are set to zero (16,007,997 records; compared with a
  short script that hashes the records, not committed).
* Both SPEF files are equal to run 17's but for the ``*DATE`` line.
* The ten committed views (LEF, six Liberty files, three integration SDCs)
  are equal to those built; sign-off's ``rebuilt`` check passes 10 of 10.
* The ECO's logs and its change list are run 17's: ``fast`` 16 cells,
  ``powersave`` none, ``shift`` 9; the route retried the same two nets
  after DRT-1231.
* Of the 126 figures in sign-off's report, 125 equal run 17's. The one that
  differs is the RTL simulation's run time (12.1 s against 13.0 s).

At placement: 67,327 cells and 9,838 um2 without taps and macros (counted
by a short odb script on ``4_place.odb``, not committed), which with the
macros' 12,149 um2 is 53.0% of the L's 41,488 um2 core.

So every figure of run 17's record stands for release 1.0: setup +3.3 ps
in ``fast`` and +13.6 ps in ``powersave`` at the slow corner, hold +3.4 ps
at the fast corner in every mode, clock slew 51.39 ps at the typical
corner, insertion 343.4 ps and 344.0 ps and skew 67.8 ps for the core at
the slow corner, IR drop 2.11% VDD and 2.32% VSS, 72,406 cells, SLVT
3.24%, no judged DRC marker.

Sign-off inside make
--------------------

``make signoff``'s own sign-off step::

   SIGNOFF PASS hsb: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` 10 of 10, ``record`` 18 of 18 (against run 17's record in
``runs/signoff.csv``), ``slack`` 63 of 63, ``clocks`` 21 of 21, ``drc`` 3
of 3, ``ir`` 2 of 2. ``frozen``: the configuration freezes nothing;
``antenna``: the kit has no antenna rules; ``levels``: no macro is a
hardened block.

Own checks inside make, on the final database (all printed PASS):

* ``scripts/scan_shift.sh``: 16 chains (14 of 697 flops, one of 696, the
  fabric chain of 684), shifted clean.
* ``make clocks``: clock report PASS, figures as run 17's.
* ``make slvt``: 2,347 of 72,406 cells, 3.24% (limit 28%).
* ``scripts/fourstate.sh``: no control output unknown after reset.
* ``tests/clock_switch/run.sh``: four seeds each in Icarus and Verilator.
* ``tb/rate_probe.sh build/hsb/6_final.v``: eight rate changes under load,
  all with a fill open on AXI and four taking R beats during the change;
  6,162 pulses at ``core_clk``, the shortest 471.0 ps high and 471.0 ps
  low, none under half a ``clk_hi`` period (470.6 ps); BENCH PASS. The
  step table equals run 17's.
* ``scripts/check_floorplan.tcl`` on ``6_final.odb``: 17 passed, 0 failed
  (no row, cell, wire, via, strap or pin in the notch; 54.8% of the L's
  core; 16 chains over 11,138 scan flops).

Release run
-----------

``signoff run signoff/hsb.toml --release --out <folder>`` on the same
build, started while make's last two own checks ran:

Started 20:11, ended 20:49, exit 0::

   SIGNOFF PASS hsb: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run. The same 31 checks pass as in
make's sign-off step (``rebuilt`` 10 of 10, ``record`` 18 of 18,
``slack`` 63 of 63, ``clocks`` 21 of 21, ``drc`` 3 of 3, ``ir`` 2 of 2,
``goals`` 3 of 3), with the same three not applicable. Its figures equal
those of make's sign-off step but for the RTL simulation's run time (14.2 s).
Nothing was open: ``signoff/pending`` has no row.

Not done in this run
--------------------

* ``runs/signoff.csv`` was not written again (no ``--record``); the record
  check compared this build with run 17's record and found all 18 items
  equal.
* The weaknesses listed in runs/17 stand unchanged, since the database is
  the same: typical-only SRAM timing views, one set of RC rules for both
  corners, the DRC deck on 118 of 588 windows, equivalence without
  ``scan_out`` and with two compare points on random cycles, the ECO route
  learning one blocked pin per try.
