Run 39: five port defects, their tests and mends
================================================

Run 39 is a set of RTL simulations. It checks five defects of release 1.2 at
the block's ports against new cases of the bench, first on the RTL of
release 1.2 (``cf2273a``) and then on the repaired RTL. The bench changes
come first, on the old RTL, and the RTL changes were made beside them from
the same description of each defect. It is not a layout run. Run 40 lays out
the repaired RTL.

The defects
-----------

1. A beat taken on the edge after the one that took a RELEASE was ordered
   ahead of the release walk. The port closed ``dm_ready`` one cycle after
   the message was registered, and the walk starts only with the front end
   drained, so such a beat combined into a line that the walk then
   invalidated without writeback. Its process was left inactive.
2. Sequential hits lost two cycles each time the line engine took the tag
   port. The engine took the port whenever it asked, so a beat that started
   a new line stalled at S1 for one cycle, and ``dm_ready`` reopens only
   once the skid buffer is empty.
3. ``dm_ready`` and ``sch_ready`` were flops with a synchronous reset, so a
   beat and a message were taken on the first ``core_clk`` edge after
   ``core_rst_n`` fell, and then lost.
4. ``core_rate`` and ``select_lo`` had a synchronous core reset. A reset
   between the rise of ``core_rate`` and the move of the switch to
   ``clk_lo`` dropped ``core_rate`` on a ``clk_hi`` edge, while the
   neighbours had already moved to ``clk_lo``.
5. The AHB slave cleared the write flag, address and data of a core access
   in its fabric reset, while the request synchronized into the core stayed
   up for a few more core cycles. With the crossing's delays the core could
   load some bits old and some cleared.

Mends
-----

================ ==============================================================
defect           mend
================ ==============================================================
1, RELEASE       ``release_taken`` (scheduler port: ``sch_valid``, ``sch_ready``
                 and the RELEASE opcode) closes ``dm_ready`` for the next edge
2, tag port      beats at S1 and S2 go ahead of the engine, which is granted in
                 a free cycle, in the cycle after a refusal, and always during
                 the initialisation and the release walk
3, readies       both readies are the registered value ANDed with the core's
                 reset synchronizer, which asserts at once
4, ``core_rate`` in a reset and in INIT, a ``core_rate`` of 1 whose switch has
                 not reached ``clk_lo`` keeps ``select_lo`` at 1 until
                 ``lo_active``, then falls on that ``clk_lo`` edge
5, access words  ``f_write``, ``f_addr`` and ``f_wdata`` keep no reset
================ ==============================================================

Tests
-----

Cases 1 to 4 are in the bench (``tb/hsb_tb.sv``), folded into existing runs,
since the bench already has the twelve runs that sign-off allows. Case 5
needs a delay on each bit of the crossing words, which the bench cannot put
inside the block, so it is a bench of the AHB slave and the bridge of its
own, ``tests/cfg_reset/run.sh`` (Icarus, delays of 40 to 876 ps on the 45
word bits in two orders, 38 core clock phases in 25 ps steps over four
reset edges). A top-level case of a core write cut by a fabric reset is in
``test=reset_fab`` too; at zero delay it passes on both RTLs.

``signoff run signoff/hsb.toml --only design,bench`` with the new bench:

============ ================== =================================================
run          release 1.2 RTL    first error on release 1.2 RTL
============ ================== =================================================
review2      BENCH FAIL (6)     ``dm_ready 1 on edge N+1 after the edge N that
             (defect 1)         took RELEASE, before the walk ended``; PROC[0]
                                reads 0x01000, expected 0x11000
sched        BENCH FAIL (1)     ``1500 sequential hits took 1527 core cycles
             (defect 2)         while 32 PREFETCH fills ran``
                                (``FIGURE fill_hit_llrs_per_cycle 31.43``)
reset_core   BENCH FAIL (16)    ``dm_ready 1 sch_ready 1 on the clk_hi edge
             (defect 3)         0.883 ns after core_rst_n fell``, at each of 8
                                phases
rate         BENCH FAIL (10)    ``core_rate fell at 6347.667 ns, not on a clk_lo
             (defect 4)         edge``, for resets 0.1 to 1.7 ns after the rise
                                of ``core_rate``
============ ================== =================================================

The other eight runs pass on the release 1.2 RTL, and all twelve pass on the
repaired RTL, where the new window prints ``FIGURE fill_hit_llrs_per_cycle
32.00`` (1,500 beats in 1,500 core cycles). The workload run is unchanged:
its port values at every clock edge are the same with the old and the new
bench, and its hit window is still 1507 to 3391 ns on the repaired RTL
(``scripts/hit_window.sh``).

``tests/cfg_reset/run.sh``:

============================== ============ ============ =========== ========
RTL                            whole write  no write     wrong write verdict
============================== ============ ============ =========== ========
release 1.2 (both orders)      64           76           12          FAIL
repaired (both orders)         114          38           0           PASS
repaired, ``--clear-words``    64           76           12          FAIL
============================== ============ ============ =========== ========

One wrong write on the release 1.2 RTL was ``00f6f6f6`` to ``0x4B4`` for a
write of ``01ffffff`` to ``0x4BC``. ``--clear-words`` builds a copy of the
slave whose reset clears the words again, and CI runs it as the bench's
check on a bad input.

The hit pipeline model (``make model-pipeline``, 4 threads) was changed to
the new tag port priority and finds no error in 7,250,013 states (139 s). A
copy without the replay of the S2 beat on a tag write stops with "line
filled into a second way" after 3,058 states.

Not run here: the bench on netlists (sign-off's gatesim runs it in run 40),
and the line protocol model, which has no tag port.
