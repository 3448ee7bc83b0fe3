Run 17: make signoff from a clean checkout
=========================================

Run 17 is ``make signoff THREADS=14 VIEW_JOBS=3`` in a clean checkout of
commit ``14b3ca9`` (a new worktree, ``build/`` an empty folder), started at
09:25 and at the sign-off command at 12:45. Its flow inputs are those of run
15 (the tree of commit ``48e1472``); ``14b3ca9`` changed only the clock
report's split and the plan. Every stage ran on 14 threads.

Run 16 was the same command on ``df954d5`` (same flow inputs). It reproduced
run 15's tree, clock report and global route to the last digit, finished
the detailed route with no violation, and was stopped in the ECO stage when
its machine was shut down. Its database was lost, so run 17 started again
from an empty build. Run 17 again gave run 15's figures at the tree and
the global route, so the flow repeats at a fixed thread count.

Stages and times
----------------

================================ ============= ===========================
stage                            ended         notes
================================ ============= ===========================
synthesis, floorplan, placement  09:45         66,904 cells from synthesis
tree, repairs in three modes     10:02         as run 15 (its record)
global route and repair          10:39         no overflow, +30.1 ps
detailed route                   11:37         52.6 minutes, 0 violations
ECO, three modes, and its route  12:30         three tries of the route
final database, GDS, views       12:45
sign-off command                 13:33         48 minutes
own checks                       13:32         run by hand, see below
================================ ============= ===========================

The detailed route: 845,148 um of wire, 1,079,286 vias, 43,901 violations
after the first pass and 0 after the last, no antenna rule in the kit.

ECO
---

On the extracted parasitics of the detailed route (slow corner setup, fast
corner hold)::

   before: fast, slow setup -7.4 ps (TNS -7.4), hold 22.4 ps (TNS 0.0), fast setup 191.9 ps (TNS 0.0), hold -4.3 ps (TNS -4.3)
   after: fast, slow setup 3.8 ps (TNS 0.0), hold 22.4 ps (TNS 0.0), fast setup 191.9 ps (TNS 0.0), hold 3.5 ps (TNS 0.0)
   eco fast: 16 cells new, resized or moved
   after: powersave, slow setup 16.5 ps (TNS 0.0), hold 22.4 ps (TNS 0.0), fast setup 258.6 ps (TNS 0.0), hold 3.5 ps (TNS 0.0)
   eco powersave: 0 cells new, resized or moved
   before: shift, slow setup 319.4 ps (TNS 0.0), hold -2.3 ps (TNS -2.3), fast setup 377.7 ps (TNS 0.0), hold -10.0 ps (TNS -21.4)
   after: shift, slow setup 319.4 ps (TNS 0.0), hold 15.1 ps (TNS 0.0), fast setup 377.7 ps (TNS 0.0), hold 3.0 ps (TNS 0.0)
   eco shift: 9 cells new, resized or moved

25 cells and 53 nets. The router reached the nets in the third try. The
first two stopped on a scan-enable pin with no access point next to a moved
cell (``u_process_table.g_entry[38].base_value[8]``, then
``u_bank_ctrl.u_out_queue.g_entry[6].beat[54]``, DRT-1231). Each stop
adds that pin's net to the retry list, as the stage is written to do. The
third try routed 55 nets: 277 violations after its first pass, 0 after
its last, 13.5 minutes. The retries cost about 20 minutes of the stage's 53.
They learn one blocked pin per try, and that is a weakness of the stage.

Final database
--------------

72,406 cells without taps, fill and macros (10,600 um2), SLVT 2,347
(3.24%). From the flow's own report of ``6_final``:

=============== ================= ================= ==================
mode            setup, slow       hold, fast        failing endpoints
=============== ================= ================= ==================
``fast``        +3.8 ps           +3.4 ps           0
``powersave``   +13.3 ps          +3.4 ps           0
``shift``       +319.4 ps         +3.0 ps           0
=============== ================= ================= ==================

Clocks on the final database
----------------------------

``scripts/clock_report.tcl`` on ``6_final.odb`` with ``6_final.spef``, both
functional modes at both corners (limits: skew 80 ps, insertion 350 ps, the
plan's split 85 ps and 265 ps)::

   clock fast slow core: 10484 sinks, switch 82.2 ps, tree 193.4 to 261.2 ps, insertion 343.4 ps, skew 67.8 ps (extracted, 6_final.spef)
   clock fast slow fabric: 690 sinks, switch 41.2 ps, tree 93.6 to 107.5 ps, insertion 148.6 ps, skew 13.9 ps (extracted, 6_final.spef)
   clock fast fast core: 10484 sinks, switch 50.1 ps, tree 134.3 to 192.5 ps, insertion 242.6 ps, skew 58.3 ps (extracted, 6_final.spef)
   clock fast fast fabric: 690 sinks, switch 25.3 ps, tree 62.9 to 75.8 ps, insertion 101.1 ps, skew 12.8 ps (extracted, 6_final.spef)
   clock powersave slow core: 10484 sinks, switch 82.8 ps, tree 193.4 to 261.2 ps, insertion 344.0 ps, skew 67.8 ps (extracted, 6_final.spef)
   clock powersave slow fabric: 690 sinks, switch 41.2 ps, tree 93.6 to 107.5 ps, insertion 148.6 ps, skew 13.9 ps (extracted, 6_final.spef)
   clock powersave fast core: 10484 sinks, switch 50.0 ps, tree 134.3 to 192.5 ps, insertion 242.5 ps, skew 58.3 ps (extracted, 6_final.spef)
   clock powersave fast fabric: 690 sinks, switch 25.3 ps, tree 62.9 to 75.8 ps, insertion 101.1 ps, skew 12.8 ps (extracted, 6_final.spef)
   clock report: PASS

Against run 14 (extracted, slow corner, ``fast``):

======================== =============== ===============
figure                   run 14          run 17
======================== =============== ===============
core insertion           362.0 ps        343.4 ps
core skew                81.1 ps         67.8 ps
switch                   81.7 ps         82.2 ps
tree                     199.3-280.3 ps  193.4-261.2 ps
clock slew at TT (1)     68.96 ps        51.39 ps
======================== =============== ===============

(1) sign-off's figure, the worst register clock pin at the typical corner
against 60 ps; in run 17 at ``u_bank_ctrl.u_out_queue.g_entry[2].beat[82]``,
0 of 11,155 pins over.

Own checks
----------

``make signoff`` stops at the sign-off command when it fails (below), so the
five commands that follow it in the recipe were run by hand, in the same
checkout on the same build, in the recipe's order. All passed::

   SCAN SHIFT PASS: 16 chains, 761 shift cycles
   SCAN CHECK PASS (278 s)
   clock report: PASS
   SLVT 2347 of 72406 cells, 3.24% (limit 28.0%), 6_final.odb
   PASS fourstate: no control output unknown after reset
   clock switch: icarus seeds 1-4 PASS, verilator seeds 1-4 PASS
   core_clk: 6162 pulses, shortest high 471.0 ps, shortest low 471.0 ps, 0 shorter than 470.6 ps
   6_final, seed default: BENCH PASS

The floorplan check (``scripts/check_floorplan.tcl``) is not in the recipe
of ``14b3ca9``. On run 17's final database it first stopped with an error:
it asked a routed wire for a method that the database's wire object does
not have. It had run only on placed databases, whose signal nets have no
wires. It now walks each wire path by path. On run 17's final database::

   PASS notch_wires: 0 nets with wires, vias, straps or pins in the northeast quarter
   PASS signal_layers: 0 signal nets above M7
   PASS scan_chains: 16 chains from scan_in over 11138 stitched scan flops, 16 planned
   17 passed, 0 failed

The damaged copy in CI now also gets a wire on M8 across the notch. The
check then fails ``notch_wires`` and ``signal_layers`` as well as
``notch_cells`` and ``pin_sides``, and ``make signoff`` runs the check on
the final database.

The rate probe on the final netlist made eight rate changes under load,
each with a fill open on AXI and four of them with read data arriving during
the change, with no lost or reordered beat::

   rate change steps over 8 changes: write 2 fab cycles, hold off 3.9 to 5.3 and drain 8.0 to 11.0 old core cycles, neighbours 3.1 to 19.2 ns after core_rate, resume 3.7 to 4.0 new core cycles after the later of leg on (where seen) and neighbours, rate_done on irq 5.4 to 6.5 fab cycles after the resume
   rate change legs: old leg off 2.5 to 2.5 old core cycles after core_rate, new leg on 2.8 to 3.6 new core cycles after that

Exit criteria of the hand-off
-----------------------------

* The routed database that sign-off passes in ``fast``, ``powersave`` and
  ``shift`` at the slow, typical and fast corners: run 17's final database
  (below).
* Rate changes: ``bash tb/rate_probe.sh`` switches the rate eight times
  under sustained load, with a fill open on AXI at every change. It ran on
  the RTL (after this run, on the same commit's sources) and on run 17's
  final netlist (above). Both passed with the same figures. No beat was lost
  or reordered (the bench's scoreboard), and no pulse at the switch output
  was shorter than half a ``clk_hi`` period::

     core_clk: 6162 pulses, shortest high 471.0 ps, shortest low 471.0 ps, 0 shorter than 470.6 ps
     rtl, seed default: BENCH PASS
     core_clk: 6162 pulses, shortest high 471.0 ps, shortest low 471.0 ps, 0 shorter than 470.6 ps
     6_final, seed default: BENCH PASS

  The netlist runs are zero-delay simulations. The pulse widths there are
  the switch's logic, not the extracted delays.
* Skew and insertion per domain in both functional modes at both corners:
  the clock report above.

Sign-off
--------

The run of ``make signoff`` (files of ``14b3ca9``)::

   FAIL  rebuilt      1 of 10 items passed, 4 s
   FAIL  clocks       21 of 22 items passed, 2427 s
           fail pending/*: nothing fails under the pending row hsb:clocks: remove the row
   FAIL  record       15 of 18 items passed, 0 s
           fail hold_slack_ns: 0.003431, recorded as -0.017075 (within 0.0188)
           fail power_mw: 102.5, recorded as 99.944 (within 2)
           fail wire_length_um: 8.45e+05, recorded as 8.1466e+05 (within 1.63e+04)
   SIGNOFF FAIL hsb (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: lock, frozen, antenna, levels

Every design check passed. The three failures are the project's own files.
The committed views were still run 14's (only the LEF was equal). The
pending row of the clock slew had nothing left under it. The record still
held run 10's figures. The lock was not applicable because the worktree had no
specification folder beside it.

Commit ``8acfbfb`` took the views just built. Sign-off was run again on the
same build, with the files of ``8acfbfb`` and ``--record``, in a second
worktree beside the specification's folder::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s

It was stopped after 21 checks had passed, since its pending row would
have failed it as before. Commit ``ab2d62f`` emptied the pending list, and
sign-off ran a third time on the same build with its files and
``--record``:

``signoff run signoff/hsb.toml --record`` from 13:35 to 14:13, with the
files of ``ab2d62f``, on run 17's build::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement, size, structure, design, grid, crossings, equiv, lvs,
         parasitics, electrical, slack, corners, bench, coverage, power,
         gatesim, macros, exceptions, constrained, clocks, sdc, ir, routing,
         drc, mutants, rtl (one line each in the log)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 26 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, antenna, levels, record

The record check is not applicable in a run that writes the record. The
next full run compares with it. The notes that the run gives are listed
plainly in the next section.

The record that this run wrote is committed in ``runs/signoff.csv``.

A trial of the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hsb.toml --release`` from 14:13 to 14:55, on run 17's
build with the files of ``7600c53`` (this record's first commit, with the
record committed)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hsb: 31 passed; not applicable: frozen, antenna, levels

This is not the release. The release is a run of ``make signoff`` from a
clean checkout of the release commit, followed by this command. It has
not been run.

Main figures (sign-off, extracted, worst of the three modes)
------------------------------------------------------------

======================== ====================================================
setup, slow corner       +3.3 ps in ``fast`` (``dec_ready`` to the output queue), +13.6 ps in ``powersave``
hold                     +3.4 ps at the fast corner, +16.6 ps at the typical
slew, capacitance        0 pins over in every mode and corner (worst 286.4 ps)
clock slew at TT         51.39 ps (60 ps)
port skew                31.1 ps of 47.1 ps (``core_clk`` in ``fast``)
static IR drop           2.11% VDD at ``u_tag_ram.u_way1``, 2.32% VSS at ``u_tag_ram.u_way2``
DRC                      0 judged markers; 185,300 in 17 rules that stock blocks break too (118 of 588 windows)
routing                  0 opens, 0 shorts, 0 router violations, 844,999.6 um
power                    102.5 mW on the workload (70.6 mW in the SRAM macros, an estimate)
bench, gate level        18 of 18, 24 of 24
coverage, mutants        100% lines, 99.8% branches; 100% of mutants, 95% of control mutants (109 survives)
======================== ====================================================

Notes of the passing run
------------------------

These are the command's own notes. Each says what a check left out or
estimated:

* equivalence of the RTL and the final netlist: compared with ``scan_en``
  and ``test_mode`` at 0 only, and the 16 ``scan_out`` outputs were not
  compared. Our scan shift simulation shifts all 16 chains of the final
  database and checks what leaves them, which is not an equivalence. 2 of 35,585 compare
  points rest on 20,000 random cycles instead of a proof
  (``u_line_engine.walk_owner[6]``, ``u_sched_port.prefetch_process[6]``).
* the SRAM macros have typical-only timing views, so every path through
  them is an estimate at the slow and fast corners. Their power is only
  what their Liberty states, so power and IR drop are estimates.
* one set of RC rules serves the slow and the fast corner.
* the DRC deck ran on 118 of the die's 588 windows. The macros are black
  boxes taken as their LEF pins, and no device was extracted in LVS (the
  kit has no LVS deck).
* mutant 109 survives (a proof outside sign-off, ``tests/walk_owner``,
  shows it equivalent; runs/05).
* crossings inside the register-file macros, which take unrelated clocks,
  are not seen. Gray coding and pulse widths are left to the bench.
* the power figure leaves out glitch power (activity from a run without
  cell delays).
