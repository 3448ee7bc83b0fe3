Run 31: upper clock nets on M6 and M7
=====================================

Run 31 looks for the cause of run 30's core insertion and tries one fix at
global route, on run 30's tree database (``4_cts.odb``, ``THREADS=8``), in a
scratch folder with a copy of the global route script that differs from
``flow/global_route.tcl`` only as described here. It ran from 07:00 to
07:23.

What was read
-------------

The wires and guides of the core tree's root, trunk and branch nets were
read from run 30's global and detailed route databases and from release
1.1's (run 25's) by ``odb`` path iterators. In run 30 the global router had
put two upper branch nets wholly on M4 and M5 and the net above them in
part:

=================================== ============== ==============
net, M4 and M5 wire of the total    run 30 routed  release 1.1
=================================== ============== ==============
``core_clk_trunk_branch2_8_net``    118.8 of 120.5 7.7 of 122.2 um
``core_clk_trunk_branch2_4_net``    103.8 of 106.5 5.1 of 104.4 um
``core_clk_trunk_branch3_1_net``    70.9 of 200.4  4.2 of 197.5 um
=================================== ============== ==============

The guides of the same nets in run 30's global route database show the
same layers, so the layers were chosen by the global router, not by the
detailed router. Run 30's non-default rule for these nets (twice the
width on M4 to M7) was assigned, but every routed wire of them has the
layer's default width (24 nm on M4 and M5, 32 nm on M6 and M7). The
layer range for clock nets (``set_routing_layers -clock M4-M7``) is
applied by the global router to the clock nets that reach no register
clock pin; the leaf nets take the signal range.

Our clock report, run with the parasitics estimated from the global
routes, reads the same gap that extraction showed in run 30:

=============================== =========== =========== ===========
core, ``powersave``, slow       release 1.1 run 30      run 31
corner, global route estimate   (run 25)
=============================== =========== =========== ===========
insertion                       326.6 ps    336.3 ps    329.2 ps
tree part                       200.0 to    196.0 to    194.0 to
                                239.4 ps    250.1 ps    243.3 ps
skew                            39.4 ps     54.1 ps     49.3 ps
=============================== =========== =========== ===========

In ``fast`` the insertion reads 323.5, 333.3 and 326.4 ps. The latest
sink is ``u_bank_ctrl.u_out_queue.g_entry[1].beat[151]`` in runs 30 and
31.

The change
----------

The clock range is M6 to M7 (``set_routing_layers -clock M6-M7``) and the
non-default rule is taken off. Global routing then had no overflow, its
usage per layer within 0.3 points of run 30's (M6 33.2%, M7 12.0%), and
the guides of the three nets above are on M6 and M7 but for the pin
stacks. After the repairs, setup at global route is +23.5 ps and hold
+10.0 ps at the fast corner (run 30: +4.8 and +7.2 ps).

The flow took both changes in ``549c4aa``. Detailed routing and
extraction were not run on this database; runs 32 and 33 build the
commit from a clean checkout.
