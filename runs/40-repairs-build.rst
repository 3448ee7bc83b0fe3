Run 40: the repaired RTL laid out
=================================

Run 40 lays out the RTL with the five port repairs of run 39. It is ``make
gds views THREADS=7 VIEW_JOBS=3`` in a clean worktree of commit ``62f2129``
(``build/`` a link to an empty folder), started at 01:22. Every flow input
but the RTL was release 1.2's; the ECO stage then changed (below). The stages to the final database ran once;
the ECO stage then ran twice more on the same routed database, on copies of
the build folder, after the first final database missed the plan's core
tree split.

Stages and times
----------------

================================ ============= ===============================
stage                            ended         notes
================================ ============= ===============================
synthesis, floorplan, placement  01:31         69,800 cells, 10,128 um2,
                                               ``fast`` setup -0.2 ps
tree, repairs in three modes     01:41         tree-stage clock report FAIL:
                                               core insertion 350.4 ps and
                                               tree 269.0 ps, placement
                                               estimate; every SRAM clock pin
                                               inside release 1.0's window
global route and repair          02:01         overflow 0, setup -4.2 ps,
                                               hold +10.0 ps at the fast corner
detailed route                   02:55         0 violations
ECO, three modes, and its route  03:23         ``fast`` 12 cells, ``powersave``
                                               none, ``shift`` 44; setup +2.6 ps
final database, GDS, views       03:30
================================ ============= ===============================

The tree
--------

Our clock report on the first final database, with its extracted
parasitics, failed on the plan's split of the core insertion, though the
insertion itself met the specification:

.. code-block:: text

   clock fast slow core: 10700 sinks, switch 80.9 ps, tree 197.6 to 267.9 ps, insertion 348.8 ps, skew 70.2 ps (extracted, 6_final.spef)
     latest 348.8 ps at u_bank_ctrl.u_out_queue.g_entry[0].beat[31]$_DFF_P_/CLK
   FAIL fast slow core: tree 267.9 ps above 265.0 ps

Only two registers were over. Both hang on one ICGx4 copy of the output
queue's entry 0 clock gate, which drives eight registers, three of them 31
to 60 um away at the far end of a trunk branch. The gate took 46.3 ps and
its leaf wire 9.9 ps to ``beat[31]``, with a 71 ps slew.

* ECO 1 gave such gates the first larger ICG that brought their registers
  under 260 ps. An ICGx6p67DC at entry 0 took the trial session's figure to
  252.7 ps. On its final database the tree still read 267.3 ps, now at
  ``spare_c083_rdff0``: the larger gate's clock pin had sent the trunk
  branch net above it (``core_clk_trunk_branch1_90_net``) back through the
  router, which moved it from M6 and M7 to M2 to M5 (M6 76.4 um before,
  46.6 um after; M3 0.3 um before, 38.2 um after). The branch's other
  leaves came about 9 ps later, ``core_clk_trunk_leaf_311`` among them.
* ECO 2, the stage as committed, moves every register within 5 ps of the
  split that lies more than 25 um from its leaf driver next to that
  driver: three registers of entry 0 and two of entry 5. Their data paths
  had 580 ps of setup out and 100 ps or more in. Only leaf nets and the
  registers' own nets are routed again, and no trunk net.

ECO 2 moved those five registers (their trees 267.8, 266.3, 264.8, 262.1
and 260.6 ps on the routed parasitics, 31 to 66 um from their gates) and
changed 17 cells in ``fast``, none in ``powersave`` and 44 in ``shift``, with
setup +2.6 ps and hold +3.0 ps (``shift``, fast corner) in its own sessions.
Its final database passes our clock report:

.. code-block:: text

   clock fast slow core: 10700 sinks, switch 80.9 ps, tree 197.6 to 257.3 ps, insertion 338.2 ps, skew 59.7 ps (extracted, 6_final.spef)
   clock powersave slow core: 10700 sinks, switch 79.3 ps, tree 197.6 to 257.3 ps, insertion 336.6 ps, skew 59.7 ps (extracted, 6_final.spef)
   clock fast fast core: 10700 sinks, switch 49.3 ps, tree 138.1 to 184.2 ps, insertion 233.5 ps, skew 46.1 ps (extracted, 6_final.spef)
   clock report: PASS

With release 1.0's tree window (``CLOCK_MACRO_WINDOW``), read on this final
database, all 16 SRAM clock pins are inside at both corners (tag array ways
283.7 to 289.6 ps at the slow corner against a window from 277.8 ps, 188.3
to 194.7 ps at the fast corner against one from 186.7 ps). The scan shift
passes through all 16 chains (776 shift cycles, the longest 712 flops), and
the spare report passes its 133 checks (2,061 spares, worst site 14.07 um
from a spare, every spare as inserted).

========================= ==================== ==================== ==========
figure                    first final database ECO 1                ECO 2
========================= ==================== ==================== ==========
core tree, slow           267.9 ps (FAIL)      267.3 ps (FAIL)      257.3 ps
core insertion, ``fast``  348.8 ps             348.3 ps             338.2 ps
core skew, slow           70.2 ps              69.7 ps              59.7 ps
latest register           output queue entry 0 ``spare_c083_rdff0`` entry 6
========================= ==================== ==================== ==========

Sign-off
--------

``signoff run signoff/hsb.toml --record -j 7`` on ECO 2's final database, in
a worktree of ``34af977`` with the views of that database copied in (started
at 05:30, ended at 06:15):

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 1200 s
           fail setup/fast/SS: -0.002897 ns (at least 0), axi_arready to u_cmd_fifo.rd_data[1]$_DFFE_PP_/D; 7 of 24731 endpoints miss, by 0.01135 ns in all
           fail setup/powersave/SS: -0.002897 ns (at least 0), axi_arready to u_cmd_fifo.rd_data[1]$_DFFE_PP_/D; 7 of 24731 endpoints miss, by 0.01135 ns in all
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hsb (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, levels, record

The failing path starts at the port with its budget (625 ps after the
reference register's clock) and goes through ``hold22354`` (BUFx2, 50 ps, a
hold buffer at the port) and the input buffer ``input17825`` (BUFx2 driving
16.3 fF, 98 ps) into the FIFO's read enable. The ECO stage's own timing read
+2.6 ps at the slow corner, so its setup repair did not act. The two rows
stand in ``signoff/pending``. A mend is a stronger input buffer there, in a
layout that then needs its views, record and ``make signoff`` again; it was
not made in this run. ``lock`` passed 3 of 3 in the project checkout.

=============================== ==========================================
figure                          run 40 (sign-off unless noted)
=============================== ==========================================
setup, slow corner              -2.9 ps ``fast`` and ``powersave`` (7
                                ``fab_clk`` endpoints), +319.1 ps ``shift``
hold                            +4.1 ps at the fast corner, +14.6 ps at
                                the typical corner
power on the hit window         66.49 mW (clock tree 8.24, leakage 1.98)
IR drop                         1.21% VDD, 1.32% VSS
placed cells, cell area         74,463 cells, 10,797.5 um2
wire length                     855,628 um, 0 router violations
clock slew at the registers     58.13 ps at the typical corner
slew, capacitance               0 pins over; worst slew 284.3 ps
DRC                             0 judged markers; 184,792 stock markers
goals                           5 of 5, ``bench_fill_hit_llrs_per_cycle``
                                32
=============================== ==========================================

Not run or stopped
------------------

* A repeat build of the same flow inputs (commit ``2dd4ad0``, whose RTL and
  flow are ``62f2129``'s) was started beside run 40 at the same thread count
  and stopped in its detailed route, to leave the memory to the ECO runs and
  sign-off. There is no repeat build of release 1.3.
* A first sign-off run on the first final database was stopped after its
  coverage check, to free the cores for the ECO. Up to there it passed
  placement, size, structure, grid, design, LVS, equivalence, crossings and
  coverage, and failed ``rebuilt``, since the committed views were still
  release 1.2's.
