Run 36: release 1.2 built again
===============================

Run 36 repeats the build of release 1.2. It is ``make signoff THREADS=7
VIEW_JOBS=3`` in a second new worktree of commit ``cf2273a``, with
``build/`` a link to an empty folder, started at 13:03 beside run 35. The
two builds shared the machine, seven threads each.

Stages and times
----------------

Every stage ended within a minute of run 35's: final database at 15:05,
views at 15:12. Make's sign-off step ran from 15:13 beside run 35's and
its ``--release`` run, and ended at 15:47 with SIGNOFF PASS, 30
checks passing (lock, frozen, antenna and levels not applicable). Our
checks then ran inside make, all passing, and make ended without error at
15:59.

What matches run 35
-------------------

* ``rebuilt`` passes 11 of 11: the instance digest
  (``views/hsb_instances.txt``), the LEF, the six Liberty files and the
  three integration SDCs are byte for byte the committed ones, so run 36
  matches run 35's digest and views, and run 32's.
* ``record`` passes 18 of 18.
* The final netlist, the layout picture and the ECO's list of changes are
  equal to run 35's, and the SPEF is equal but for its ``*DATE`` line.
* Of the 126 figures in sign-off's report, 125 equal those of run 35's
  ``--release`` run. The other is the RTL simulation's run time (8.11 s
  against 6.35 s).
* Our checks give run 32's results: clock report PASS (core insertion
  342.8 ps in ``fast`` and 344.1 ps in ``powersave`` at the slow corner,
  skew 72.1 ps), spare-cell report PASS, scan shift PASS (16 chains, 772
  shift cycles), SLVT 2.64% (1,958 of 74,224 cells), four-state, clock
  switch (4 seeds in each simulator), rate probe on the final netlist (8
  changes) and floorplan (17 of 17).

Not done
--------

* The GDS differs from run 35's in 308 bytes from byte 22; the records
  were not decoded.
* No ``--release`` run was made on this build.
