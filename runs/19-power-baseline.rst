Run 19: release 1.0 power on the hit window
============================================

Release 1.1 judges power on a window inside the sustained-hit phase of the
workload run, no longer on the whole run. Run 19 finds that window, measures
release 1.0 on it as the baseline, and splits both the window figure and the
whole-run figure into macro clock pins, clock tree, registers and logic.
Every RTL change of release 1.1 is weighed against these figures.

Release 1.0 is run 18's build of commit ``6dc88be``, used as it is. The
measurement was made in a copy of that checkout whose ``build/`` is run 18's
build, with only the two window keys below added to ``signoff/hsb.toml``.
The whole-run figures are those of run 18's release sign-off.

The hit window
--------------

``scripts/hit_window.sh`` builds the locked testbench under a small top
(``scripts/hit_window.sv``) with the RTL that ``design.json`` lists and the
Verilator flags of sign-off's bench. It runs the workload with sign-off's
seed and plusargs (``+verilator+seed+1 +test=workload
+period_ns=0.941177``). The top reads the bench's own counters and times
through hierarchical references and prints when the 2,048 beats of the
bench's hit measurement pass each port and when AXI traffic stops::

   HIT run_end_ns 3420.873
   HIT core_period_ns 0.942000
   HIT beats 2048 seq 512 to 2559
   HIT dm_first_ns 1482.237
   HIT dm_last_ns 3410.511
   HIT dec_first_ns 1487.889
   HIT dec_last_ns 3416.163
   HIT axi_last_ar_ns 1394.412
   HIT axi_last_r_ns 1455.662
   HIT axi_last_aw_ns -1.000
   HIT axi_reads 64 r_beats 1024 writes 0
   HIT dm_beats 2048 in 2048 core cycles
   HIT dec_beats 2048 in 2048 core cycles
   HIT phase_ns 1482.237 3416.163
   HIT steady_ns 1487.889 3410.511
   HIT window_ns 1507 3391
   PASS hit_window

=========================================== ============
event                                       time (ns)
=========================================== ============
last AXI read address                       1394.412
last AXI read data beat                     1455.662
first hit beat accepted at ``dm_``          1482.237
first hit beat sent at ``dec_``             1487.889
last hit beat accepted at ``dm_``           3410.511
last hit beat sent at ``dec_``              3416.163
end of run                                  3420.873
=========================================== ============

The hit phase runs from 1482.237 to 3416.163 ns. Both ports carry a hit
beat in every core cycle from the first beat sent at ``dec_`` to the last
beat accepted at ``dm_``, which is 2,042 cycles. The window lies 20 core
cycles inside each end of that span, rounded inward to whole nanoseconds:
from 1507 to 3391 ns, 1,884 ns or exactly 2,000 cycles of 0.942 ns. All 64
AXI reads (1,024 read beats) belong to the prefill and end 51 ns before the
window, and the run writes nothing over AXI. The script fails when a port
misses a cycle inside the phase, when AXI traffic reaches the window, or when
no window is left inside the margins.

The times hold for the netlist as well. The same top, built with sign-off's
activity command on its zero-delay model of the final netlist, printed the
same lines to the picosecond. The run's end, 3420.873 ns, is the one in
sign-off's activity logs of run 18 and of this run (``SIGNOFF reset
3396.617 3420.873``). The script also gave the same times on the working
RTL with the release 1.1 clock gates in the bank, tag and FIFO wrappers,
which were not committed at the time.

The simulator rounds each half period to the picosecond, so the core clock
runs at 0.942 ns (1.0616 GHz) in every run here, including sign-off's.

``signoff/hsb.toml`` now holds the window::

   [power]
   from_ns = 1507
   to_ns = 3391

The ``[power]`` table's feed points stay in ``signoff/hsb_power.toml``,
which ``scripts/power_sources.tcl`` generates. Sign-off joins the keys of
one table from included files, and ``signoff validate`` accepts the pair.
A key set in both files is refused::

   SIGNOFF ERROR: <copy>/hsb.toml: power.sources.VDD is already set, to another value, by an included file

Release 1.0 on the window
-------------------------

From the copy of ``6dc88be`` with the window keys::

   signoff run signoff/hsb.toml --only power --out <folder>

::

   PASS  power        5 of 5 items passed, 698 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1507 to 3391 ns of the run's 3420.87
           note: the power of fakeram_256x128, fakeregfile_128x64, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=106.48

======================== ================ ================ ==========
figure (mW)              whole run,       hit window,      change
                         run 18           run 19
======================== ================ ================ ==========
``power_mw``             102.503          106.480          +3.977
internal                 63.968           65.939           +1.971
switching                12.154           14.156           +2.002
leakage                  1.981            1.985            +0.004
clock                    11.346           11.345           -0.001
sequential               9.651            10.781           +1.130
combinational            10.895           13.750           +2.855
macro                    70.611           70.604           -0.007
pad                      0                0
``workload_ns``          3420.873         1884
``workload_energy_nj``   350.650          200.609
======================== ================ ================ ==========

Internal, switching and leakage leave out the fixed macro figures
(24.4 mW), which the macro group includes. The window draws 4.0 mW more
than the whole run. About half of the run is reset, set-up and prefill,
where the data path idles while every clock runs, so only registers and
logic rise on the window. The macros and the clock tree draw the same in
both, because no macro clock and no tree branch stops in release 1.0.

Breakdown
---------

``scripts/power_breakdown.py`` splits a sign-off power folder. It takes each
instance from ``power/instances.tsv``, and the macros' fixed figures from
the limits' ``[power] macro_mw``. The clock-pin part of a macro is the
Liberty energy of its clock pin, 1.345 pJ for each rising and each falling
edge and flat over slew, times the pin's transitions in the run's activity.
At 1.0616 GHz that is 2.856 mW a pin, and 2.152 mW for a FIFO pin on
``fab_clk``. The rest of the macro's internal and switching power is its
data pins. Clock tree cells are found by tracing the final netlist from the
four clock ports through every cell that is not a register, up to register
and macro clock pins. They are 462 buffers of the core tree, 42 of the
fabric tree, 836 clock gates, and nine cells of the clock ports and the
switch. Registers are the
remaining flip-flops and latches, and logic is everything else. Tap, filler
and decap cells have no Liberty view and no power. The split adds up to
sign-off's own clock, sequential, combinational and macro figures within
0.001 mW on both folders.

=========================== ============== ============== ==========
part (mW)                   whole run      hit window     instances
=========================== ============== ============== ==========
macro clock pins            44.271         44.282         14
macro data pins             0.135          0.117          14
macro fixed figures         24.400         24.400         14
clock tree cells            11.281         11.280         1,349
registers                   9.620          10.750         11,155
logic                       10.815         13.665         59,902
leakage, every instance     1.981          1.985
total                       102.503        106.480
=========================== ============== ============== ==========

Of the leakage, 1.805 mW is in the 14 macros (0.129 mW each). The clock
tree cells draw, on the window, 9.965 mW in the core tree's buffers,
0.752 mW in the 836 clock gates and 0.542 mW in the fabric tree. The 16
buffers that drive a macro clock pin draw 0.375 mW.

By macro, on the window (whole run in brackets where it differs):

=============== ======== ============ ============ ========= ====== =========
macros          count    clock pins   data pins    leakage   fixed  total
=============== ======== ============ ============ ========= ====== =========
data banks      8        22.845       0.104        1.031     20.0   43.980
                         (22.839)     (0.072)                       (43.942)
tag arrays      4        11.422       0.014        0.516     2.4    14.352
                         (11.419)     (0.018)                       (14.353)
FIFOs           2        10.015       0.000        0.258     2.0    12.272
                         (10.013)     (0.046)                       (12.317)
=============== ======== ============ ============ ========= ====== =========

Each data bank draws 2.856 mW at its clock pin and 0.012 to 0.015 mW at its
data pins on the window. Each tag array draws 2.856 mW and 0.003 mW, and each
FIFO 5.007 mW at its two clock pins and nothing at its data pins, since no
fill or writeback runs in the window. The macro clock pins are 41.6% of the
window figure, and the data pins 0.1%.

The ten largest instances on the window, a macro's fixed figure included:

=================================== ===================== =========
instance                            cell                  mW
=================================== ===================== =========
``u_fill_fifo.u_ram.u_macro``       fakeregfile_128x64    6.136
``u_wb_fifo.u_ram.u_macro``         fakeregfile_128x64    6.136
``u_bank_ctrl.u_data_bank.u_bank3`` fakeram_256x128       5.499
``u_bank_ctrl.u_data_bank.u_bank7`` fakeram_256x128       5.499
``u_bank_ctrl.u_data_bank.u_bank0`` fakeram_256x128       5.498
``u_bank_ctrl.u_data_bank.u_bank4`` fakeram_256x128       5.498
``u_bank_ctrl.u_data_bank.u_bank2`` fakeram_256x128       5.497
``u_bank_ctrl.u_data_bank.u_bank1`` fakeram_256x128       5.496
``u_bank_ctrl.u_data_bank.u_bank5`` fakeram_256x128       5.496
``u_bank_ctrl.u_data_bank.u_bank6`` fakeram_256x128       5.496
=================================== ===================== =========

The four tag arrays follow at 3.588 mW each. The largest standard cells
are the BUFx24 buffers of the core trunk's branches, at 0.042 to 0.051 mW
each (``core_clk_trunk_branch3_1`` the largest).

What the window leaves for release 1.1
--------------------------------------

The window's activity shows how often each macro is used. Every data bank
has ``ce_in`` high in 25% of the cycles (``we_in`` in 12.5%), every tag
array in 12.5% (one lookup for eight beats, all four ways), and neither FIFO
is enabled. A gate open exactly in those cycles leaves 5.71 mW of the banks'
clock pins and 1.43 mW of the tag arrays', and none of the FIFOs'. So gating
can save at most 17.13 mW at the banks, 9.99 mW at the tag arrays and
10.02 mW at the FIFOs, less the gates' own power. The bank gates open on a
superset of the chip enable, so they save less than that.

The target of 78 mW is 28.48 mW below the measured 106.48 mW. The banks
with the FIFOs come to at least 79.33 mW, and the banks with the tag arrays
to at least 79.36 mW. On this baseline the target needs all three groups
(at least 69.34 mW before the gates' own power), or 1.3 to 1.4 mW saved
elsewhere beside two of them. The earlier estimate that the banks and one
other group suffice took the whole run's 102.5 mW as the baseline.

Commands
--------

::

   scripts/hit_window.sh                                      # the checkout's RTL
   HSB_BUILD=<folder> scripts/hit_window.sh <copy of 6dc88be> # release 1.0's RTL
   signoff validate signoff/hsb.toml
   cd <copy of 6dc88be> && signoff run signoff/hsb.toml --only power --out <folder>
   scripts/power_breakdown.py <run 18's sign-off folder>/power
   scripts/power_breakdown.py <run 19's folder>/power

``scripts/power_breakdown.py`` reads the activity, the final netlist and
``report.json`` from the same sign-off folder, and the kit's Liberty for
pin directions. It stops with ``FAIL power_breakdown`` on a missing file,
an unread line or parts that differ from sign-off's figures by more than
0.01 mW. On an ``instances.tsv`` with one total replaced by text, and on a
missing activity file, it printed::

   FAIL power_breakdown: <folder>/power/instances.tsv:1000: not a number in '_064327_\tINVx4_ASAP7_75t_L\t0.0\t0.0\t1.9429899911216353e-9\tn/a'
   FAIL power_breakdown: <folder>/activity/missing.tcl: no such file

and exited 1 both times.

Not covered
-----------

* Power is sign-off's, at the typical corner in ``fast`` only, from
  zero-delay activity, so glitch power is left out. The SRAM figures are
  their Liberty views and the specification's fixed figures, so the macro
  parts are estimates.
* IR drop was not run on the window figure (``--only power``). Run 18's
  IR drop rests on the whole-run figure, 4.0 mW lower.
* The window belongs to seed 1 and the default plusargs of the locked
  workload run. A change that moves the run's cycles at the ports moves the
  phase, and the script must then be run again. The script checks the phase
  but does not change the configuration.
* The clock-pin split counts half of each pin's transitions as rising,
  which is exact for whole clock cycles. The bank, tag and FIFO savings
  above are bounds from the activity and not measured on a gated design.
