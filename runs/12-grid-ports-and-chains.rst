Run 12: new grid, buffered clock ports, fanout limit, scan order
=================================================================

This run took the frozen RTL (commit ``0206cbe``, with the synthesis and
floorplan of run 11, whose inputs are unchanged) through a new power grid,
placement, the tree and the global route. Each change goes after one class
of run 10's sign-off misses, at the stage that made it. Placement and the
tree ran on 8 threads (commit ``d56515b``), the global route on 14 (commit
``0b5ee76``). The run did not reach detailed routing: its global route
repairs were still running when run 13, which stitches the scan chains
again after the tree (last section), was started from its placement.

Power grid and IR drop
----------------------

Sign-off read 4.16% on VDD and 4.52% on VSS in run 10, worst at the pins of
the tag array ``u_tag_ram.u_way1`` (VDD) and ``u_tag_ram.u_way3`` (VSS).
Before changing the grid we made our drop estimate (``scripts/grid_drop.tcl``)
read what sign-off reads. It takes each instance's power from run 10's
sign-off power report and the platform's resistance per micron at each
layer's minimum width as sheet resistance, and feeds each rail at the same
24 (VDD) and 29 (VSS) bump sites. On run 10's routed database it read 4.37%
and 4.97%, a little above sign-off, with the same worst pins. Every variant
below redraws the grid on that database with the signal wires taken out.

The drop builds up in three places. The tag arrays are 14.6 x 6 um with
eight M4 supply pins each, under a single core M6 strap of each rail and
two or three core M5 straps, so their 0.86 mA goes through a few V4 cuts
and 14 um of 0.096 um M4. Between the M9 straps and the rails, the M5 to M8
stacks were the only path, with no M7 strap to spread the current. And the
short rows left and right of the FIFO macros reach an M5 strap only every
5.4 um, over 70 ohm/um of M1 rail.

========================================================== ======== ========
grid, each step on top of the one before                   VDD      VSS
========================================================== ======== ========
run 10 grid                                                4.37%    4.97%
M7 straps 0.544 um every 10.8 um, each layer to the next   4.14%    not read
M8 and M9 straps 1.8 um wide instead of 1.6                3.96%    not read
M5 straps every 1.08 um over every SRAM                    3.32%    not read
tag arrays: own M6 straps every 2.16 um, up to M7          3.15%    3.71%
tag arrays: M5 straps every 0.54 um                        3.03%    3.71%
M7 straps every 5.4 um                                     2.50%    3.45%
core M5 straps every 2.7 um (chosen)                       2.17%    2.52%
========================================================== ======== ========

"Not read" marks variants whose VSS pass broke off when the script was
edited while it ran. The chosen grid's worst VDD pin is still the tag array
(15.2 mV), and its worst VSS pin is a clock pin buffer of the fill FIFO in a
short row beside the macro (17.6 mV). For comparison only, feeding each
bump along 16 um of its strap, as a bump pad would, read 1.53% and 1.35%.
Sign-off feeds each site at one 1.6 um point, and so does the estimate.

The same change removes the cause of the M6.W.2 markers. Each layer now
joins only the next one up, so no via stack leaves an M6 pad under an M8
strap. The M6 to M7 vias get a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, for the deck's V6 and V8 spacing. The cost is routing room: the
straps take about a quarter of M7's tracks and a seventh of M5's. The
global route used 24.2% of M5 and 11.2% of M7 with no overflow (below).

The kit's deck (the flow's KLayout deck, as sign-off runs it), run on the
GDS of run 12's power grid stage in three 45 x 45 um windows (the tag
arrays, the FIFO macros, a data bank's edge), found no M6.W.2 marker and no cut spacing marker. Its markers there fall in
classes that stock blocks break too (V4.M5.AUX.2 to V7.M8.AUX.2, the via
arrays under wide straps), or on cells and cuts that the window's edge cut
through (V1.W.1, V7.W.1, V8.W.1 and front-end rules of taps): the same cut
layers in the whole grid hold only 32 x 32 nm (V6, V7) and 40 x 40 nm (V8)
cuts.

Clock ports
-----------

In run 10, ``clk_hi`` and ``clk_lo`` drove the switch's leg registers and
clock gates straight from the pin, which sign-off read as a missing port
buffer and as registers with no tree. Each of ``clk_hi``, ``clk_lo`` and
``fab_clk`` now drives one SLVT ``BUFx4f`` at its pin, and ``scan_clk``'s
input buffer takes its SLVT twin (``flow/cts.tcl``). The buffer adds 13 ps
to the switch part of the core clock at the slow corner, on the placement
estimate (``reports/4_cts_clocks.rpt``, ``fast``):

=========================== ============= =============== ========= ======
run, core domain, slow      switch (ps)   tree (ps)       insertion skew
=========================== ============= =============== ========= ======
11, no port buffer          69.7          205.7 to 286.8  356.5     81.1
12, port buffer             82.5          206.4 to 287.1  369.6     80.7
=========================== ============= =============== ========= ======

Both are estimates before the global route, which took run 10's tree from
286 to 264 ps and its switch from 70 to 67 ps.

Slew
----

The worst slews of run 10 (``_118948_/A1``, 328 ps at the slow corner and
350 ps at the fast one) were all on one lane net of 88 loads behind the
placement buffer ``place17015`` (``BUFx10``). Its 88 pins lie in a 25 x 4 um
patch, and its route visits them one after the other, so that each hop adds
two pin vias (17.2 ohm each). On run 10's SPEF the wire from the buffer to
the last load took 115 ps on only 10.7 fF of wire::

   88   86.806   18.425   35.029  115.110 v place17015/Y (BUFx10_ASAP7_75t_L)
                346.461  115.502  230.612 v _118948_/A1 (OA211x2_ASAP7_75t_L)

The other misses were the ``SE`` pins of the process table's clock gates,
74 loads on one ``BUFx24`` of the scan enable tree. Placement now splits nets at 32 loads before its
repairs. The same limit at the global route was tried in this run and
taken out again: it buffered 27 nets on critical paths after their setup
repair and took setup at the slow corner from -31.3 to -164.1 ps on the
global route estimate (a side session on this run's tree, the same
``repair_design`` with and without the limit). The ECO stage repairs slews
at both corners on extracted wires.

Global route
------------

The global route of the new grid had no overflow and 951,832 um of wire,
against 965,592 um in run 11::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              790950        279657           35.36%             0 /  0 /  0
   M3             1007933        369551           36.66%             0 /  0 /  0
   M4              789527        237229           30.05%             0 /  0 /  0
   M5              790210        191117           24.19%             0 /  0 /  0
   M6              688784        224108           32.54%             0 /  0 /  0
   M7              608902         68195           11.20%             0 /  0 /  0

Its first try, with the fanout limit of 32 set again before the slew
repair, met setup repair at -128.1 ps (1,970 endpoints). A side session on
the same tree found the cause. Routed globally without any repair, setup at
the slow corner was -31.3 ps (TNS -4.4 ns); ``repair_design`` without the
limit left it at -31.3 ps, and with it -164.1 ps, since 27 nets were
buffered on critical paths after their setup repair. The limit stays at
placement only. The second try's slew repair inserted 439 buffers in 220
nets and resized 107 cells, and setup repair started at -34.7 ps on 1,845
endpoints, against -34.8 ps on 765 in run 11::

   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -34.658 | -14705.3 | -4649.6 | 1845 | u_sched_port.prefetch_process\[1\]$_DFFE_PP_/D

The setup repair ended within the hour, and the hold repair with its 25 ps
margin was still inserting buffers after more than an hour, each followed
by an incremental global route of the changed nets (seen in the running
session's stack, ``RepairHold::makeHoldDelay`` calling
``GlobalRouter::updateDirtyRoutes``). The run was not taken further.

Scan chain order and hold
-------------------------

Hold at the fast corner failed in run 10 on scan-in paths between leaves of
the tree, and here the global route's hold repair was the slow step. The
chains are stitched by placement before the tree exists. On this run's
tree database, after the tree's hold repair, 7,899 of the 11,122 ``QN`` to
``SI`` hops joined registers on different leaf nets, and 2,571 of the 2,575
hops with hold buffers were among them.

``flow/restitch.tcl`` now orders each chain again once the tree is built.
A chain keeps its registers, its ports and its last register (which
placement chose as no synchronizer's first stage), and takes its leaves in
the order in which it first reached them, with each leaf's registers in
their old order. A leaf here is a clock net, so a clock gate's registers
count as one. On run 12's tree (``4_1_tree.odb``, placement estimates,
``fast``, before any hold repair):

=============================== ================== ==================
figure                          stitched at place  stitched again
=============================== ================== ==================
hops between leaves             7,899              1,497
hold misses, fast corner        1,557 endpoints    872 endpoints
  of them scan inputs           723                93
hold WNS, TNS, fast corner      -55.0, -18,464 ps  -51.3, -10,788 ps
hold WNS, TNS, slow corner      -53.8, -3,608 ps   -47.2, -2,264 ps
setup WNS, slow corner          -102.7 ps          -102.4 ps
=============================== ================== ==================

The setup figures are those of the tree before its repairs, with the
placement estimate. ``scripts/scan_shift.sh`` on the stitched-again
database shifts all 16 chains clean (761 shift cycles, chains of 684 to
697 registers). Run 13 carries the change.
