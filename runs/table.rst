Run table
=========

Timing is at the slow corner with 5% OCV. WNS and TNS are in ``fast`` unless
noted. Cells exclude taps, endcaps and macros.

=== ======================== ============= ========== ======= ========= ========== ===== ====== =============
run stage reached            NUM_PROCESSES WNS (ps)   TNS     hold      overflow   DRC   cells  cell area um2
=== ======================== ============= ========== ======= ========= ========== ===== ====== =============
01  placement (trial)        64            +3.0       0       not run   not run    --    69,558 10,415
01  placement (trial)        48            +11.3      0       not run   not run    --    66,312 9,864
02  placement                48            +11.3      0       not run   not run    --    66,312 9,864
03  clock tree, repairs      48            +0.2       0       +10.0     not run    --    73,529 10,598
04  global route, no repair  48            -79.3      -6,719  -29.0     0          --    72,646 10,534
04  global route, repaired   48            -0.2       -0.2    +1.7      0          --    73,762 10,620
06  placement (current RTL)  48            +12.2      0       not run   not run    --    66,573 9,914
07  detailed route           48            not run    --      not run   0          0 (1) 73,762 10,620
08  final (SPEF name clash)  48            invalid    --      invalid   0          0 (1) 73,762 10,620
09  global route (run 06)    48            +19.3      0       +5.0      0          --    74,909 10,752
09  detailed route, stopped  48            not run    --      not run   0          271   74,909 10,752
10  global route, repaired   48            +20.1      0       +4.9      0          --    74,921 10,750
10  final, no ECO            48            -5.9       -40.8   -16.6     0          0 (1) 74,921 10,750
11  placement (frozen RTL)   48            +5.0       0       not run   not run    --    66,372 9,852
11  global route, repaired   48            -1.4       -1.6    +5.0      0          --    75,102 10,712
12  placement (new grid)     48            +1.3       0       not run   not run    --    67,327 9,838
12  clock tree, repairs      48            +0.1       0       +9.2      not run    --    75,967 10,683
12  global route, no repair  48            -31.3      -4,396  -6.1      0          --    75,967 10,683
13  clock tree, repairs      48            +0.1       0       +10.0     not run    --    72,711 10,446
14  global route, repaired   48            +25.4      0       +9.9      0          --    73,266 10,562
14  final, after ECO         48            +0.6       0       +4.3      0          0     73,278 10,562
15  clock tree, repairs      48            +0.2       0       +10.0     not run    --    71,793 10,476
15  global route, repaired   48            +30.1      0       +10.0     0          --    72,382 10,598
16  detailed route, stopped  48            not run    --      not run   0          0 (1) 72,382 10,598
17  global route, repaired   48            +30.1      0       +10.0     0          --    72,382 10,598
17  final, after ECO         48            +3.3       0       +3.4      0          0     72,406 10,600
18  final, after ECO (1.0)   48            +3.3       0       +3.4      0          0     72,406 10,600
20  placement (gates)        48            +0.8       0       not run   not run    --    67,208 9,853
20  clock tree, repairs      48            0.0        0       -0.4 (2)  not run    --    --     --
20  global route, repaired   48            +30.4      0       +10.0     0          --    72,183 --
20  detailed route, stop (3) 48            not run    --      not run   0          36    --     --
21  clock tree, trimmed      48            -0.3       -1.3    +3.6 (2)  not run    --    --     --
22  final, after ECO         48            +1.7       0       +3.4      0          0     72,093 --
23  final, after ECO         48            +1.7       0       +3.4      0          0     72,097 --
24  final, after ECO (1.1)   48            +1.7       0       +3.4      0          0     72,097 --
25  final, after ECO (1.1)   48            +1.7       0       +3.4      0          0     72,097 --
26  placement (spares)       48            +0.2       0       not run   not run    --    69,320 10,123
26  clock tree, repairs      48            +0.4       0       +2.9 (2)  not run    --    --     --
27  global route, repaired   48            +22.8      0       +10.1     0          --    --     --
27  final, after ECO         48            +2.3       0       +3.2      0          0     74,154 10,806
28  metal-only trial (27)    48            +2.3       0       +3.2      --         0     74,154 10,806
30  global route, repaired   48            +4.8       0       +7.2      0          --    --     --
30  detailed route, ECO (4)  48            +0.5       0       +3.0      0          0     --     --
31  global route (run 30)    48            +23.5      0       +10.0     0          --    --     --
32  final, after ECO         48            +0.7       0       +3.2      0          0     74,224 10,806
33  final, after ECO         48            +0.7       0       +3.2      0          0     74,224 10,806
34  metal-only trial (33)    48            +0.7       0       +3.2      --         0     74,224 10,806
35  final, after ECO (1.2)   48            +0.7       0       +3.2      0          0     74,224 10,806
36  final, after ECO (1.2)   48            +0.7       0       +3.2      0          0     74,224 10,806
37  placement (1.1)          48            +0.8       0       not run   not run    --    67,208 9,853
37  placement (1.0)          48            +1.3       0       not run   not run    --    67,327 9,838
38  reading of run 32        48            --         --      --        --         --    --     --
39  RTL simulations          48            --         --      --        --         --    --     --
40  placement                48            -0.2       -0.6    not run   not run    --    69,800 10,128
40  final, after ECO 2       48            -2.9 (fab) -11.4   +4.1      0          0     74,463 10,798
41  final, ECO margin (40)   48            +11.0      0       +4.1      0          0     74,463 10,798
42  final, second build      48            +11.0      0       +4.1      0          0     74,463 10,798
43  placement                48            +0.2       0       not run   not run    --    69,759 10,161
43  global route, repaired   48            +17.5      0       +10.0     0          --    --     --
43  final, after ECO         48            +10.5      0       -7.2 (2)  0          0     --     --
44  final, ECO hold margin   48            +10.7      0       +1.7 (2)  0          0     75,308 10,913
45  placement                48            -0.4       -0.4    not run   not run    --    69,537 10,147
45  global route, repaired   48            +14.4      0       +10.0     0          --    --     --
45  detailed route, stop (5) 48            not run    --      not run   0          1     --     --
46  placement                48            -0.4       -0.4    not run   not run    --    69,537 10,147
46  global route, repaired   48            +14.4      0       +10.0     0          --    --     --
46  detailed route (6)       48            not run    --      not run   0          1     --     --
46  ECO modes, stop (4)      48            +10.2      0       +12.0     0          --    --     --
47  global route, repaired   48            +14.4      0       +10.0     0          --    --     --
=== ======================== ============= ========== ======= ========= ========== ===== ====== =============

(1) router violations after the last pass; the kit's DRC deck has not run.
(2) hold in ``shift``, one endpoint in runs 20 and 43.
(3) router violations at the iteration reached when the run stopped.
(4) the ECO's own figures before its route; the run stopped in that route.
(5) one violation left from the 20th iteration on; the route had not ended
    when its record was written (runs/45).
(6) 21 iterations by ``-droute_end_iter 21``; one M4 spacing marker
    between a signal net and ``VDD`` (see its record).

Run 14's and run 17's DRC figures are sign-off's runs of the kit's deck
(118 of the die's 588 windows): no marker outside the rules that stock
blocks break too.

Hold in runs 09 to 11 is the worst of both corners, which is the fast one.
Run 10's final figures are on extracted parasitics. Run 17's final row is
sign-off's, on extracted parasitics: the first run from a clean checkout
through ``make signoff``, and the first that sign-off passes.

Run 18 is release 1.0: ``make signoff`` from a clean checkout of the
release commit ``6dc88be``. It repeated run 17 exactly (same netlist, GDS
equal but for header dates, 125 of sign-off's 126 figures equal, the other
a run time).

Run 23 repeats run 22 up to the routed database and adds the ECO's split
of the test enable net that run 22 left over the slew limit; its sign-off
passes (see its record). Run 24 is release 1.1: ``make signoff`` from a
clean checkout of ``84fa7f4``. It repeated run 23 (same netlist, SPEF equal
but for its date line, 125 of sign-off's 126 figures equal, the other a run
time). Run 25 built ``84fa7f4`` again, in a new session with an empty
build folder. Its ten views are equal to the committed ones, and its
report gives every recorded figure of run 24 again (see its record).

Run 26 tries the spare cells of release 1.2 on copies of release 1.1's
databases and in a development build up to the tree (see its record).
Run 27 is the first build with them. Sign-off passed every check but
``record`` (the spares' cell area), and our clock report found the core
insertion 0.3 ps over the specification's 350 ps (see its record).
Run 28 routes a metal-only change onto a spare buffer on run 27's final
database, three nets rerouted and every other net held (see its record).
Run 30 builds the fixes for run 27's insertion and was stopped in the
ECO's route; the insertion before the ECO is as run 27's (see its record).
Run 31 routes run 30's tree globally with the upper clock nets on M6 and M7
only (see its record). Runs 32 and 33 build the release 1.2 candidate twice
from clean checkouts of one commit, with equal digests (see their record).
Run 34 routes a metal-only change on run 33's final database; its first
pick of a spare left a short with a held net (see its record).
Run 35 is release 1.2: ``make signoff`` from a clean checkout of the
release commit ``cf2273a`` and ``--release`` on its build; run 36 built the
same commit beside it with the same instance digest. Both repeat run 32
(see their records). Run 37 places releases 1.1 and 1.0 again from their
own checkouts. Run 38 builds nothing: it reads run 32's databases for the
cause of the gap between the core insertion at global route and after
extraction (see its record).
Runs 46 and 47 lay out the rate handshake repair again from synthesis at
7 and 8 threads; both repeat run 45 up to global route, run 47 was stopped
in its detailed route, and run 46 in its ECO route (see their record).
Run 43 lays out the register access repair from synthesis and missed hold
in ``shift`` by 7.2 ps on one endpoint; run 44 takes its routed database
through the ECO stage with a hold margin of 12 ps. Their figures are our
final extraction's; a dash is a figure that was not read (see their
record).

Runs 20 and 21 judge release 1.1's clock gates and tree trim before
routing (see their record). Both were stopped when their machine was shut
down; a dash is a figure that was not read before that.

Run 16 was stopped in the ECO stage when its machine was shut down. Up to
there it repeated run 15 exactly, as run 17 did.

Run 12's global route row is a side session without repairs; its own
repairs did not finish (see its record).

Runs 03, 04, 07 and 08 start from run 02's placement, made before the flush
handshake fix in the line engine and the AXI master. Run 06 places the RTL
with that fix (CI's ``make place`` on a clean checkout): ``powersave`` WNS is
+107.8 ps and the utilization of the L 53.2%.
