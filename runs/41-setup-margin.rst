Run 41: the ECO stage with a setup margin, signed off
=====================================================

Run 41 takes run 40's routed database (``5_2_route.odb``, the repaired RTL
of commit ``62f2129`` through detailed routing) through the ECO stage of
commit ``b4ad290``, whose setup repair now works to a margin of 10 ps. It is
``make gds views THREADS=7 VIEW_JOBS=3`` in a worktree of ``b4ad290`` over a
copy of run 40's build folder, started at 07:27. Only the ECO stage's input
hash had changed, so the stages up to detailed routing were not run again.

Why the margin
--------------

Run 40's sign-off failed setup on seven ``fab_clk`` endpoints, by 2.9 ps at
the slow corner in ``fast`` and ``powersave``. Timed again in OpenROAD on
each database of run 40, with the flow's libraries and ``hsb_fast.sdc``,
the worst of them (``axi_arready`` to ``u_cmd_fifo.rd_data[1]``) read:

================================= ========== ===============================
database and parasitics           slack      the two buffers at the port
================================= ========== ===============================
routed, ``5_2_route.spef``        -10.9 ps   ``hold22354`` BUFx2 on 20.24 fF,
                                             ``input17825`` BUFx2 (LVT) 103.6
                                             ps
after the ECO, the same SPEF      +2.6 ps    ``input17825`` swapped to SLVT,
(the ECO's own view)                         91.8 ps
final, ``6_final.spef``           -2.5 ps    ``hold22354`` on 21.41 fF, slew
                                             108.6 ps; ``input17825`` 97.8 ps
final, sign-off's SS SPEF         -2.5 ps    the same figures
================================= ========== ===============================

Our final extraction and sign-off's give the same slack on this path, so
the miss comes from the ECO itself: it repairs on the parasitics of the
old wires, and the nets it touches are then routed again. The threshold
swap touched the input buffer's output net, and after the new route the
wire from the hold buffer at the port to the input buffer was 1.1 fF
longer. The ECO stage now repairs setup to 10 ps, twice the 5.1 ps that
this path moved.

Stages and times
----------------

================================ ============= ===============================
stage                            ended         notes
================================ ============= ===============================
ECO ``fast``                     07:31         24 endpoints under the margin,
                                               6 cells resized (2 larger, 4 to
                                               SLVT), 19 cells changed in all,
                                               setup -10.9 to +10.9 ps
ECO ``powersave``, ``shift``     07:35         none; 44 hold buffers in
                                               ``shift``, as in run 40
ECO route                        07:57         0 violations, 855,589 um
final database, GDS, views       08:10
================================ ============= ===============================

Against run 40's final database, four cells differ in master:
``input17825`` (BUFx2 SLVT to BUFx3 SLVT), ``_094635_`` (AO21x1 SLVT to
AO21x2 LVT) and ``_068923_`` and ``_094627_`` (AO21x1 LVT to SLVT). The
path from ``axi_arready`` now reads +11.6 ps on the final extraction, with
the input buffer at 87.8 ps. The final report gives setup +11.0 ps in
``fast`` and +11.6 ps in ``powersave`` at the slow corner, hold +4.1 ps at
the fast corner, and no endpoint under 10 ps.

Our clock report on the final database is run 40's to the tenth of a
picosecond: core tree 197.6 to 257.3 ps, insertion 338.2 ps in ``fast``
and 336.6 ps in ``powersave``, skew 59.7 ps at the slow corner; PASS. The
SLVT share is 3.01% (2,239 of 74,463 cells).

Sign-off
--------

``signoff run signoff/hsb.toml --record -j 7`` on this database, in a
worktree of ``85fa5a8`` (run 41's views committed, the pending list empty),
from 08:13 to 08:55:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 930 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsb: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` is not applicable in a worktree outside the project checkout.

=============================== ==========================================
figure                          run 41 (sign-off)
=============================== ==========================================
setup, slow corner              +11.0 ps ``fast``, +11.3 ps ``powersave``,
                                +319.1 ps ``shift``
hold                            +4.1 ps at the fast corner, +15.3 ps at
                                the typical corner, +28.0 ps at the slow
                                corner
power on the hit window         66.49 mW (clock tree 8.24, leakage 1.98)
IR drop                         1.21% VDD, 1.32% VSS
placed cells, cell area         74,463 cells, 10,797.5 um2; sign-off's
                                utilisation figure 41.8%
wire length                     855,589 um, 0 router violations
clock slew at the registers     58.13 ps at the typical corner
slew, capacitance               0 pins over; worst slew 284.3 ps
DRC                             0 judged markers; 184,804 stock markers
                                (118 of 588 windows)
goals                           5 of 5
mutants                         30 of 30, 19 of 20 in control logic;
                                108 survives
=============================== ==========================================
