Run 12, ECO stage: incremental routing, tried on run 10's database
==================================================================

The ECO stage repairs the routed database with extracted parasitics, one
session a mode (``flow/eco.tcl``), and ``flow/eco_route.tcl`` then routed the
whole design again, which took about two hours at 8 threads on 75,000 cells.
The stage now routes only the nets that the ECO touched. We tested it on run
10's routed database (``5_2_route.odb``, 0 router markers) and its ECO, at 6
threads, with the stage of commit ``0b5ee76``.

Cause of the 1.5 million markers
--------------------------------

A try to route only the changed nets had stopped at 30% of the router's
first pass with 1.5 million markers (run 08). Run 10's ECO database did the
same here::

   Completing 30% with 1555424 violations.

The router did keep the existing wires: with wires on most nets it starts in
its incremental mode, and its first three passes route only the nets without
wires. The wires themselves had changed. The first ECO session extracted the
parasitics from the routed database in the same session that then wrote
``5_3_1_fast.odb``, and the extractor re-encodes every wire that it reads. One
kept net, ``net14814``, was stored in 966 words before the ECO and in 404
after it, with 85 parasitic segments attached. The router's own checker
(``check_drc``) on a 60 um square at the origin, with the rows filled:

================================== =========================================
database                           markers
================================== =========================================
``5_2_route.odb``                  637 (end-of-line keep-out, spacing)
run 10's ``5_3_3_shift.odb``       80,007 (shorts to VSS and VDD, rect only,
                                   min area, via enclosure, spacing; each
                                   type cut off at 10,000)
``5_3_1_fast.odb``, own extraction 635, the same kinds as the routed database
================================== =========================================

The 637 markers on the routed database are the checker's own view of a
database that the router finished with 0; only the difference counts here.
So the extraction now runs in a session of its own that writes no database
(``eco.tcl`` with ``ECO_MODE=extract``, the first call of the rule), and
every mode reads its SPEF.

Touched nets
------------

Each mode lists the nets that its edits touched in ``5_3_eco_nets.txt``
(one line a net, with the mode), next to ``5_3_eco_changes.txt``. A net is
listed if it is on a pin of a new, resized or moved cell (moves by
``detailed_placement`` included), if it was moved to another pin of a kept
cell, if it was on a removed cell, or if the incremental global route of
that mode removed its wires. The last case covers threshold swaps: the
global route removes the wires of every net that it sees change, and 4 of
the fast mode's nets were listed only for that reason.

========== ============================= =============
mode       cells new, resized or moved   nets listed
========== ============================= =============
fast       300                           594
powersave  0                             0
shift      6                             12
========== ============================= =============

The list is the same as the set of nets without wires in run 10's
``5_3_3_shift.odb`` (606). The rule was run from the routed database with
the SPEF removed (``make eco BUILD=... -o .../5_2_route.odb``): it extracted
again, repeated the fast mode's slack line to the tenth of a picosecond, and
listed the same 606 nets.

Routing
-------

``eco_route.tcl`` removes the wires of the listed nets only, keeps every
other net's wires and the stored guides (the modes' incremental global
routes have already updated the guides of the changed nets), fills the rows
as the first route did, and runs ``detailed_route``. It stops if a net
without wires is missing from the list, or if a listed net has no guides.

On the first try the router reported, in its first pass, a kept net::

   [ERROR DRT-1231] Pin u_process_table.g_entry\[8\].base_value\[22\]$_DFF_P_/D does not have access point

That pin is on ``net13980``, a kept net with 46 pins, none of them new. The
stage now runs the router under ``tee``, and on DRT-1231 it adds the nets of
the named pins to ``5_3_eco_retry.txt`` and ends with status 3. The rule
then runs the routing session again, up to three times, with those nets'
wires removed as well.

Each try reruns the router's pin access on the whole design (9 to 18
minutes at 6 threads, depending on the machine's load), and the first pass
then visits every tile even though it routes only the freed nets. Router
figures at 6 threads, on a machine shared with other jobs throughout (try 3
had the lightest load):

================= ================== ===================== ====================
\                 run 10, whole      run 10's ECO database try 3, own ECO
                  route (8 threads)  as written (stopped)  database, 608 nets
================= ================== ===================== ====================
pin access        7 min 33 s         12 min 48 s           9 min 2 s
pass 0 markers    40,341             1,555,424 at 30%      920
pass 1 markers    9,830                                    85
later passes      8,483, 423, 76,                          67, 1, 0
                  37, 10, 7, 7, 0
wire length       814,663 um                               814,884 um
vias              1,030,502                                1,032,203
routing time      1 h 42 min                               24 min 19 s
session           1 h 50 min                               35 min
================= ================== ===================== ====================

Markers after pass 0 of try 3, by layer::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0     19      0     17      0      5      0      3
   EOL                 17      0     18      0      9      0      2      0      2      0
   Metal Spacing       28      0     35      0      6      0      2      0      2      0
   Recheck             34      0     42      0     57      0     11      0      0      0
   Short              127     17    110      2     42      0     18      0     17      0
   eolKeepOut         141      0     73      0     52      0      6      0      6      0

The tries on our own ECO database:

===== ======================== =============================================
try   nets freed               end
===== ======================== =============================================
1     606                      DRT-1231 on ``net13980`` at 10% of pass 0,
                               stopped by hand (no retry handling yet)
2     607                      DRT-1231 on ``net18551`` (a scan-enable pin,
                               ``u_front.skid_beat\[205\]$_DFFE_PP_/SE``)
                               at 60% of pass 0, status 3, retry list written
3     608                      0 markers after pass 4, ``check_antennas``
                               clean, ``5_3_eco.odb`` written
===== ======================== =============================================

Neither failing cell has a new or changed cell within 0.5 um in its row,
so the nets that will fail cannot be told in advance from the ECO.

Timing
------

``slack_line`` of ``eco.tcl`` (ps). Before: the routed database with its
SPEF. After the ECO: the repaired netlist with the same SPEF, as the ECO
sessions print it. Routed: ``5_3_eco.odb`` with its own extraction.

============== ============= ============= ============= ==============
fast mode      slow setup    slow hold     fast setup    fast hold
============== ============= ============= ============= ==============
before         -5.9 (-40.8)  11.6          187.1         -16.6 (-817.5)
after the ECO  2.6           18.8          187.1         3.0
routed         2.6           18.8          187.1         3.0
============== ============= ============= ============= ==============

============== ============= ============= ============= ==============
shift mode     slow setup    slow hold     fast setup    fast hold
============== ============= ============= ============= ==============
before         315.6         10.6          375.4         -10.9 (-17.1)
after the ECO  315.6         11.6          375.4         3.0
routed         315.6         11.4          375.4         3.0
============== ============= ============= ============= ==============

Totals of negative slack are in parentheses where they are not zero. The
new extraction read without warnings and has 76,881 nets, 305 more than
the routed database's.

Not done
--------

- The whole rule did not run to the end. ``make eco`` from the routed
  database with the SPEF removed ran the extraction and the three modes
  (15 minutes, same lists and slack lines as above) and started the
  routing loop, which we stopped to keep the machine's memory for try 3
  (two routers at 15 GB each). The retry list and status 3 were seen in
  try 2, started by hand as the rule starts it. The rule's loop was run
  with a stand-in for ``openroad`` that ends with status 3: it ran the
  session again, kept the earlier log as ``eco_route_1.log``, and failed
  after the third try.
- The 30-minute target is met by the routing (24 minutes) but not by a
  session (35 minutes with pin access), and each DRT-1231 costs a whole
  further session: this ECO took three.
- Every try pays for the router's pin access on the whole design, and the
  first pass visits every tile. On a loaded machine that is 30 minutes a
  try before any DRT-1231 is known. Two untried ways to cut it: run
  ``pin_access`` once and free every kept net with a pin left without an
  access point before ``detailed_route -no_pin_access`` in the same
  session, or route from the DEF with the kept nets made special (the
  machine's sign-off notes describe it for sky130hd).
- The cause of DRT-1231 on the two kept pins is not known.
- ``check_drc`` on the routed database reports 637 markers in the square
  that we checked, where the router ended with 0. We used it only to
  compare databases.
- The first try of the powersave and shift sessions stopped with an
  incomplete command: ``eco.tcl`` was edited while those sessions were
  reading it. Both ran clean again unchanged.
- No sign-off run was made on this database.
