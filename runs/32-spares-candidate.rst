Runs 32 and 33: release 1.2 candidate, built twice
==================================================

Runs 32 and 33 are ``make signoff THREADS=7 VIEW_JOBS=3``, each in its own
clean checkout of commit ``549c4aa`` with ``build/`` a link to an empty
folder, started side by side at 07:14. Both reached the final database at
about 09:21. Both sign-off steps passed every check but ``rebuilt`` (the
committed views and digest were run 27's) and ``record`` (release 1.1's
figures), so make stopped there, and our checks were run by hand on run
32's build with the commands of make's ``signoff`` target. ``signoff run
signoff/hsb.toml --record -j 6`` then ran on run 32's build with an output
folder of its own; its only failure was ``rebuilt``, for the same reason,
and it wrote ``runs/signoff.csv``. Commit ``d3a0c4f`` holds that record
and run 32's views and digest. It is the release candidate; its own clean
build, with ``--release``, and a repeat build are still to run.

Run 32 against run 33
---------------------

* ``views/hsb_instances.txt`` (the instance digest) is equal in both, as
  are the LEF, the six Liberty files, the three integration SDCs and the
  final netlist. The GDS and the SPEF files differ; their date lines were
  not separated from the rest.
* Of the 126 figures in sign-off's report, 125 are equal. The other is the
  RTL simulation's run time (5.35 s against 5.25 s).

Sign-off figures of run 32
--------------------------

=============================== ================= ==================
figure (sign-off unless noted)  release 1.1       run 32
=============================== ================= ==================
setup, ``fast``, slow corner    +1.7 ps           +0.7 ps
setup, ``powersave``            +22.5 ps          +26.8 ps
hold, fast corner               +3.4 ps           +3.2 ps
power on the hit window         65.86 mW          66.29 mW
clock tree power                8.09 mW           8.16 mW
leakage                         1.97 mW           1.97 mW
IR drop, VDD                    1.42%             1.39%
placed cells                    72,097            74,224 (2,033 spares)
cell area                       10,536 um2        10,805.5 um2
wire length                     829,383 um        853,394 um
timed endpoints                 74,913            75,417
``clock_skew_ns``               141.9 ps          158.3 ps
=============================== ================= ==================

Our checks on run 32
--------------------

=============================== ==========================================
check                           result
=============================== ==========================================
clock report (extracted)        PASS. Core insertion 342.8 ps in ``fast``
                                and 344.1 ps in ``powersave`` at the slow
                                corner (switch 80.4 and 81.8 ps, tree
                                190.2 to 262.3 ps), 242.7 and 242.8 ps at
                                the fast corner; core skew 72.1 ps slow,
                                62.2 ps fast; fabric 153.4 ps, skew
                                18.7 ps. 210 core and 30 fabric spare
                                flops among the sinks, two on each source
                                clock buffer
spare-cell report               PASS, 131 checks: 2,033 spares in 99
                                clusters (60 full, 12 mixed, 25 reduced,
                                2 switch; 91 core, 6 fabric, one on each
                                source clock), 256.1 um2; 1,686,962 sites,
                                none left out, worst 14.07 um from a
                                spare; 3,596 inputs on their cluster's
                                ties and 336 on ``scan_en`` or a chain;
                                1,669 outputs open and 168 scan outputs on
                                a chain; all 2,033 as inserted
scan shift                      PASS, 16 chains of 706 to 708 flops, 772
                                shift cycles; 93 flops off the chains,
                                each with its reason
SLVT share                      PASS, 2.64% (1,958 of 74,224 cells)
four-state, clock switch        PASS; PASS at 4 seeds in each simulator
rate probe, final netlist       PASS, 8 changes
floorplan                       PASS, 17 of 17
=============================== ==========================================

At placement the spare cells are 256.1 um2, and cells and macros take
53.7% of the L's 41,488 um2 core (release 1.1: 53.0%), counted by a short
``odb`` script on ``4_place.odb``, not committed. S5's worst slack at
placement (the placement report's ``from s5_ registers`` line) is +0.3 ps
in ``fast`` and +403.0 ps in ``powersave``; release 1.1 gave +0.8 and
+403.5 ps.

Stages of run 32
----------------

=============================== ====== ===================================
stage                           ended  notes
=============================== ====== ===================================
start                           07:14
global route and repair         about  setup +23.5 ps, hold +10.0 ps, as
                                08:20  run 31
detailed route and ECO          09:21  ECO: ``fast`` 60 cells,
                                       ``powersave`` none, ``shift`` 47
sign-off step of make           10:23  28 checks pass; ``rebuilt`` and
                                       ``record`` fail as above
own checks                      10:42  all pass
``--record`` run                11:05
=============================== ====== ===================================

The gap between global route and extraction is not closed: run 31's
estimate at global route was 329.2 ps in ``powersave``, and extraction
gives 344.1 ps, where release 1.1 read 326.6 and 326.8 ps. Its cause was
not looked for.
