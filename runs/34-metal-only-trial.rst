Run 34: metal-only route trial on the release candidate
=======================================================

Run 34 tries the route of a metal-only change on run 33's final database,
which equals run 32's (same instance digest, netlist and views; see their
record), the release 1.2 candidate. It is ``make -o build/hsb/6_final.odb
metal-trial`` in run 33's clean checkout of ``549c4aa``, with the change
script of ``d3a0c4f``. Nothing of it is released.

First attempt
-------------

From 10:32 at ``THREADS=3``, the change script took ``_060397_`` (worst
setup slack 154.4 ps, hold 208.9 ps) onto ``spare_c066_buf2``, as in run
28. The scratch route of the three changed nets then ended its 64 passes
with one violation: a short on M2 between the new net
``spare_c066_buf2_out`` and the held net ``net15118``, inside the spare
buffer's outline at its output pin. The held net's M2 wire leaves the pin
no access, and a metal-only route that holds every other net cannot move
it. The route stopped with an error, as it must; nothing was judged.

The change script does not check whether held wires leave a spare's pins
reachable. It now takes ``METAL_EXCLUDE``, a list of spares not to use,
and the trial was run again with ``spare_c066_buf2`` excluded.

Second attempt
--------------

From 11:44 at ``THREADS=6``: 168 unused spare buffers, 100 nets in reach.
The script took ``_059438_`` (worst setup slack 246.3 ps, hold 76.8 ps),
moved its one load ``_114425_/C`` onto ``spare_c058_buf2`` and put the
buffer's input on the net. The route took 365 s, of which 222 s were the
slack search; with the two sign-off runs the trial ended at 12:08.

=========================================== ===========================
check                                       result
=========================================== ===========================
nets rerouted (route script)                3: ``_059438_``,
                                            ``spare_c058_buf2_out`` and
                                            the tie net
                                            ``spare_c058_logic0``; one
                                            scratch route, 0 violations
                                            at its end, no open
spacing around the new wires                5 markers in the box, none
                                            on a changed net
held nets in the DEF                        74,232 compared, 0 differ;
                                            every other section equal
clock wires and vias against the start      PASS: 1,361 clock nets, 72,594
(``scripts/compare_clock_wires.tcl``)       wires and 65,153 vias, 0 differ
``signoff run --only frozen``               PASS, 5 of 5: base_layers,
                                            clock_tree, ports, pins,
                                            outline
``signoff run --only timing``               PASS, 8 checks; setup +0.7 ps,
                                            hold +3.2 ps, as run 32
=========================================== ===========================

The clock wire comparison's fault (a via of ``clk_hi`` moved by
``tests/faults/clock_wire_moved.tcl``) was seen to fail in run 28 and was
not run again here. The rest of sign-off (GDS, DRC deck, LVS, equivalence
with the changed netlist) did not run on the trial.
