Runs 46 and 47: the rate handshake repair laid out again, with a bounded route
==============================================================================

Run 45's build folder did not survive its session, and its detailed route
had not ended. Run 46 lays out the same RTL (commit ``f1e5032``) with the
ECO stage of ``ac0dcbd`` again, from synthesis, with the detailed route
bounded at 21 iterations (commits ``7bd28fa`` to ``1f38a80``). It is ``make
gds views THREADS=7 VIEW_JOBS=3`` in a clean worktree at ``1f38a80`` with
``build/`` a link to an empty folder, started at 23:49. Run 47 is the same
command with ``THREADS=8`` in a second clean worktree, started beside it, as
a second chance at the detailed route.

Up to the route
---------------

Both runs repeated run 45's figures exactly up to global route, run 47 at
8 threads as well:

================================ ======== ======== ===========================
stage                            run 46   run 47   figures (both runs)
================================ ======== ======== ===========================
synthesis, floorplan, placement  00:01    00:01    69,537 cells, 10,147 um2;
                                                   ``fast`` setup -0.4 ps
                                                   (ideal clocks)
tree, repairs in three modes     00:26    00:25    clock report PASS
                                                   (placement estimate)
global route and repair          01:22    01:19    overflow 0, ``fast`` setup
                                                   +14.4 ps, hold +10.0 ps at
                                                   the fast corner
================================ ======== ======== ===========================

The machine of this session is slower than run 45's: the tree stage took
25 minutes (19 in run 45) and global route with its repairs 56 minutes
(24). With both detailed routes running, each took about 30 minutes for
its first iteration alone. Run 47 was stopped at 02:41 in its second
iteration, to give run 46's route the machine's cores; it has no later
figures.

The detailed route
------------------

=========== ========== =================
iteration   violations elapsed (min)
=========== ========== =================
0th         49,661     30.6
1st         14,119     33.2
2nd         13,273     22.3
3rd         1,411      12.2
4th         451        4.6
5th         358        3.1
10th        98         3.5
15th        2
21st        1
=========== ========== =================

The route ended at 04:10 after 2 h 31 min with one violation, as run 45
had at its 20th iteration, and the DRC report now locates it:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_049137_ net:VDD
   	bbox = (12.3200, 37.0020) - (12.4240, 37.0080) on Layer M4

The ECO stage
-------------

The ECO stage's three modes, timed on the routed database's extraction,
with each mode's SPEF read without the nets that an earlier mode left
without wires (``fast``: 24 such nets, none in the SPEF; ``powersave``:
621, 374 dropped; ``shift``: 666, 383 dropped):

============= ================================ ==================== =====
mode          before (slow setup, fast hold)   after                cells
============= ================================ ==================== =====
``fast``      -31.0 ps (TNS -58.7), +1.6 ps    +10.2 ps, +12.0 ps   227
``powersave`` +12.2 ps, -6.1 ps (TNS -20.4)    +12.2 ps, +12.0 ps   36
``shift``     +320.1 ps, -1.4 ps               +320.1 ps, +12.0 ps  38
============= ================================ ==================== =====

The ECO moved no register for the tree split.

Its route then stopped at once: the marker of the first route names
``VDD`` as well as the signal net, and the stage freed every net that a
marker names, so it listed ``VDD``, which has no guides, and ended with
an error. Commit ``fb8cb36`` has it free only the signal nets of such
markers; a supply net keeps its stripes and rails, and the signal net is
routed away from it. Make then ran the ECO stage again from the routed
database (the stage's input hash had changed), with the same figures as
above, from 04:22.

The ECO route (up to three tries, each ending on a pin that lost its
access point to a new neighbour, whose net joins the retry list):

===== ======== ===================================================
try   ended    result
===== ======== ===================================================
1     04:54    DRT-1231 on ``u_process_table.g_entry[47].base_value[18]``'s D pin
2     05:24    DRT-1231 on ``u_bank_ctrl.g_buffer[2].g_slot[0].word[71]``'s SE pin
3     --       past pin access at 05:44; 1,961 violations after its
               0th iteration, in its 1st at 06:02
===== ======== ===================================================

The run was stopped at about 06:05, with the third try in its first
iteration, so run 46 has no ECO database, final
database, GDS, views or sign-off, and the committed views are still run
44's. What is left:

* the ECO route of run 46 (its three tries take about 25 minutes each on
  this machine, most of it pin access; run 44 needed all three as well),
  then the final database, GDS and views, about 20 minutes;
* our checks on the final database and ``make copy-views``, and
  ``signoff run signoff/hsb.toml --record`` on the build with the new
  views committed (38 minutes in run 44, at ``-j 8``).

On the RTL of run 46 (at ``1f38a80``) the four-state run, the clock switch
bench, both register access crossing benches and ``next_rate.sh`` passed on
this machine, and a dry run of ``.ci/run`` on ``fb8cb36`` from a clean
clone with an empty HOME passed 22 of 22 steps.

On this machine the whole build takes about 6 h 30 min at seven threads
(placement 12 min, trees 25, global route 56, detailed route 2 h 31 min,
ECO modes 12, ECO route about 1 h 15 min), which with sign-off does not
fit in one session.

The comment in ``flow/detail_route.tcl`` says that the log numbers the
route's iterations 0th to 20th; run 46's log numbers them 0th to 21st
with ``-droute_end_iter 21``. The comment is left as it is for now, since
it is an input of the route stage's hash, and a change would make a build
over run 46's folder route again.
