Issoudun-HSB design review
==========================

The plan was reviewed twice against the requirements, by readers who had no
part in it. The first round followed ordinary operation, limits and mode
changes, and budgets. The second worked concrete traffic through the rate
change, the tag lookup, process reuse and both resets. Each row below is a
case that failed on the plan as it stood, with its fix and the test or run
that covers it. Bench runs are named by their plusargs. Every bench run
below passed on the frozen RTL and on run 17's final netlist in run 17's
sign-off, the database that sign-off passes (bench 18 of 18, gate-level 24
of 24, runs/17).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The decoder holds ``dec_ready`` high for two cycles. A registered ready
       makes the block send beat A twice, or only every other cycle. The same
       holds for AW, W and AR, where a repeated W beat shifts a line.
     - high
     - The five ready inputs load their output register directly, with about
       490 ps inside the block in fast mode.
     - ``test=ready_toggle``; ``hit_llrs_per_cycle`` of ``test=workload``
   * - R2
     - A miss at S2 holds S1 and S0 while the registered ``dm_ready`` is still
       high, so the next beat has no register and is overwritten.
     - high
     - 2-entry skid at S0. ``dm_ready`` is high only with S0 to S2 free, the
       skid empty and credits for every beat in flight.
     - ``test=miss_hold``; hit pipeline model
   * - R3
     - Offsets 0, 1, 2, 0. The fourth beat reads the bank before the first
       beat's write lands and finds it in no stage that the bypass reads.
     - high
     - Forward every combine younger than the read, including the bank writes
       of the two cycles after it, as the companded word.
     - ``test=same_word`` (distances 1 to 6); hit pipeline model
   * - R4
     - Six beats of a window in one bank. Reads win, two writes fill the
       buffer and the third is lost.
     - high
     - A full buffer's write wins and the S3 read of that bank holds S0 to S3
       for one cycle.
     - ``test=same_word`` (crowded bank, ``crowded_llrs_per_cycle``); hit
       pipeline model
   * - R5
     - A beat waits at S1 with old tag data while a miss of the same set
       evicts and refills the way it will hit.
     - high
     - A tag write replays S1 and S2 beats of that set. A way matched at S1 or
       S2 is not eligible, and a chosen way is busy before the next compare.
     - ``test=miss_hold``; ``test=model_cases``; hit pipeline and line models
   * - R6
     - An asynchronously reset switch cuts a ``core_clk`` pulse to 12 ps when
       ``core_rst_n`` falls just after a ``clk_lo`` edge.
     - high
     - Leg flops have no reset. Reset moves only the select request, and the
       legs follow the disable-then-enable sequence.
     - clock switch bench; four-state run
   * - R7
     - A fabric reset alone leaves a write burst half sent and a read open at
       a memory controller that was not reset.
     - high
     - ``fab_rst_n`` is asserted together with the link partners' reset.
     - ``test=reset_fab``
   * - R8
     - After a core reset the ports open before the tags are cleared and the
       fabric side is flushed.
     - high
     - Ports stay closed until the invalidation and the flush handshake end,
       shown by ``core_ready``.
     - ``test=reset_core``
   * - R9
     - Clock gates enabled only by write strobes never pass the synchronous
       reset, so the process table stays unknown.
     - medium
     - Every clock gate is forced on while its domain is in reset.
     - four-state run
   * - R10
     - The 84 um banks leave a strip of about 12 um in each 96 um leg.
     - medium
     - The strip is a routing channel under a placement blockage, open only
       towards the elbow.
     - floorplan check in CI; tap rule of the early sign-off run
   * - R11
     - About 405 ps of insertion delay with LVT clock cells, against 350 ps.
     - high
     - At most 85 ps in the switch and 265 ps in the tree (first 80 and
       270, moved when the port buffers joined the switch part), SLVT clock
       cells, clock ports at the elbow, clock wires estimated on M5, and
       resistance-aware layer assignment in global routing.
     - skew and insertion script on the routed database: 343.4 ps (switch
       82.2, tree up to 261.2) and 67.8 ps of skew at the slow corner in
       run 17, which pass
   * - R12
     - Stage budgets left out skew and OCV, and S5 came to about 705 ps.
     - medium
     - Budgets are stated after skew and OCV (773 ps), and the bypass match
       moved to S4.
     - placed timing run, worst path per stage in the run table
   * - R13
     - Hold buffers at 1,408 macro inputs, port buffers and the tree add
       6,000 to 8,300 cells beyond synthesis.
     - medium
     - 10,000 cells are carried, and ``NUM_PROCESSES`` is set by trial
       synthesis.
     - cell counts at synthesis and placement in the run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Software moves the block to ``clk_lo`` while the dematcher still sends
       on ``clk_hi``, so about a third of the beats are lost. A core reset in
       power-save mode opens the ports on ``clk_hi`` and beats are taken twice.
     - high
     - ``core_rate`` output and ``dm_rate``, ``dec_rate``, ``sch_rate`` inputs.
       The ports stay closed until all three report the block's rate, and a
       core reset restores RATE before the ports open.
     - ``test=review2``; ``test=rate``
   * - S2
     - A saved tag lookup survives a pause in which a prefetch evicts its
       line, and the next beat of the line combines into another line.
     - high
     - The saved lookup is dropped when a way of its set is chosen or a tag of
       the set is written.
     - ``test=review2``; hit pipeline model
   * - S3
     - A released process leaves lines of its buffer in the cache. The next
       owner of that memory hits them, and they are later dropped as lines of
       an inactive process.
     - high
     - RELEASE walks the sets and invalidates the process's lines, fills in
       flight included, and reports ``release_done``.
     - ``test=review2``; ``test=sched``; ``test=model_cases``; line model
   * - S4
     - An initial transmission arrives before its DEADLINE message. Its lines
       belong to an inactive process and are dropped on the next miss.
     - high
     - An accepted initial beat marks its process active. RELEASE must
       precede the next initial transmission.
     - ``test=review2``
   * - S5
     - A core reset clears the write pointer of an idle FIFO but not the
       running read pointer, and the AXI master issues phantom commands.
     - high
     - The FIFO pointers are cleared only in the flush handshake, with the
       other side stopped. After a fabric reset the fabric side stays stopped
       until a flush.
     - ``test=review2``; ``test=reset_core``; line model
   * - S6
     - Two fills with different IDs return interleaved, and the data-only
       fill FIFO cannot tell their words apart.
     - medium
     - Every fill uses ARID 0, so bursts return whole and in order.
     - ``test=review2``; ``test=misses``; line model

Release 1.1 review
------------------

The power recovery of release 1.1 was read once against the plan, before
any of it was built. Each row is a case that failed on the plan as it then
stood.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A bank's clock gate takes the bank's chip enable. In ``fast`` at the
       slow corner, a beat at S3 reading bank 0 sets that enable through the
       S3/S4 address compare and the buffer-full hold, with 17.5 ps to
       ``ce_in`` at first placement, and the gate's enable must arrive a gate
       delay and its setup earlier, about 50 ps short.
     - high
     - The gate's enable is the bank's request decoded from registers only
       (the S3 beat's bank, the write buffer, the S7 write, the fill and
       writeback words), a superset of the chip enable, which stays exact on
       ``ce_in``. An assertion in the bank controller holds the chip enable
       inside the request. The gate stands in the pair channel at the clock
       pin.
     - setup at the gate enables on the tree database of run 20 (+176.1 ps
       at the banks, +5.0 ps at the tag arrays); the bench with the gates in
       the RTL (12 of 12); sign-off of run 23 with the gates in the layout
       (setup in ``fast`` +1.7 ps at the slow corner, bench and gate-level
       simulation passing)
   * - P2
     - A gate added in series at a bank's clock pin. In ``fast`` at the slow
       corner, a one-load gate adds about 50 ps over the leaf buffer at the
       far banks against 6.6 ps of insertion headroom (343.4 of 350 ps), and
       about 22 ps less hold at the fast corner on about 1,100 bank inputs
       against +3.4 ps.
     - high
     - The gate replaces the bank's leaf buffer at the same level. An
       ICGx8DC drives the pin in 33 ps, as the BUFx16f did (an ICGx5 took
       51 ps), and each facing pair has a first-level branch of its own,
       halfway to its driver.
     - the clock report on the tree database of run 20 and on run 23's
       final database: every SRAM clock pin inside release 1.0's window at
       both corners; sign-off's hold at the fast corner, +3.4 ps in run 23
       as in release 1.0. In release 1.2 (run 35) the tree database passes,
       and on the final database the four tag array ways arrive up to
       2.9 ps before the window (a listed miss); hold is +3.2 ps
   * - P3
     - Tree buffers downsized to the slew limit. Core leaves between run 14's
       (68.96 ps slew, 362.0 ps) and run 17's (51.39 ps, 343.4 ps) give about
       352 ps of insertion in ``fast`` at the slow corner, for about 1 mW.
     - medium
     - Insertion and skew stay the sizing rule. Only leaves and branches
       whose sinks are early by more than the added delay are downsized, and
       the trunk stays.
     - the clock report on run 23's final database (core insertion 325.1 ps
       and skew 47.7 ps in ``fast`` at the slow corner, against 343.4 and
       67.8 ps in release 1.0); sign-off's ``clock_power_mw`` on the hit
       window, 11.35 mW for release 1.0 (run 19) and 8.09 mW in run 23
   * - P4
     - Power judged over the whole workload run. About half of the run is
       reset, set-up and prefetch fills, where gated macros idle anyway, so
       with bank gates alone the whole-run figure falls to about 83 mW while
       the sustained hits stay at about 85 mW.
     - medium
     - Power is judged on a window inside the hit phase of the locked run
       (1507 to 3391 ns, from ``scripts/hit_window.sh``), release 1.0 is
       measured again on it, and the whole-run figure is reported beside it.
     - sign-off's power figure on the window for both releases (run 19,
       106.48 mW for release 1.0; run 23, 65.86 mW), with the whole-run
       figure beside it (102.50 mW in run 18, 63.12 mW in run 23)

Release 1.2 review
------------------

The spare cells of release 1.2 were read once against the plan, before the
flow ran with them. Each row is a case that failed on the plan as it then
stood.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A fix builds a line engine status bit from a spare flop on
       ``core_clk`` that is off the chains. In ``shift`` it can be neither
       loaded nor unloaded, so the first use of a spare loses full scan,
       while a scan check that exempts spares by name keeps passing.
     - high
     - The two plain flops of each cluster are scan flops with D tied,
       inserted before stitching and chained like every register, never
       last in a chain. Only the reset flop and the switch spares stay off
       the chains, as synchronizer and switch stages.
     - the scan shift through the 16 chains on run 32's final database and
       our scan check, which names each spare left off the chains and its
       reason; the spare-cell report (every spare scan flop's QN reaches a
       scan input)
   * - E2
     - A change that rewires a dozen spare inputs in one cluster goes
       through the router's repair and the closing ECO route's retry, which
       reroute kept nets, a clock leaf among them. A few ps of arrival
       against +3.4 ps of hold fail a release whose ``frozen`` check
       compares the clock tree's cells, places and sinks but not its wires.
     - high
     - The metal-only route rewires only the changed nets and holds every
       other net as special wiring. It is tried once on release 1.2's final
       database with a change that keeps the function.
     - the trials of run 28 (on run 27's database) and run 34 (on run
       32's, the release candidate's): ``frozen`` with ``base_layers``,
       ``clock_tree``, ``ports``, ``pins`` and ``outline``, the nets
       rerouted, our comparison of every clock net's wires and vias, and
       ``signoff run --only timing``
   * - E3
     - The next release rebuilds release 1.2 on a newer install whose
       platform files legalize a cluster two sites over. ``frozen``
       compares the change with that rebuild and passes, and the metal
       masks are drawn for base layers that are not the released ones.
     - high
     - At release, make writes a listing of every instance (name, master,
       location, orientation, status, fill included) from the final
       database, and a digest of it with the tool versions and the platform
       files' checksums is committed as a view that sign-off's ``rebuilt``
       compares in every later build.
     - ``rebuilt`` on ``views/hsb_instances.txt``; runs 32 and 33, two
       clean builds of one commit, wrote equal digests, and the release
       build of release 1.2 (run 35) and its repeat (run 36) passed
       ``rebuilt`` 11 of 11 against the committed digest and views
   * - E4
     - A bypass term in all 32 S5 lanes, or a bank enable in a pair
       channel. With the clusters pushed out of the lanes, the output queue
       and the channels, the nearest spare is 35 to 40 um away, and the
       detour costs tens of ps against +1.7 ps of setup.
     - medium
     - Clusters stand inside the lanes, the output queue and the pair
       channels (a reduced cluster in the channels), S5's worst slack at
       placement is compared with release 1.1's, and the distance report
       covers every logic site.
     - the spare-cell report (reach from every site, clusters by zone) and
       the placement report's S5 path (runs 26, 27 and 32)
   * - E5
     - A crossing fix at the south edge needs two receiving flops of one
       domain beside a sender of the other, and a fix of the switch
       sequence needs flops on ``clk_hi`` or ``clk_lo``. Moving a clock pin
       to another tree is a clock change that ``frozen`` rejects.
     - medium
     - South-edge clusters and those by the configuration bridge and the
       flush logic carry two ``core_clk`` and two ``fab_clk`` flops, and
       two spare flops hang on each of the ``clk_hi`` and ``clk_lo`` port
       buffer nets, counted against the insertion limit.
     - the spare-cell report by domain and our clock report (spare sinks of
       each tree, the switch spares on each port buffer net, core insertion
       with them) on run 32's final database

Protocol models
---------------

The Murphi models of the line protocol and the hit pipeline were run against
the plan and its second-review fixes. Their counterexamples are rows here,
because they changed the reset behaviour of the flush handshake.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A core reset during the flush handshake clears the core's FIFO sides
       against a fabric side that still reads them.
     - high
     - The handshake registers reset only at power-up. A core reset asks for
       a flush that starts once the handshake in progress ends.
     - line model; ``test=model_cases``
   * - M2
     - A fabric reset just after its acknowledge flushes again on a stale
       request while the core writes commands.
     - high
     - A fabric reset keeps the handshake state and only stops the fabric
       side and lowers ``fabric_ready``.
     - line model; ``test=model_cases``
   * - M3
     - After a core reset the core reads an old fill beat.
     - high
     - The core uses no FIFO until its own flush has ended (already in the
       RTL).
     - line model; ``test=model_cases``
   * - M4
     - A fill of a line chosen as victim reaches memory before the victim's
       writeback.
     - high
     - No fill of a line from its choice as victim until its write response
       (already in the RTL).
     - line model; ``test=model_cases``
   * - M5
     - RELEASE with a victim held in an MSHR, then a fabric reset, makes the
       released line valid again.
     - medium
     - The victim's tag is cleared when it is chosen, and the walk waits for
       the line engine (already in the RTL).
     - line model; ``test=model_cases``
   * - M6
     - A beat waiting at S2 refills its line after ``release_done``.
     - medium
     - The walk starts only when the front end is empty (already in the RTL).
     - line model; ``test=model_cases``
   * - M7
     - A lost fabric hands back a half-filled way under the old tag.
     - high
     - The tag is written only after all eight words, and a lost fill is sent
       again whole (already in the RTL).
     - line model; ``test=model_cases``

Bench additions
---------------

The coverage and mutant runs recorded in run 05 showed a case of each of two
rows above that the bench missed, and ``test=model_cases`` now covers both.

* R5: a beat at S2 that commits in the cycle in which its way is chosen. The
  beat is swept from 0 to 11 cycles behind the PREFETCH that chooses the way,
  and the sweep catches a mutant that lets the beat pass the block.
* S3: a fill in flight when the RELEASE walk passes. The line of a PREFETCH
  that is still being filled is dropped when it lands, and the next beat
  reads it again.
* S3: a RELEASE accepted before its PREFETCH's read has left. The read is
  let out as the walk starts, in the middle of the walk, after
  ``release_done`` and with the next initial beats waiting, and each case
  expects exactly two reads of the line (``test=model_cases``). The
  reference model had flagged this order as an error before, so it was
  untested.
