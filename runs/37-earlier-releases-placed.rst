Run 37: releases 1.0 and 1.1 placed again
=========================================

Run 37 checks that the two earlier releases still build from their own
checkouts on the current machine. It is ``make place THREADS=1`` in a new
worktree of commit ``84fa7f4`` (release 1.1, tag ``v1.1``) from 13:04 to
13:19, and then in a new worktree of commit ``6dc88be`` (release 1.0, tag
``v1.0``) from 13:19 to 13:34, each with ``build/`` a link to an empty
folder. Both ran beside the builds of runs 35 and 36 on the one core those
left free.

=========================== ================== ==================
placement report, ``fast``  release 1.1        release 1.0
=========================== ================== ==================
cells (taps, macros apart)  67,208             67,327
cell area                   9,853 um2          9,838 um2
setup WNS, slow corner      +0.8 ps            +1.3 ps
setup TNS                   0                  0
=========================== ================== ==================

Each equals what its own build recorded at placement: for release 1.1,
run 20's 67,208 cells, 9,853 um2 and +0.8 ps, which run 24 repeated (67,208
cells); for release 1.0, run 18's 67,327 cells and 9,838 um2 and the
run table's +1.3 ps for that grid (run 12). Those builds ran at 14 threads;
the placement figures are the same at one. Only these report figures were
compared, not the placed databases.

Not done
--------

* Neither release was built past placement here. Their later stages were
  built by runs 24 and 25 (release 1.1) and 17 and 18 (release 1.0).
