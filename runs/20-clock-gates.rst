Runs 20 and 21: clock gates and tree trim, judged before routing
================================================================

Release 1.1 adds a clock gate at every SRAM macro clock pin and trims the
core tree (see the design review's release 1.1 rows, P1 to P3). Run 19's
breakdown is the reason for both: 44.3 of release 1.0's 106.5 mW on the hit
window are macro clock pins that never stop, and 11.3 mW are the clock tree.
Runs 20 and 21 judged the changes on the placed, tree and globally routed
databases with the flow's own reports and with ``scripts/power_estimate.sh``,
before any of them was routed in full.

* Run 20 is the flow of commit ``a8bfcf3`` (gates, no trim) from an empty
  build on 8 threads up to global route, and on 10 threads in detailed
  route.
* Run 21 is the flow of commit ``8634e7a`` (gates and trim) from run 20's
  placed database, on 4 threads from the tree on. The trim changes only
  the tree stage.

Neither run finished. Run 20's detailed route had 36 violations left at
its sixth to seventh iteration, about 1 h 20 min into the stage, and run 21
was in global route, when their machine was shut down. Both builds were lost with it.
The figures below are those read from their logs and reports while they ran.

The power estimate
------------------

``scripts/power_estimate.sh`` gives power at the typical corner in ``fast``
on a placed, tree, routed or final database, before sign-off. It writes the
database's netlist with its tree cells, runs the locked workload on it in
Verilator (the kit's cell models, with flip-flops from
``scripts/power_estimate_cells.sv``), and reads the activity of the window
into OpenROAD's power calculation with placement, global route or SPEF
parasitics. It splits the result as ``scripts/power_breakdown.py`` does.
On release 1.0's final database with its SPEF, over the whole run, it gave
102.29 mW against sign-off's 102.50 mW (run 18).

It stops with ``POWER ESTIMATE FAIL`` when it cannot finish. On a missing
database and on a window whose end comes before its start it printed::

   POWER ESTIMATE FAIL: /tmp/none.odb does not exist
   POWER ESTIMATE FAIL: TO_NS (1507) must be later than FROM_NS (3391)

and exited 1.

Gates on the SRAM clocks (run 20)
---------------------------------

Synthesis gave 175 cells more than release 1.0's. At placement: 67,208
cells and 9,853 um2 without taps and macros, WNS +0.8 ps in ``fast``.

The tree was tried four ways at the SRAM pins before ``2c10447`` fixed it.
Each was judged by the clock report against release 1.0's window
(``scripts/clock_window_tree.txt``: for example 277.8 to 350.1 ps for the
core clock in ``fast`` at the slow corner, from run 18's tree database).

============================================= ============================
gate at the SRAM pin                          latest bank clock pin,
                                              ``fast``, slow corner
============================================= ============================
ICGx5, on the bank's leaf branch              371 ps, outside the window
ICGx8DC, on the bank's leaf branch            355.9 ps, outside
ICGx8DC, one branch for each group of four    381 ps (bank 3), outside
ICGx8DC, one branch for each facing pair,     inside the window at both
placed halfway to its driver                  corners: clock report PASS
============================================= ============================

The first three printed the report's ``FAIL`` lines for the SRAM pins
outside the window, which is the check of the window seen failing. The
fourth is the one committed.

On the tree database of run 20, with the repairs of all three modes:

* clock report PASS, all 16 SRAM clock pins in the window at both corners;
  core insertion 343.2 ps and skew 55.0 ps in ``fast`` at the slow corner
  (placement estimate; release 1.0 gives 350.1 ps and 72.4 ps on the same
  estimate);
* setup WNS 0.0 ps in ``fast`` and +15.3 ps in ``powersave``; hold -0.4 ps
  at one endpoint in ``shift`` (an estimate before routing, repaired later);
* setup slack at the gate enables: +176 to +231 ps at the bank gates, +5.0
  to +8.9 ps at the tag array gates, +463 to +808 ps at the FIFO gates.

Global route (31 min): no overflow, 972,297 um of wire, setup WNS +30.4 ps
and hold +10.0 ps after the repairs, 72,183 cells.

Power estimate on the hit window, with the clock tree propagated:

============================== =========== ===========
database                       power (mW)  clock tree
============================== =========== ===========
tree (placement parasitics)    68.0        11.3
global route                   69.0        11.3
============================== =========== ===========

Besides its fixed figure, each data bank draws 0.853 mW on the window, each
tag array 0.489 mW and each FIFO 0.129 mW (clock pins, data pins and
leakage, of which 0.129 mW is each macro's leakage), against 2.998, 2.988
and 5.136 mW in release 1.0 (run 19). The gates alone bring the estimate to
69.0 mW against the goal of 78 mW.

Tree trim (run 21)
------------------

Commit ``8634e7a`` adds ``trim_tree`` to the tree stage. After the repairs
of the tree, each leaf and first-level branch whose sinks arrive early is
downsized one size at a time (leaves among BUFx8, BUFx10 and BUFx12f,
branches among BUFx12f and BUFx16f), as long as every sink below it stays at
least 10 ps inside the latest arrival of the tree, no earlier than its
earliest, and under 60 ps of slew at the slow corner. The trunk stays.

On run 20's placed database:

============================================ =========== ===========
figure                                       run 20      run 21
                                             (no trim)   (trim)
============================================ =========== ===========
core tree, ``report_power`` at the clock     14.47 mW    11.44 mW
rate, typical corner
clock tree on the hit window (estimate)      11.3 mW     8.06 mW
whole estimate on the hit window             68.0 mW     65.0 mW
core insertion, ``fast``, slow corner        343.2 ps    343.2 ps
core skew, ``fast``, slow corner             55.0 ps     54.4 ps
core skew, ``fast``, fast corner             --          51.6 ps
setup WNS, ``fast``                          0.0 ps      -0.3 ps (TNS
                                                         -1.3 ps)
setup WNS, ``powersave``                     +15.3 ps    +15.1 ps
hold WNS, ``shift``                          -0.4 ps     +3.6 ps
============================================ =========== ===========

The trim downsized 309 leaves to BUFx8 and 3 to BUFx10, and 107 branches to
BUFx12f and 2 to BUFx16f. The clock report passed with every SRAM pin in
its window. The -0.3 ps in ``fast`` is before global route's repairs, which
gave +30.4 ps on run 20's tree. The trim saves about 3 mW for no change of
insertion, so the release runs with it.

Leakage
-------

Run 19 puts 1.985 mW of leakage on the window, 1.805 mW of it in the 14
macros, whose figure a cell swap cannot change. The standard cells leak
0.18 mW in all. Moving every one of them to a higher threshold would save
less than that, against setup margins of a few picoseconds in ``fast``
(release 1.0: +3.3 ps), so no cell was swapped.

Idle banks
----------

An idle bank's address and write data come from the fill and writeback
registers, which do not move in the hit window; only a bank read at S3
takes the S3 address. Run 19 measured 0.117 mW on all macro data pins on
the window, so nothing more was changed there.

Not covered
-----------

* The figures here are estimates before detailed route, at the typical
  corner for power and on placement or global-route parasitics for timing.
  Release 1.1's figures are those of its own run.
* Run 20 did not finish detailed route and run 21 did not finish global
  route; the trim was not seen through global route before the release run.
