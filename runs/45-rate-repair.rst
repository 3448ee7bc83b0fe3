Run 45: the rate handshake repair laid out
==========================================

Run 45 lays out the RTL of commit ``f1e5032``, in which a RATE write cut
by a fabric reset is finished by both sides of the rate handshake before
the next one starts, with the ECO stage of commit ``ac0dcbd``. It is
``make gds views THREADS=7 VIEW_JOBS=3`` in a clean worktree with
``build/`` a link to an empty folder, started at 22:23 at ``f1e5032``.
The worktree was moved to ``ac0dcbd`` at 23:05, during placement; that
commit changes only ``flow/eco.tcl`` among the flow's inputs, and make
hashes the ECO stage's inputs only when it reaches that stage. Every
other flow input is run 44's.

The repair and its test
-----------------------

``tests/cfg_reset/next_rate.sh`` runs the whole RTL in Icarus with zero
delay: a RATE write that changes the rate, from ``fast`` (a write of 1)
and from ``powersave`` (a write of 0), cut by a fabric reset of 140 to
1,200 ps or of 1,260 to 2,400 ps whose fall moves across the first four
``fab_clk`` cycles after its data phase, then a RATE write of 1 or of 0
whose address phase is on the first, second or third edge that the AHB
partners may take after the reset, presented again after each ERROR (24
combinations of 96 runs, each with 69 to 72 runs that cut the handshake
with ``rate_request`` up and taken by the core).

================================= ============================================
RTL                               result
================================= ============================================
before the repair (``3e50f57``)   FAIL, 45 of 2,304 runs: 18 answer a write of
                                  1 with OKAY and leave ``core_rate`` and
                                  ``rate_current`` at 0, 27 answer OKAY while
                                  the cut change is under way
repaired (``f1e5032``)            PASS, 2,304 of 2,304; 72 runs in each
                                  combination are refused at first, and the
                                  write is answered OKAY within 9 to 19 edges
repaired, ``--clear-rate-request`` FAIL, the same 45 runs
================================= ============================================

.. code-block:: text

   run 27: fast, cut write 1, next write 1, reset 1113 ps, fall F0+1.10 cycles (130 ps after rate_request), next write end+1 (F5), core edge 811 ps before F0 | rate_request 1 taken 1 | OKAY at F6 after 0 ERROR, STATUS rate_current 0 rate_busy 0, core_rate 0 | FAIL; OKAY while the core's change was under way; STATUS rate_current 0; core_rate 0

On the repaired RTL, ``signoff run signoff/hsb.toml --only
lock,design,bench,coverage,mutants -j 4`` passed (bench 18 of 18,
coverage, mutants with 109, the walk owner load, surviving as before), as
did ``tests/cfg_reset/run.sh`` and its ``--clear-words`` fault (which
fails), ``next_access.sh``, the four-state run and the rate probe on the
RTL (shortest ``core_clk`` pulse 471.0 ps).

The ECO stage's parasitics
--------------------------

Run 44's worst ``shift`` hold path, from ``u_fab_reset_sync.stage_q[2]``
into ``u_line_engine.u_fabric_reset_sync.sync_q[0]``, read +16.7 ps in the
ECO's ``shift`` session and +1.7 ps on the final extraction. Timed again
in OpenROAD on run 44's databases, with the fast corner alone and with
both corners loaded, the final database gave +1.7 ps both times, so the
number of corners in the session is not the cause. The ``shift``
session's view differs in one net: ``fanout19400`` drove 47.1 fF with a
slew of 121 ps there and 13.8 fF with 36 ps on the final extraction. Its
net had 32 loads in the routed database; the ``fast`` session moved 17 of
them behind a new buffer (``wire23713``), and the incremental global route
removed the net's wires, but the ``shift`` session still read the net's
old parasitics from the SPEF extracted before the first mode.

Commit ``ac0dcbd`` has each mode write a copy of that SPEF without the
nets that have no wires at its start, and read that copy. On run 44's
powersave database and SPEF the ``shift`` session then dropped 303 of 553
wireless nets from the SPEF (the others were new and had none), read hold
at -17.9 ps at the fast corner before its repair (-1.8 ps in run 44), and
repaired it to its 12 ps margin with 413 changed cells (367 in run 44),
with setup unchanged.

Run 45
------

================================ ============= ===============================
stage                            ended         notes
================================ ============= ===============================
synthesis, floorplan, placement  22:35         69,537 cells, 10,147 um2,
                                               2,085 spares in 101 clusters;
                                               ``fast`` setup -0.4 ps (one
                                               endpoint, ideal clocks)
tree, repairs in three modes     22:54         clock report PASS (placement
                                               estimate): core insertion
                                               343.1 ps, tree 203.6 to
                                               261.8 ps; ``fast`` setup
                                               -0.2 ps, ``powersave`` +7.2 ps
global route and repair          23:18         overflow 0, ``fast`` setup
                                               +14.4 ps, hold +10.0 ps at the
                                               fast corner
detailed route                   not ended     see below
================================ ============= ===============================

The detailed route came down to 98 violations at 00:41 and to one
violation at its 20th iteration, at about 00:59. It kept that one
violation through every later iteration. Its 46th iteration (stubborn
tiles) took 16 minutes and its 49th 7 minutes, and its 53rd, started at
about 01:45, had written nothing to its log for more than half an hour
when this record was written. Run 43's detailed route, on the RTL before
the repair, took 67 minutes to 0 violations. The router reports no
location before it ends, so the violation is not yet known. No ECO,
final database, GDS or views of run 45 exist, and it has no sign-off.

Since runs repeat exactly at a fixed thread count, a second run of the
same stage would most likely meet the same violation. What is left is to
let the route end (the stock limit is 64 iterations) or to bound it, to
read the remaining violation from the route's DRC report, and then to
take the routed database through the ECO stage of ``ac0dcbd``, whose
route may clear it, and through sign-off.
