Runs 43 and 44: the register access repair laid out
===================================================

Run 43 lays out the RTL of commit ``e676a65``, in which a core register
access cut by a fabric reset is finished by both sides of the crossing
before the next one starts. It is ``make gds views THREADS=7 VIEW_JOBS=3``
in a clean worktree of that commit with ``build/`` a link to an empty
folder, started at 15:28. Every flow input but the RTL is release 1.3's.
Run 44 takes run 43's routed database through the ECO stage of commit
``340d40f``, which repairs hold to a margin of 12 ps.

The repair and its test
-----------------------

``tests/cfg_reset/next_access.sh`` runs the whole RTL in Icarus with zero
delay: a write of BASE[10] cut by a fabric reset of 313, 1250 or 2500 ps,
and a write of BASE[11] whose address phase is on the first, second or
third ``fab_clk`` edge that the AHB partners may take after the reset, in
``powersave`` without a rate change and in the leg switch of a change to
``clk_lo``, over placed phases of the reset against both clocks (1,512
runs, 18 combinations, each with runs that cut the handshake with the
request up).

================================= ============================================
RTL                               result
================================= ============================================
release 1.3 (``4492b0a``)         FAIL, 116 of 1,512 runs: 58 write the cut
                                  write's data into BASE[11], 58 answer OKAY
                                  and never carry out the second write
repaired (``e676a65``)            PASS, 1,512 of 1,512; the second write waits
                                  14 to 23 cycles
repaired, ``--clear-request``     FAIL (the bridge's request cleared in every
                                  fabric reset again)
================================= ============================================

.. code-block:: text

   run 308: powersave, reset 1250 ps, next write end+1 (F7), no change, core edge 996 ps before F0 | fall 688 ps after request_q with request_q 1 sync 01 | BASE[10] written, next write OKAY after 4 waits | FAIL; OKAY write carried out 0 times; BASE[11] reads 14e1dae, expected 11b50da
   run 897: leg switch, reset 313 ps, next write end+1 (F7), F0 at RATE end+4, core edge 338 ps before F0 | fall 938 ps after request_q with request_q 1 sync 01, core_clk stopped 1868 ps after request_q with sync 10 | BASE[10] kept, next write OKAY after 7 waits | FAIL; core wrote the cut write's data 00278b8c to 42c at 123514343 ps; OKAY write carried out 0 times; BASE[11] reads 0278b8c, expected 04b8270

On the repaired RTL, ``signoff run signoff/hsb.toml --only
design,bench,mutants,coverage`` passed (bench 18 of 18, lines 99.83%,
branches 99.45%, mutants 30 of 30 and 19 of 20 in control logic, the
survivor the walk owner load), as did ``tests/cfg_reset/run.sh`` (304
cases, every one with the whole write; ``--clear-words`` still reports wrong
writes) and the four-state run. The sign-off bench does not reach the
slave's wait for an idle bridge (``rtl/hsb_ahb_slave.sv`` lines 189 and
190 are its only uncovered lines); ``next_access.sh`` does.

Run 43
------

================================ ============= ===============================
stage                            ended         notes
================================ ============= ===============================
synthesis, floorplan, placement  15:40         69,759 cells, 10,161 um2,
                                               ``fast`` setup +0.2 ps
tree, repairs in three modes     15:53         clock report PASS (placement
                                               estimate): core insertion
                                               333.0 ps, tree 209.0 to
                                               252.0 ps
global route and repair          16:26         overflow 0, setup +17.5 ps,
                                               hold +10.0 ps at the fast
                                               corner
detailed route                   17:33         0 violations
ECO, three modes, its route,     18:14         ``fast`` 13 cells (setup -24.1
and the final database                         to +11.0 ps), ``powersave``
                                               none, ``shift`` 83 (hold -4.5
                                               to +3.0 ps); two nets without
                                               pin access routed on a retry
GDS and views                    18:30
================================ ============= ===============================

On the final extraction ``fast`` read setup +10.5 ps and ``powersave``
+17.4 ps at the slow corner, but ``shift`` missed hold at the fast corner
on one endpoint:

.. code-block:: text

   Startpoint: u_fab_reset_sync.stage_q[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_line_engine.u_fabric_reset_sync.sync_q[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk)
                          77.3   77.3   clock network delay (propagated)
      10    7.5   49.3   49.5  126.7 ^ u_fab_reset_sync.stage_q[2]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
       1    2.1    9.9   16.8  144.1 ^ hold20630/Y (BUFx2_ASAP7_75t_L)
       6   18.0   19.9    5.1  149.3 v _082981_/Y (INVx4_ASAP7_75t_L)
       1    0.6    5.4   13.5  165.5 v hold20631/Y (BUFx2_ASAP7_75t_L)
      15   13.9   36.6   22.5  188.1 v fanout19400/Y (BUFx2_ASAP7_75t_L)
                   37.7    3.4  191.4 v u_line_engine.u_fabric_reset_sync.sync_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         189.5  189.5   clock network delay (propagated)
                                 -7.2   slack (VIOLATED)

In ``shift`` both trees carry ``scan_clk`` and are not balanced against
each other, so this path from the fabric tree into the core tree has 112
ps of clock skew to cover. The ECO's shift session had left hold at +3.0 ps
or more with its margin of 3 ps, timed on the wires before its own route;
after that route the path read 10.2 ps lower or more. As for setup in run
41, the ECO stage now repairs hold to a margin of 12 ps (``340d40f``).

Run 44
------

Run 44 is ``make gds views THREADS=7 VIEW_JOBS=3`` in the same worktree,
checked out at ``340d40f``, from 19:00. Only the ECO stage's input hash had
changed, so it started from run 43's routed database.

================================ ============= ===============================
stage                            ended         notes
================================ ============= ===============================
ECO, three modes                 19:08         ``fast`` 231 cells (setup
                                               -24.1 to +11.0 ps, hold at the
                                               fast corner 3.6 to 12.0 ps),
                                               ``powersave`` none, ``shift``
                                               367 (hold -1.8 to +12.0 ps)
its route                        20:07         third try: each of the first
                                               two stopped on a pin without
                                               access (DRT-1231), whose net
                                               joined the retry list; 0
                                               violations
final database, GDS, views       20:17
================================ ============= ===============================

Our figures on run 44's final database and its extraction:

================================= ================== ==================
figure                            run 43 (first)     run 44
================================= ================== ==================
``fast`` setup, slow corner       +10.5 ps           +10.7 ps
``powersave`` setup, slow corner  +17.4 ps           +19.9 ps
hold, fast corner, ``fast``       +3.6 ps            +10.3 ps
hold, fast corner, ``shift``      -7.2 ps            +1.7 ps
cells (taps, fill, macros apart)  --                 75,308
SLVT                              --                 3.35% (2,524)
wire                              --                 862,171 um
================================= ================== ==================

The worst hold path in ``shift`` is still the one that failed in run 43,
and again it reads about 10 ps lower than in the ECO's session (+12.0 ps
there, +1.7 ps here). We have not found why this path moves by so much.
Every other endpoint in ``shift`` is at +11.2 ps or more.

.. code-block:: text

   clock fast slow core: 10698 sinks, switch 80.3 ps, tree 218.3 to 260.9 ps, insertion 341.2 ps, skew 42.6 ps (extracted, 6_final.spef)
   clock powersave slow core: 10698 sinks, switch 80.9 ps, tree 218.3 to 260.9 ps, insertion 341.8 ps, skew 42.6 ps (extracted, 6_final.spef)
   clock fast fast core: 10698 sinks, switch 49.3 ps, tree 154.2 to 193.2 ps, insertion 242.5 ps, skew 39.0 ps (extracted, 6_final.spef)
   clock fast slow fabric: 738 sinks, switch 41.4 ps, tree 91.1 to 110.3 ps, insertion 151.7 ps, skew 19.3 ps (extracted, 6_final.spef)
   clock report: PASS

With release 1.0's tree window (``CLOCK_MACRO_WINDOW``) the clock report
also passes, so all 16 SRAM clock pins are inside it at both corners on
the final database. The ECO moved no register for the tree split, since
no register came within 5 ps of 265 ps.

Our checks on run 44's final database, run from the worktree of
``340d40f``: the scan shift passed through all 16 chains in 789 shift
cycles (15 chains of 706 or 707 core flops, the fabric chain of 725), the
spare report passed its 133 checks (2,061 spares, worst site 14.07 um from
a spare), and the SLVT share, four-state run, clock switch bench, both
register access crossing benches, the rate probe on the final netlist and
the floorplan check passed.

The LEF abstract is byte for byte release 1.3's.

Sign-off of run 44
------------------

``signoff run signoff/hsb.toml --record -j 8`` in the project checkout at
``8be85b5`` (run 44's views and digest committed), on run 44's build, from
20:38 to 21:16. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        63 of 63 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2145 s
   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, antenna, levels, record

================================= ============================================
figure                            sign-off, run 44
================================= ============================================
setup, slow corner                +10.7 ps (``fast``), +19.9 ps (``powersave``)
hold                              +1.7 ps (``shift``, fast corner), +10.3 ps
                                  (``fast``, ``powersave``), +19.4 ps at the
                                  typical corner
clock slew, typical corner        46.99 ps
slew                              worst 287.3 ps at the slow corner
static IR drop                    1.21% ``VDD``, 1.41% ``VSS``
power on the hit window           66.88 mW (clock tree 8.44, leakage 1.98)
DRC                               0 judged markers, 185,762 in rules that
                                  stock blocks break too (118 of 588 windows)
coverage, mutants                 99.8% lines, 99.5% branches; 30 of 30, 19
                                  of 20 (109, the walk owner load, survives)
equivalence                       6 of 35,783 compare points on 20,000 random
                                  cycles (the low address bits of the slave's
                                  held address phase and access words, the
                                  walk owner)
================================= ============================================

Not run on run 44: ``signoff run --release``, ``make signoff`` and a second
build. Run 44 is therefore not a numbered release.
