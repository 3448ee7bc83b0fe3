Run 23: test enable slew
========================

Run 22 failed sign-off on 12 pins over the slew limit at the fast corner,
the test enables (SE) of the output queue's clock gate copies. Run 23 found
the cause on its routed database and repaired it in the ECO stage, and
sign-off then passed.

Run 23 started as ``make route THREADS=14`` in a clean checkout of commit
``caf5f24`` with an empty ``build/``, at 15:52. Its stages up to the routed
database repeated run 22 (global route setup +25.5 ps, hold +10.1 ps, 0
overflow, 0 violations after detailed route at 16:56). The checkout was
then moved to commit ``816dd42``, which changes only the ECO script, the
ECO stage's list of inputs and the pending list, and ``make signoff
THREADS=14 VIEW_JOBS=3`` ran on the same build from 17:10. The stages before
the ECO were not redone, since their inputs hash the same. The ECO's
extraction had been run once by hand with the stage's own script (its
``extract`` mode) for the diagnosis below, and the stage found that SPEF
current and kept it.

Cause
-----

The pins sit on one net of the ``scan_en`` tree. It is driven by a BUFx24
and has 84 loads across the output queue, the SE pins of copies 14 to 27 of
the clock gate of six queue entries. Each entry's gate has 28 copies, and
they all share the original gate's test enable. The slew at its far pins
grew with each estimate:

=============================== ====================================
parasitics                      worst SE pin, either corner
=============================== ====================================
placement estimate (tree)       146.8 ps
global route estimate           210.3 ps
extracted, routed database      326.8 ps, at the fast corner
=============================== ====================================

On the extracted wire (28.0 fF) the slew is set by the wire more than by the
driver, and the pins' capacitance is highest at the fast corner (35.9 fF
against 29.8 fF), so the fast corner is the worse one there. The ECO's
``repair_design`` left the net in run 22, and in run 23 the net was still
within 10% of the limit after it. We take it that the command judged the
net by a wire estimate like the global route's 210 ps; its log does not
name the nets it looked at.

Fix
---

In the ``fast`` mode of the ECO, after ``repair_design``, every net of the
``scan_en`` and ``test_mode`` trees that has a load within 10% of the
320 ps limit on the extracted parasitics has its loads split by location
into groups of at most 24, each driven by a new BUFx8 at its group's centre.
These nets carry no timing in any mode. Other pins above 288 ps (21 in run
23, the worst 312.7 ps at the slow corner) are listed in the log and left
to the repairs, as before::

   test enable net net22740: 84 loads within 10% of the slew limit split over 4 buffers
   test enable nets split: 1; other pins over 288 ps left to the repairs: 21 ...

========================================= ============= =============
figure                                    run 22        run 23
========================================= ============= =============
ECO cells, ``fast`` / ``powersave`` /      8 / 0 / 17    12 / 0 / 17
``shift``
worst SE slew of the queue's gates        326.8 ps      234.5 ps
sign-off ``electrical``                   fail, 12 pins 19 of 19
setup ``fast``, slow corner               +1.7 ps       +1.7 ps
setup ``powersave``, slow corner          +22.5 ps      +22.5 ps
hold, fast corner                         +3.4 ps       +3.4 ps
``power_mw`` on the hit window            65.86 mW      65.86 mW
``clock_power_mw``                        8.09 mW       8.09 mW
``leakage_power_mw``                      1.970 mW      1.970 mW
static IR drop, worst rail                1.42%         1.42%
placed cells                              72,093        72,097
========================================= ============= =============

The ECO route retried once after DRT-1231 (a pin without access point on a
net it had not touched, as in run 22) and ended with 0 violations.

Sign-off
--------

The sign-off step of ``make signoff`` printed SIGNOFF PASS: 31 checks pass,
and frozen, antenna and levels are not applicable. ``rebuilt`` passed 10 of
10 against the views of run 22 (Liberty figures within 0.23%) and
``record`` 18 of 18 against run 22's record. The views of run 23 were
committed (``84fa7f4``), and run 24 builds that commit from a clean
checkout.

Not done on this build
----------------------

* ``--release`` and ``--record`` were not run on run 23, since its checkout
  moved during the run. Run 24 is the clean build for the release.
