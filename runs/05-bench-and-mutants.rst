Run 05: testbench and mutants
=============================

``signoff run signoff/hsb.toml --only lock,design,bench,mutants`` on the RTL
of the flush handshake fix, with the twelve bench runs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        18 of 18 items passed, 151 s
   FAIL  mutants      2 of 3 items passed, 477 s
           fail pending/*: nothing fails under the pending row hsb:mutants: remove the row
   figures: bench_hit_llrs_per_cycle=32 bench_hit_latency_cycles=6 bench_crowded_llrs_per_cycle=22.61

The only failure was the stale pending row, which is now removed. With the
first bench, which had only the workload run in the design file, 11 of 30
mutants were caught. With all twelve runs, 27 of 30 are caught over all
modules and 18 of 20 in control logic, against bars of 85% and 70%.

The table lists the five survivors of this run and what the bench does about
each since the follow-up below. Mutant 6 was first read as the
``fabric_lost`` bit, but bit 3 of ``event_seen_q`` is ``release_done``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - mutant
     - change
     - test now
   * - 6
     - reset value of bit 3 (``release_done``) of ``u_cfg_bridge.event_seen_q``
     - Caught by ``test=reset_fab`` since the interface settles events around
       a fabric reset (last section). While the fabric domain is in reset the
       core side sees the event as acknowledged, so a ``release_done`` that is
       still crossing when the reset begins is dropped, where the RTL sends it
       again after the reset. An event raised during the reset waits on the
       core side and arrives afterwards with or without the mutant.
   * - 8
     - ``block_set == s2_set`` stuck at 0, which removes the block of S2
       beats while a victim is chosen
     - Caught by ``test=model_cases``. A beat then combines into the way chosen
       in the same cycle, and the writeback of that way lacks its combine. The
       sweep of the beat behind the PREFETCH now runs from 0 to 11 cycles. On
       an intermediate bench the mutant left the PREFETCH unfilled instead, so
       this sweep and the one against a saved lookup also wait for the fill.
   * - 20
     - bit 1 of the response FIFO's read pointer on the fabric side stuck at 1
     - Caught by ``test=misses`` in its third pass of clustered write
       responses (see the last section). The mutant's false full holds a
       fill's response behind a write response, and ``axi_rready`` is low
       while the next fill's beats are offered.
   * - 107
     - ``u_axi_master.stale_q`` stuck at 0
     - Caught by ``test=reset_fab``. A fabric reset released while a flush
       request is up then takes one flush round instead of two, so
       ``fabric_ready`` rises a round earlier and ``fabric_lost`` is raised
       once instead of twice. The interface now sets the count at two for a
       reset from a running block. By our reading the single round loses no
       fill or beat.
   * - 109
     - load condition of ``u_line_engine.walk_owner`` inverted
     - Not caught, and no input can catch it. ``walk_owner`` then loads in
       every cycle but the walk's first. It is read only in
       ``STEP_WALK_WRITE``, which always follows a ``STEP_WALK_READ`` in which
       it loads ``walk_process``, and ``sch_ready`` stays low from the RELEASE
       message to the end of its walk, so ``walk_process`` does not move. The
       tool's proof did not finish in its time, so the tool still counts it
       as a survivor. Our own proof on the line engine and the scheduler port
       completes (last section).

The crowded-bank pattern (six beats of a window in one bank) runs at 22.61
LLRs a cycle, because a single-port bank needs a read and a write for each
beat.

Coverage and better tests
-------------------------

Coverage had been measured only on an earlier bench. On this bench, before
any change, ``signoff run signoff/hsb.toml --only coverage`` gave 98.6% of
lines and 98.1% of branches, so the bar of 90% each was already met. We added
directed sequences for the branches left that legal traffic can reach, better
tests for the survivors, and two exclusions for code that no input reaches
(``give_up`` in the line engine, which needs four MSHRs in one set while one
is free, and the sequencer's default arm). The bench still has twelve runs.

* ``test=misses``: the clustered write responses above.
* ``test=reset_fab``: a fabric reset while the fourth of four evictions waits
  to hand its write command to a full command queue (AW held off), and a
  RELEASE walk inside a fabric reset.
* ``test=model_cases``: RELEASE while a prefetch of the process is being
  filled, and a second PREFETCH into a set at 24 distances from the install
  of the first one's fill. Both PREFETCH sweeps now check the fill.
* The bench counted AXI lines with the slice ``lines[first:$]``, which
  Verilator gives as the last entry when ``first`` is the size. Waits for a
  read then ended at once, and counts could take in an older read. A counting
  function replaces the slice.

``signoff run signoff/hsb.toml --only lock,design,bench,mutants,coverage -j 6``
on the extended bench::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        18 of 18 items passed, 286 s
   FAIL  coverage     5 of 6 items passed, 288 s
           fail pending/*: nothing fails under the pending row hsb:coverage: remove the row
   PASS  mutants      2 of 2 items passed, 780 s

============================ ======================== =========================
                             bench of this run         extended bench
============================ ======================== =========================
lines                        98.6% (1168 of 1184)     99.7% (1174 of 1178)
branches                     98.1% (520 of 530)       99.6% (524 of 526)
mutants, all modules         27 of 30                 29 of 30
mutants, control logic       18 of 20                 18 of 20
function run in CI           not recorded             13.0 min, coverage included
============================ ======================== =========================

The coverage check fails only on its stale pending row. The function run was
timed alone on the machine, not beside ``make place`` as CI runs it.

Two branches stay uncovered. The clamp of ``room`` in ``hsb_bank_ctrl`` is
reached only if the credits allow more than eight beats, which an assertion
checks in every run, and it is not excluded because we have not proved it.
The ERROR arm of ``hsb_cfg_bridge`` for a request that meets a core that is
not ready is reached only by the resets during a core register access below.

Failing runs
------------

Two sequences failed on the RTL and were first kept out of ``design.json``,
where every run must pass:

* A COMPAND[5] read whose acknowledge was up when ``core_rst_n`` fell
  returned OKAY with 0, where ERROR or OKAY with 1 is expected, since 1 is the
  value before and after the reset. The core reset cleared ``rdata_hold_q``
  and ``error_hold_q`` while the fabric side still saw the acknowledge, and
  loaded them.
* With the four held write responses sent back to back, ``hsb_axi_master``
  kept a taken B beat in ``b_held_q`` for a cycle with ``axi_bready`` low, so
  every second response was refused for a cycle. The interface says the block
  always accepts R and B beats once it has issued the request.

The RTL now answers both. ``hsb_cfg_bridge`` keeps the held read answer
through a core reset, and ``hsb_axi_master`` has a four-entry B buffer behind
the pin. With both sequences as runs of their own the design file had 14 runs,
and the design check failed with ``bench/runs: 14 runs (at most 12)``. Each
sequence now ends an existing run, after that run's own sequences:

* ``test=reset_core`` ends with 48 core resets at every point of a COMPAND[5]
  access, the reset falling ``step / 4`` fab_clk cycles after the address
  phase and ``step % 4`` quarters of a clk_hi cycle after a clk_hi edge.
* ``test=misses`` runs the clustered write responses twice, first with two
  idle cycles between responses and then back to back. Processes 7 to 11 are
  released between the passes, which empties sets 8 to 47, so the second pass
  starts from the same cache state as the first.

The bench is back to twelve runs. On the fixed RTL,
``signoff run signoff/hsb.toml --only design,bench,coverage -j 6``::

   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        18 of 18 items passed, 316 s
   PASS  coverage     5 of 5 items passed, 335 s

Coverage is 100% of lines (1181 of 1181) and 99.8% of branches (527 of 528).
The branch left is the clamp of ``room`` in ``hsb_bank_ctrl`` above. In
``test=reset_core`` 25 of the 48 accesses got ERROR.

To see that the folded runs still catch both faults, we ran
``signoff run signoff/hsb.toml --only bench -j 6`` on a copy of the tree
with ``hsb_cfg_bridge.sv`` and ``hsb_axi_master.sv`` taken from the last
commit, which is the RTL before the fix::

   FAIL  bench        16 of 18 items passed, 287 s
           fail run/test=misses: BENCH FAIL: 24 errors, after: [24326.912 ns] ERROR: axi_bready low while a write response is offered
           fail run/test=reset_core: BENCH FAIL: 3 errors, after: [8831.956 ns] ERROR: COMPAND[5] read with a core reset at step 24 after its address phase returned OKAY and 0

In ``test=reset_core`` steps 24, 26 and 27 fail. In ``test=misses`` every
error falls in the back-to-back pass, three in each of its eight rounds, and
the pass with two idle cycles stays clean.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - check
     - fixed RTL
     - RTL before the fix
   * - ``test=reset_core``
     - core reset during a core register read
     - pass
     - fail, 3 errors
   * - ``test=misses``
     - back-to-back write responses
     - pass
     - fail, 24 errors

``signoff run signoff/hsb.toml --only mutants -j 6`` on the fixed RTL and the
folded bench passed, with 28 of 30 mutants caught over all modules and 18 of
20 in control logic (2 more proved equivalent), against bars of 26 and 14.
The survivors are 6, 20, 107 and 109 of the table above. Mutant 20 was caught
on the RTL before the fix and survives again. Its false full of the response
FIFO now only fills the new B buffer, and with four writebacks a round the
buffer never fills, so ``axi_bready`` stays high and no check sees the
delay. It needs a better test and is left open.

Mutant 20 after the B buffer
----------------------------

With bit 1 of the synchronized read pointer stuck at 1, the fabric side of
the 4-deep response FIFO sees it as full with one entry when the read pointer
stands at 7 (mod 8), and with three entries at 6. At 0 and 1 it misses a true
full instead, and no test aims at that. Holding back more write responses
than the B buffer and the FIFO take together is not possible, because the
core has at most four writebacks open and the B buffer alone holds four. A
false full in front of a write response therefore never reaches
``axi_bready``.

A read burst answers in the cycle its last beat enters the fill FIFO, so a
false full in front of a fill's response holds that beat in the two-entry R
buffer, and ``axi_rready`` falls if the next fill's beats follow. The
interface requires R beats to be accepted at once, and the bench already
checks it. ``test=misses`` now ends with a third pass of clustered write
responses that holds the fills as well as the write responses. The four
evicting prefetches go first and the clean one last, so four fills stream back
to back when the R beats are let out. Each write response is let out two R
beats ahead of a fill's last beat. The round still moves the response count
by one, so in some rounds a write response takes place 7 and the fill's
response meets the false full. Processes 7 to 11 are released between the
passes as before. The run ends at 51 us instead of 36 us.

On a copy of the RTL with the mutant written into ``hsb_cmd_fifo``, our own
Verilator build of the bench failed ``test=misses`` with seeds 1 to 3 (9, 10
and 9 errors, all ``axi_rready low while an R beat of an issued read is
offered``, in four rounds of the third pass). The RTL passed with the same
seeds.

``signoff run signoff/hsb.toml --only design,bench,coverage -j 6``::

   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        18 of 18 items passed, 455 s
   PASS  coverage     5 of 5 items passed, 462 s

Coverage stays at 100% of lines (1181 of 1181) and 99.8% of branches (527 of
528), with the clamp of ``room`` the branch left.
``signoff run signoff/hsb.toml --only mutants -j 6``::

   PASS  mutants      2 of 2 items passed, 744 s

============================ ======================== =========================
                             bench before this pass   bench with this pass
============================ ======================== =========================
mutants, all modules         28 of 30                 29 of 30
mutants, control logic       18 of 20                 18 of 20
mutant 20                    survives                 caught by ``test=misses``
============================ ======================== =========================

The survivors are 6, 107 and 109 of the table above, and the bench still has
twelve runs.

Events around a fabric reset and mutant 109
-------------------------------------------

This pass runs on the frozen RTL (commit 0206cbe, unchanged at 14d4f0e) with
the bench and interface of 14d4f0e plus the changes below. Mutants 6 and 107
survived because the interface left two points open, so we read the RTL for
both, checked the reading with a sweep, and wrote the result into
*Issoudun-HSB interface*, section Resets (fabric reset alone), and into the
reference model.

The sweep was a scratch run of our own Verilator build of the bench, with the
core on ``clk_hi`` and then again on ``clk_lo``. On ``clk_hi``:

* A RELEASE walk of an empty process, then ``fab_rst_n`` falling 0 to 10 ns
  after ``sch_ready`` rises at the walk's end, in 0.25 ns steps. Up to 3.5 ns
  ``release_done`` was set once after the reset, and from 5.75 ns ``irq``
  showed it before the reset and it was not set again. Between them it was
  lost at 6 of the 8 steps (3.75, 4.0, 4.5, 4.75, 5.0 and 5.5 ns), set after
  the reset at 4.25 ns and before it at 5.25 ns. Where it was lost, the
  fabric side had taken it into ``event_seen_q`` on the last edge before the
  reset, the reset held ``events_q`` at zero on the next edge, and the core
  saw the acknowledge and dropped the request. With mutant 6 the event was
  lost at every step up to 5.0 ns.
* ``fab_rst_n`` low for 0.5 to 10.5 ns in 0.25 ns steps, from a running
  block. The RTL raised ``fabric_lost`` once up to 1.0 ns and twice from
  1.25 ns. The flush asked during the reset reaches the fabric side while
  ``stale_q`` is still set, so that flush leaves the fabric side stopped and
  the core raises ``fabric_lost`` again about 44 ns after ``fab_rst_n`` rises.
  With mutant 107 every reset raised it once.

On ``clk_lo`` the event was set after the reset up to 4.5 ns, lost at 4.75 to
5.5 ns and at 6.25 ns, and set before the reset at 5.75 and 6.0 ns and from
6.5 ns. ``fabric_lost`` was raised twice from 2.5 ns low (and at 1.75 ns), once
below that, with the second about 52 ns after ``fab_rst_n`` rose. Mutant 6 lost
the event at every step up to 5.5 ns and at 6.25 ns.

The interface takes both points as the RTL behaves. An event raised less than
2 ``fab_clk`` cycles before ``fab_rst_n`` falls, or during the reset, is set
once after the reset. One raised more than 7 cycles before is set before the
reset and not again. In between it may also be lost. A reset from a block that
has been running for 4 cycles and that holds ``fab_rst_n`` low for at least 5
cycles raises ``fabric_lost`` exactly twice. The bounds are derived from the
synchronizer depths for either core clock, and both sweeps fall inside them. We report the lost event as a
weakness and did not change the RTL.

The reference model gives where a core event lands
(``core_event_at_fabric_reset``) and the count (``fabric_lost_events``), and
``test=reset_fab`` checks both:

* After fourteen of its fabric resets (with writebacks open, the six with
  fills open, the one with a write command waiting and the six below) the
  bench reads EVENTS once the reset has ended, expects ``fabric_lost`` and
  clears it, waits for ``fabric_ready``, expects it a second time and clears
  it, and checks that no third one follows within 40 cycles.
* Six RELEASE walks end before a fabric reset. With ``fab_rst_n`` falling
  0.1, 0.7, 1.3, 1.9 and 2.4 ns after ``sch_ready`` rises, ``irq`` must be low
  before the reset and ``release_done`` set after it. At 9.5 ns ``irq`` must
  be high before the reset and ``release_done`` clear after it.

The run ends at 12 us instead of 11 us. The twelve runs took 13.7 s together
in the bench check below, against 11.8 s before (both runs on a loaded
machine).

To see the new checks fail, the scratch copy of the RTL had each mutation
behind a plusarg. The same build of the bench, which differs from the
committed one only in the probe run of the sweep, gave for
``+test=reset_fab``::

   RTL         BENCH PASS
   mutant 6    BENCH FAIL: 5 errors
               [10856.912 ns] ERROR: release_done of a walk that ended 0.1 ns before a fabric reset was lost
   mutant 107  BENCH FAIL: 14 errors
               [2919.412 ns] ERROR: second fabric_lost not set when fabric_ready rose, reset with writebacks open

Mutant 6 failed at all five leads up to 2.4 ns. Mutant 107 failed after each
of the fourteen resets that the count is checked for.

Mutant 109 by proof
~~~~~~~~~~~~~~~~~~~

``tests/walk_owner/prove.sh DIR`` checks the mutant on the line engine alone.
It builds a miter of ``hsb_line_engine`` and a copy with the load condition of
``walk_owner`` inverted, both driven by one ``hsb_sched_port``. The port takes
``walk_ready``, ``walk_done``, ``prefetch_done`` and ``core_init_done`` from
the unchanged engine, as in ``hsb``, and every other input of the three
modules is free in every cycle, which only widens what is proved. Every flop
starts at zero, as in the tool's proof, undefined bits are tied to zero in
both copies, and the engine's own assertion is dropped. Yosys writes the
miter as an AIGER file, ABC's signal correspondence merges the flops that
agree in both copies (2016 down to 539), and PDR proves that the outputs never
differ. The same script refutes a control change that loads ``walk_owner`` in
the write step instead, so the check is seen to fail::

   Invariant F[5] : 52 clauses with 0 flops (out of 539) (cex = 0, ave = 12.20)
   Verification of invariant with 52 clauses was successful.  Time =     0.01 sec
   Property proved.  Time =     0.34 sec
   Output 0 of miter "control" was asserted in frame 69.  Time =     2.62 sec
   walk_owner: PASS

The script takes 15 s. It needs only the sources, Yosys with ``read_slang``
and ``yosys-abc``, and writes into DIR (default ``build/walk_owner``). The
proof agrees with the reading in the table: ``walk_owner`` is read only
through ``walk_mask`` in ``STEP_WALK_WRITE``, which always follows a
``STEP_WALK_READ`` in which the mutant loads ``walk_process``, and the
scheduler port holds ``message_process`` from the RELEASE message to the end
of the walk. The tool's own proof, on the whole block with a 20 s limit, still
does not finish, so sign-off counts 109 as a survivor.

``signoff run signoff/hsb.toml --only lock,design,bench,mutants --out DIR -j 6``
on 14d4f0e and on 14d4f0e with this pass::

   before  PASS  bench        18 of 18 items passed, 332 s
           PASS  mutants      2 of 2 items passed, 619 s
                   note: survivor 6 (all): rtl/hsb_cfg_bridge.sv:160: bit 3 of a constant inverted in 'if (!f_rst_n) begin', in the logic of u_cfg_bridge.event_seen_q (Yosys's $mux, pin A, bit 3 of 4)
                   note: survivor 107 (control): rtl/hsb_axi_master.sv:344: u_axi_master.stale_q stuck at 0 in '!stale_q', in the logic of u_axi_master.stopped_q
                   note: survivor 109 (control): rtl/hsb_line_engine.sv:508: '(step == STEP_IDLE) && walk_start' inverted as the condition of 'walk_owner <= walk_process;', in the logic of u_line_engine.walk_owner
   after   PASS  bench        18 of 18 items passed, 340 s
           PASS  mutants      2 of 2 items passed, 603 s
                   note: survivor 109 (control): rtl/hsb_line_engine.sv:508: '(step == STEP_IDLE) && walk_start' inverted as the condition of 'walk_owner <= walk_process;', in the logic of u_line_engine.walk_owner

Lock and design passed in both. In ``mutants.csv`` mutants 6 and 107 are now
caught by ``test=reset_fab``.

============================ ======================== =========================
                             14d4f0e                  with this pass
============================ ======================== =========================
mutants, all modules         29 of 30                 30 of 30
mutants, control logic       18 of 20                 19 of 20
mutant 6                     survives                 caught by ``test=reset_fab``
mutant 107                   survives                 caught by ``test=reset_fab``
mutant 109                   survives                 survives, proved by ``tests/walk_owner``
bench run time, 12 runs      11.8 s                   13.7 s
============================ ======================== =========================

Coverage and the gate-level runs were not repeated on this bench.

Known weaknesses
----------------

* The reference model reports a line as filled again when a RELEASE is
  accepted before the read of its process's PREFETCH goes out on AXI. The
  RELEASE in ``test=model_cases`` is therefore sent after that read, and the
  earlier order is not tested. The model is unchanged. (Later: commit
  ``6059757`` fixed the model and added that order to the bench; this
  record keeps the state of run 05.)
* The RTL loses a core event that the fabric side takes on the last
  ``fab_clk`` edge before a fabric reset (last section). The interface
  allows it, and no test can require that event. Software that waits for
  ``release_done`` across a fabric reset must read ``release_busy`` instead.
* The count of ``fabric_lost`` events is checked only for resets that begin
  from a running block and hold ``fab_rst_n`` low for at least five cycles.
  The interface leaves it open after a core reset or during the recovery
  from an earlier fabric reset.
* The event windows are checked in the bench for ``release_done`` alone, with
  the core on ``clk_hi``. The other core events share the crossing, and
  ``clk_lo`` was covered only by the scratch sweep.
* Mutant 109 stays a survivor in the tool's count, because the tool's own
  proof on the whole block does not finish. The proof in
  ``tests/walk_owner`` is not part of sign-off.
