Issoudun-HSB rate switch
========================

The core runs on ``clk_hi`` in fast mode and on ``clk_lo`` in power-save
mode. ``core_clk`` comes from the clock switch (``hsb_clock_switch``), which
gates each source with its own clock gate cell and joins the two gated legs
in an AND-OR mux cell, whose output is the net ``core_clk``. The dematcher,
the decoder and the scheduler share the two PLLs and run on the block's rate,
so a rate change moves all four. No beat may be lost or taken twice, and the
mux must never emit a pulse shorter than half a ``clk_hi`` period (470.6 ps).

Sequence
--------

#. **Write.** Software writes the target to RATE (0 ``clk_hi``, 1 ``clk_lo``).
   RATE is a fabric register with no wait state. The write raises a request
   level that crosses to ``core_clk`` through a two-flop synchronizer.
#. **Hold off.** ``hsb_rate_ctrl`` sees the request and holds the ports.
   ``dm_ready`` and ``sch_ready`` fall on the next edge and stay low.
#. **Drain.** The controller waits three cycles, because the registered
   ``dm_ready`` can still admit a beat in the cycle after the hold begins. It
   then waits until the front end, the pipeline, the write buffers and the
   output queue are empty, every scheduler message has been carried out and
   the line engine moves no word into or out of the banks. Fills and
   writebacks may stay open on AXI, since each FIFO side keeps its own clock.
#. **Rate out and leg disable.** On one edge of the old clock ``core_rate``
   moves to the target, the switch's select request moves and ``dec_valid``
   is held low. The old leg sees the request through its synchronizer and
   clears its gate enable on its own falling edge.
#. **Leg enable.** The new leg sees the disable through its own synchronizer,
   the leg select moves while both gated legs are low, and the new leg's gate
   enable is set on its falling edge.
#. **Neighbour rate handshake.** Each neighbour sees ``core_rate``, moves its
   own clock and then reports its rate on ``dm_rate``, ``dec_rate`` or
   ``sch_rate``. The block synchronizes the three levels.
#. **Resume.** Once the switch shows the new leg (``rate_current``) and all
   three neighbours report ``core_rate``, the hold is released, and
   ``dm_ready`` and ``sch_ready`` rise on the next edge of the new clock.
#. **Completion.** The acknowledge crosses back to ``fab_clk``. ``rate_done``
   is set in EVENTS, ``rate_busy`` clears in STATUS, and ``irq`` rises if
   IRQ_EN bit 0 is set.

A fabric reset alone does not clear the request level, since the core may
already have taken it. A change that the reset cuts therefore runs to its
end, and its acknowledge closes the handshake after the reset; only a reset
of both sides clears the request (*Issoudun-HSB interface*, Fabric reset
alone).

A write of the current rate runs the hold, drain and resume with no leg
change. After a core reset the switch returns to ``clk_hi``, and if RATE
holds 1 the controller changes to ``clk_lo`` as for a write before the ports
open.

A core reset returns ``core_rate`` to 0 as a change back to ``clk_hi`` does,
so a 1 leaves on a rising edge of ``clk_lo``, the source it names. A reset
that comes after ``core_rate`` has risen but before the switch has moved
``core_clk`` to ``clk_lo`` does not stop the move. The switch first completes
it, ``core_rate`` then falls on a ``clk_lo`` edge, and the switch returns to
``clk_hi``. A short reset does not cut this sequence, and the ports stay
closed until it has ended and the initialisation is done. Every neighbour
therefore takes the fall of ``core_rate`` on its own clock.

Software and neighbours
-----------------------

* Software writes RATE, waits for ``rate_done`` and clears it by writing 1 to
  EVENTS bit 0. A write to RATE while ``rate_busy`` is set gets an ERROR
  response. Fabric registers answer at once during a change, and core
  registers wait until ``core_clk`` runs again.
* ``clk_hi`` and ``clk_lo`` must both run from the write until ``rate_done``,
  because each leg waits for the other leg's synchronizer. With a source
  stopped the change stalls with both legs off.
* The dematcher holds its beat valid and unchanged until ``dm_ready`` takes
  it, which may be after the change.
* The decoder keeps taking beats until the output queue is empty, or the
  drain does not end. ``dec_valid`` is low from the ``core_rate`` edge until
  the resume.
* The scheduler holds its message valid until ``sch_ready`` takes it.
* Each of the three moves its clock when ``core_rate`` changes, and reports
  the new rate only once its clock runs from the new source. The ports stay
  closed until all three report it.

Measured cycles
---------------

The bench's ``test=rate`` makes eight changes while the dematcher offers a
beat at every edge, the decoder takes nine beats in ten, one beat in five
misses and three PREFETCH fills are issued ahead of each write. The reference
model checks every decoder beat and its order, and every edge of
``dm_ready``, ``sch_ready``, ``dec_valid`` and ``core_rate`` must fall on a
rising edge of the source that ``core_rate`` names (``core_rate`` itself on
the source it leaves). The sign-off bench may not reach inside the block, so
``tb/rate_probe.sh`` builds the same test with ``tb/hsb_clock_probe.sv``
bound to the net ``core_clk`` for the leg times and the pulse widths.
After the eight changes the run applies core resets. In the first group the
reset falls 0.1 to 4.5 ns after ``core_rate`` rises towards ``clk_lo`` and is
held 3 to 10 ns, and ``core_rate`` must fall on a ``clk_lo`` edge. In the
last the neighbours follow ``core_rate`` only after 2000 of their own edges,
so they still report ``clk_lo`` when the block starts its own change back to
``clk_lo``. At the end of every change STATUS must show the target in
``rate_current`` by the time it clears ``rate_busy`` and sets ``core_ready``.
These resets are not in the table below.

The table gives the ranges over 88 changes of
``SEEDS="default 1 2 3 4 5 6 7 8 9 10" bash tb/rate_probe.sh`` on the RTL
(Verilator 5.046). Old and new are the core clock before and after the
change. In the first two changes of a run the neighbours move at their first
edge after ``core_rate`` and report ahead of the new leg, in the others they
move 2 to 14 of their own edges later.

========================== ======================================= =========================
step                       measured from                           cycles
========================== ======================================= =========================
AHB write of RATE          address phase to end of data phase      2 ``fab_clk``
hold off                   end of the write to the last port fall  2.9 to 5.3 old
drain                      hold off to the ``core_rate`` edge      7 to 12 old, up to 144 behind a fill
leg disable                ``core_rate`` edge to last old fall     2.5 old
leg enable                 last old fall to first new rise         2.8 to 4.0 new
neighbour rate handshake   ``core_rate`` edge to last report       2.9 to 21.2 ns
resume                     later of leg enable and last report     3.7 to 4.0 new
completion (``irq``)       resume                                  5.3 to 7.3 ``fab_clk``
whole change               write to ``irq``                        31.2 to 50.0 ns, up to 190 ns
========================== ======================================= =========================

The drain ended within 12 cycles in 66 changes. In the other 22 it waited for
a miss or a PREFETCH that was still being served, which takes the memory
latency (20 to 60 ``fab_clk`` cycles in the bench). In 3 changes a miss and a
waiting message had closed both ports before the write, so the hold off was
not visible. A fill was open on AXI at the ``core_rate`` edge in 78 changes,
and R beats arrived during 55. The handshake times are those of the bench's
neighbours. The default seed gives the sign-off bench's run.

Pulse width at the mux
----------------------

Every pulse at the mux output is a whole pulse of one source:

* Each leg's gate is the kit's latch-based clock gate, which takes its enable
  while the source is low, and each leg's enable flop changes on the falling
  edge of its own source. A leg therefore starts and stops between two of
  its pulses.
* The leg select moves on ``clk_lo`` and only while both gated legs are low.
  It moves to ``clk_lo`` once the ``clk_hi`` disable is seen on ``clk_lo``,
  and back once the ``clk_lo`` enable is off. The ``clk_hi`` leg is enabled
  only after the select is seen back on ``clk_hi``.
* The mux sees both inputs low whenever its select moves, so it makes no
  edge of its own. The test mux behind it is static in both functional modes.

A high phase at the output is therefore 470.6 ps (``clk_hi``) or 678.2 ps
(``clk_lo``), and a low phase at least one of those. A core reset moves only
the select request, since the leg flops have no reset, so it takes the same
path. The drain before the switch and a gate that lets the current high pulse
finish before it disables follow *Tiny R2-P7 clock/reset implementation and
evidence*, section Lifecycle and failure boundaries. The same document,
section Workloads and provenance, notes that a select request does not pass
through a mux's sequential handshake in static analysis, which is why each
functional mode sets case analysis on the switch's settled select.

Tests
-----

================================================ ============================================================
run                                              result
================================================ ============================================================
``tests/clock_switch/run.sh``, the switch alone  300 changes and resets at random phases per seed, four seeds,
                                                 Icarus and Verilator; every pulse 470.6 ps or longer, and the
                                                 copy without the disable wait fails
bench ``test=rate`` in sign-off                  passes on the RTL, and in gatesim on run 13's synthesized
                                                 and run 10's final netlist from all four starts; beats and
                                                 port edges checked, pulses not visible at the ports
``tb/rate_probe.sh``, RTL, 11 seeds              70,925 pulses, shortest high and low 471 ps, none short
``tb/rate_probe.sh``, netlists                   run 10's final netlist, 11 seeds, cycle for cycle as the RTL;
                                                 run 13's synthesized netlist, default seed, 6,162 pulses;
                                                 shortest high and low 471 ps, none short
``tb/rate_probe.sh --self-test``                 on a copy whose ``clk_hi`` leg does not wait for the select,
                                                 high pulses of 151 and 271 ps are reported, BENCH FAIL
================================================ ============================================================

Run 10's final netlist is of commit ``26334f5``, whose switch and rate
controller are those of the frozen RTL. The pulse widths are from simulation
with cells of no delay, so they show the order of the switch's events, not
the widths after the tree. The probe's 471 ps is the simulator's 1 ps
rounding of the half period.
