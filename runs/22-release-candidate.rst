Run 22: release 1.1 candidate
=============================

Run 22 is ``make signoff THREADS=14 VIEW_JOBS=3`` in a clean checkout of
commit ``8634e7a`` (clock gates on every SRAM clock and the tree trim), with
an empty ``build/``. It ran from 04:52 to 08:30: the flow to GDS with the ECO
stage in under 3 h, the views, and sign-off. Sign-off printed SIGNOFF FAIL
with 28 checks passing. Two failures were the project's files (``rebuilt``,
1 of 10, since the committed views were release 1.0's, and ``record``, 17 of
18, since power moved from 102.5 to 65.9 mW). The third is a real miss of
the layout (``electrical``)::

   fail slew/fast/FF: 12 pins over; worst u_bank_ctrl.u_out_queue.g_entry[4].u_gate.u_icg_24/SE 0.3268 ns (at most 0.32)

The same 12 pins fail in ``powersave`` and ``shift``. They are the test
enables of the output queue's clock gate copies, at the fast corner only.
The ECO stage repairs slew with the tool's own corner setting and left them.
The row stands in signoff/pending until a run with the fix passes.

Views, record and own checks
----------------------------

The views built by run 22 were committed (``53dc6f6``). On the same build,
``signoff run signoff/hsb.toml --record`` then gave 29 passed, ``rebuilt``
10 of 10 among them, with only ``electrical`` failing, and wrote
``runs/signoff.csv``. ``--release`` was not run, since an open item fails
it. The project's checks, run by hand on the build because make stopped at
sign-off, all passed: scan shift (16 chains, 761 shift cycles), clock report,
SLVT 2.88% (2,073 of 72,093 cells), four-state, clock switch, rate probe on
the final netlist (8 changes), floorplan (17 of 17).

Figures
-------

=================================== =============== ===============
figure                              release 1.0     run 22
=================================== =============== ===============
``power_mw``, hit window            106.48 (run 19) 65.86
``power_mw``, whole run             102.50 (run 18) 63.12
``clock_power_mw``, hit window      11.35 (run 19)  8.09
``leakage_power_mw``, hit window    1.985 (run 19)  1.970
``macro_power_mw``, hit window      70.60 (run 19)  33.46
setup ``fast``, slow corner         +3.3 ps         +1.7 ps
setup ``powersave``, slow corner    +13.6 ps        +22.5 ps
hold, fast corner                   +3.4 ps         +3.4 ps
core insertion, ``fast``, slow      343.4 ps        325.1 ps
core skew, slow corner              67.8 ps         47.7 ps
core insertion / skew, fast corner  242.6 / 58.3 ps 228.4 / 42.0 ps
fabric insertion / skew, slow       148.6 / 13.9 ps 147.1 / 13.5 ps
clock slew, typical corner          51.39 ps        46.69 ps
static IR drop, worst rail          2.32%           1.42%
cells in the final database         72,406          72,093
=================================== =============== ===============

The whole-run figure is ``signoff run --only power`` on run 22's build from a
copy of the checkout without the window keys and the power goal. Setup and
hold are sign-off's; insertion and skew are our clock report on the final
database with its SPEF. The goal of 78 mW on the window is met. Detailed
route ended with no violation, and global route with no overflow (967,581
um).

Not done
--------

* The slew miss above is open, so run 22 is not signed off and release 1.1
  is not made.
* The integration notes still carry release 1.0's figures (run 17).
* The IR map was not drawn again from run 22.
