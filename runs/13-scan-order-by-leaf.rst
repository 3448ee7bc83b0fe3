Run 13: scan chains ordered by leaf after the tree
==================================================

Run 13 is run 12 with the chains stitched again once the tree is built
(``flow/restitch.tcl``, commit ``2a9b205``). Synthesis, floorplan, grid and
placement are run 12's (their inputs are unchanged). The tree and its
repairs ran on 8 threads, the global route on 14.

Tree and repairs
----------------

The tree is the same as run 12's (4,421 core registers on 222 leaves, 645
clock gates after cloning). The stitch moved 11,138 scan inputs and left
1,497 hops between leaves, against 7,899::

   scan chain  0:  697 registers on 161 leaves, 161 hops between leaves
   ...
   scan chain 15:  684 registers on  35 leaves,  34 hops between leaves
   scan chains: 2 idle buffers removed

The hold repairs after the tree, one session a mode with a 10 ps margin on
placement estimates:

==================== ==================== ====================
mode                 run 12               run 13
==================== ==================== ====================
``shift``            3,652 endpoints,     1,393 endpoints,
                     7,448 buffers        4,196 buffers
``powersave``        172, 256             168, 250
``fast``             1, 1                 0, 0
cells after repairs  75,967 (10,683 um2)  72,711 (10,446 um2)
==================== ==================== ====================

``shift`` holds most of them, since there ``scan_en`` is left free and the
shift paths from chain to chain are timed. Setup after the repairs is
+0.1 ps in ``fast`` and +0.6 ps in ``powersave`` at the slow corner, hold
+10.0 ps at the fast corner in every mode. The clock report on the
placement estimate is run 12's (switch 82.5 ps, tree 206.4 to 287.1 ps,
skew 80.7 ps at the slow corner), since the order of the chains does not
touch the tree.

Global route
------------

No overflow, with 982,729 um of wire, 30,897 um more than run 12. The
order of the chains is the only change. It takes each chain's leaves in the
order in which placement's serpentine first reached them, so a chain can
run back to a leaf far behind it; we have not measured the scan nets' share
of the growth. Ordering the leaves by distance is the next step::

   M5              790210        200857           25.42%             0 /  0 /  0
   M6              688784        233443           33.89%             0 /  0 /  0
   M7              608902         72580           11.92%             0 /  0 /  0
   Total          4676306       1424327           30.46%             0 /  0 /  0

The slew repair inserted 427 buffers in 214 nets and resized 111 cells,
and setup repair started at -30.7 ps on 1,817 endpoints (run 12: -34.7 ps
on 1,845). The setup repair ended within about 20 minutes, and the hold repair with
its 25 ps margin was still running 20 minutes later, when this record was
written. Detailed routing, the ECO, extraction and sign-off of run 13 are
still to come.
