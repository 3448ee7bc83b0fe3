Run 42: release 1.3, a second build and ``make signoff``
========================================================

Run 42 is a second build of release 1.3's flow inputs, at the same thread
count as run 40 and run 41 (``THREADS=7``), and ``make signoff`` on it.

* Synthesis to global routing ran from an empty build folder in a worktree
  of ``2dd4ad0``, beside run 40 (02:25 to 03:08). Its RTL and every flow
  input of these stages are those of ``62f2129``, run 40's commit. That
  build was stopped in its detailed route.
* A worktree of ``b4ad290`` took that build folder on (``make gds
  THREADS=7``, 07:29 to 09:08). The input hashes of the stages up to global
  routing were unchanged, so it started at detailed routing and ran the ECO
  stage with its setup margin, the final database and the GDS.
* ``make signoff THREADS=7 VIEW_JOBS=3`` in the same worktree, checked out
  at ``ee09b4b`` (run 41's views and sign-off figures committed, the
  pending list empty), from 09:09 to 09:51. The flow stages' hashes were
  unchanged, so it built the views, ran ``signoff run signoff/hsb.toml``
  and our checks.

The release commit, ``4492b0a``, adds only documents and ``scripts/gds_compare.py`` to
``ee09b4b``; the RTL, constraints, flow, views and sign-off configuration
are the same.

The second build against run 41
-------------------------------

================================ ==========================================
compared with run 41             result
================================ ==========================================
ECO logs, three modes            the same slack lines, 19, 0 and 44 cells
                                 changed
final DEF                        byte for byte the same
final netlist (``6_final.v``)    byte for byte the same
final SPEF                       the same but for its date line
GDS                              16,229,130 records each; only the time
                                 stamps of the library and of its 159
                                 structures differ (``scripts/gds_compare.py``,
                                 PASS)
views and instance digest        sign-off's ``rebuilt``: 11 of 11 equal to
                                 the committed copies, which run 41 made
sign-off figures                 sign-off's ``record``: 19 of 19 equal to
                                 ``runs/signoff.csv``, which run 41 wrote
================================ ==========================================

``scripts/gds_compare.py`` was also run on a copy of this GDS with one bit
of one XY record changed: it reported ``differing XY: 1`` and failed.

``make signoff``
----------------

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        63 of 63 items passed, 650 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsb: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` is not applicable in a worktree outside the project checkout; it
is run in the project checkout with ``--release`` (below). Our checks in
the same ``make signoff``, on the second build's final database:

=============================== ==========================================
check                           result
=============================== ==========================================
spare report                    133 checks pass; 2,061 spares, worst site
                                14.07 um from a spare, all as inserted
scan shift                      PASS, 16 chains, 776 shift cycles (the
                                longest 712 flops)
clock report                    PASS, the figures of run 41
SLVT share                      3.01% (2,239 of 74,463 cells)
four-state                      PASS
clock switch bench              PASS, 4 seeds in each simulator
register access crossing        PASS, patterns 17 and 29: 152 cases each,
                                0 with a wrong write
rate probe, final netlist       BENCH PASS, 8 changes, shortest
                                ``core_clk`` pulse 471.0 ps
floorplan                       17 of 17 pass; 55.3% of the L core
=============================== ==========================================

``--release``
-------------

``signoff run signoff/hsb.toml --release -j 7`` in the project checkout at
``4492b0a``, the release commit, on run 42's build (``build/`` a link to
it), from 10:19 to 11:00:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        63 of 63 items passed, 1128 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsb: 31 passed; not applicable: frozen, antenna, levels
