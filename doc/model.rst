Issoudun-HSB protocol models
============================

The cache keeps its own ordering and replay rules between the hit pipeline,
the line engine and the AXI side, so we check them in two Murphi models before
the cache RTL settles. Both are explicit-state models at the smallest size at
which requests collide. ``make model`` generates each verifier with rumur,
compiles it and runs it, and fails on any error, deadlock or time-out. It is
not part of CI.

* ``model/line_protocol.m`` follows a line through the pipeline, the MSHRs,
  the victim selector, the FIFOs, the fabric side and the memory controller,
  written as messages. A message that the receiving state does not expect is
  an error.
* ``model/hit_pipeline.m`` steps the hit pipeline one core cycle per rule,
  with its tag arrays, saved lookup, banks, write buffers, bypass and output
  queue.

Data is tracked as freshness. Every copy of a word carries one bit that says
whether it equals the last value combined into that word, and a combine clears
the bit in every other copy. This is a version counter that cannot wrap, and
a read that should see the latest value checks the bit.

Line protocol model
-------------------

The core side holds the tags, the bank word of each way, one beat at S2 and
one combine in flight, the scheduler register, two MSHRs and the read and
write order of their bursts. The fabric side takes commands, issues AR and AW,
sends W beats from the writeback FIFO and pushes R beats and write responses
back. The memory controller serves reads in request order and writes beat by
beat, so a read and a write of one line may pass each other there.

The environment sends beats, PREFETCH and RELEASE at any time the ports are
open, and pulses either reset at any time. A core reset clears the pipeline,
tags, MSHRs and process state, a fabric reset drops every burst at the fabric
side and at the memory controller. Synchronized levels reach the other side
after any delay.

Checks:

* ownership: a line is visible in at most one way and filled by at most one
  MSHR, two MSHRs never hold one way, a way with a combine in flight is never
  evicted, and after RELEASE no line of the process stays visible or is filled
  without being dropped
* data: a combine of a line with defined soft values reads the current value
* order: every fill beat, W beat and write response belongs to the burst that
  its queue position says, and memory never serves a read of a line while a
  write of that line is outstanding
* deadlock: once requests and resets stop, no state short of quiescence
  (nothing held, MSHRs free, no flush, fabric running) is left without a step,
  and the checker reports such a state as a deadlock

Left out:

* One process owns all three lines, so RELEASE releases every line. The
  filter by process, DEADLINE and the deadline order of victims are left out,
  and the victim is any eligible way once no invalid way is eligible.
* One set, so the walk is one step and is never interleaved with traffic
  between sets. Two ways and two MSHRs instead of four.
* A line is one word moved in two AXI beats. FIFO depths are 2 commands, 2
  writeback beats, 4 fill beats and 2 responses. Gray pointers are replaced by
  two flags per FIFO that say whether each pointer is at its cleared value.
* The fabric side finishes the W beats of one burst before it takes the next
  command. Read entries of the response FIFO and AXI error responses are left
  out, so a fill ends on its last beat.
* Rate changes, AHB and core register accesses are left out, and the 64-cycle
  tag invalidation after a core reset is one step.
* Livelock is not checked by ``make model``. With a liveness property added
  (from every state with requests stopped a quiescent state is reachable) the
  same model passed in 720 s, which is past the five minutes allowed.

Hit pipeline model
------------------

One rule is one core cycle. It moves S0 to S7, the 2-entry skid, the 2-entry
write buffer of each bank and the 8-entry output queue, arbitrates each bank,
compares tags or reuses the saved lookup, and steps a line engine with one
MSHR. The MSHR takes a demand miss from S2 or a prefetch of any line not
cached. It picks a victim that the rule of *Issoudun-HSB plan*, section Misses
and victims, allows (an invalid way first, then any), reads the victim's words
in free bank cycles, waits any number of cycles for the fill, writes the words
in free bank cycles and then writes the tag, in a cycle in which no beat at
S1 or S2 reads the tags or in the cycle after it has waited for one, as the
RTL's tag port does. Fill data is current, which the
line protocol model checks.

All inputs free at once did not finish in five minutes, so the start state
picks one of three input regimes:

* one line, both words, any gaps between beats, decoder always ready
* one line, both words, a beat whenever ``dm_ready`` is high, decoder stalls
* two lines, one word, gaps and decoder stalls

Checks, named by the findings of *Issoudun-HSB design review*:

* R2: a beat taken at ``dm_`` always finds S0 or a skid entry, and the output
  queue never overflows
* R3: every combine at S5 sees the current value of its word, and every
  writeback read sees the current value
* R4: a write buffer never overflows
* R5: a beat that reads its bank holds the tag of its way and the way is not
  busy, and no line is filled into a second way

Left out:

* No run has two lines and two words at once.
* Two banks and one set instead of eight and 64.
* Base lookup, illegal processes, initial beats and RELEASE, whose walk starts
  only with the pipeline empty.
* The idle cycles that the interface states for two beats of one word back to
  back are not taken. S5 forwards from S6 instead.

Results
-------

Both runs are from ``make model`` with 4 threads.

============== ================================================ =========== ======= ========
model          size                                             states      time    result
============== ================================================ =========== ======= ========
line_protocol  1 set, 2 ways, 3 lines, 2 MSHRs, 2 AXI beats      8,148,324   116 s   no error
hit_pipeline   1 set, 2 ways, 2 banks, 3 lines, 3 input regimes 7,250,013   139 s   no error
============== ================================================ =========== ======= ========

Each check was seen to fail on a copy of the model with one rule taken out,
built under ``build/model/bad``. The first and third rows ran through
``make model`` in a copy of the tree, which stopped with an error. The states
are those explored when the error was found, which varies a little from run
to run with 4 threads. The copies are not kept. The pipeline rows are from
the model before beats went ahead of the tag write at the tag port. With that
priority, a copy without the replay of the S2 beat on a tag write stopped
with "line filled into a second way" after 3,058 states, and the other
pipeline rows were not run again.

========= ================================================= ======================================= ===========
model     rule taken out                                    error reported                          states
========= ================================================= ======================================= ===========
line      fill waits for the write response of its line     fill overtakes a writeback of its line  87,733
line      lost fabric restarts the flush                    deadlock                                110
pipeline  late write captured into S5                       combine read a stale word               73,732
pipeline  full write buffer wins over the S3 read           write buffer overflow                   96,522
pipeline  hold and skid terms of ``dm_ready``               dm beat lost                            1,509
pipeline  replay of S1 and S2 on a tag write                line filled into a second way           8,075
pipeline  busy mask on the S2 compare                       beat uses stale tag data                2,984,495
pipeline  both discards of the saved lookup                 beat uses stale tag data                3,376,044
========= ================================================= ======================================= ===========

Five planned rules turned out to be margin: the model passes with each of
them taken out alone. They stay in the plan, and a change to any of them is
checked with the model again. The second skid entry is never used, since the
state count does not change without it.

=========================================================== ===========
rule taken out alone                                        states
=========================================================== ===========
second skid entry                                           6,453,469
hold term of ``dm_ready``                                   5,732,643
S1 and S2 exclusion in the victim rule                      6,503,765
discard of the saved lookup on a tag write                  6,360,249
discard of the saved lookup on a victim choice              5,455,161
=========================================================== ===========

Findings
--------

Each counterexample below is a directed case in ``tests/cases``. The rule in
the third column is what the model now assumes, and the RTL must follow it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 40 18

   * - counterexample
     - model
     - rule
     - case
   * - A core reset right after a flush handshake sees the old ``flush_ack``
       still high, clears its FIFO sides at once and lowers ``flush_req``. The
       fabric side, already running again, sees the short request late,
       clears its side while the core pushes commands, and reads phantom
       entries.
     - line
     - Neither domain reset touches the flush handshake. A core reset only
       asks for a flush, which starts when the handshake in progress has
       ended. ``flush_req`` therefore has no reset value of 1 from a core
       reset. The handshake registers, like the FIFO pointers, are reset only
       at power-up, when both resets are asserted together.
     - ``model_core_reset_after_flush.txt``
   * - A fabric reset right after the fabric side has acknowledged a flush
       loses its phase. Its synchronized ``flush_req`` still shows 1, so it
       flushes again and clears its side while the core, done with the
       handshake, writes commands.
     - line
     - A fabric reset keeps ``flush_ack`` and the fabric side's phase. It only
       drops the bursts, stops the fabric side from taking commands and lowers
       ``fabric_ready``, until the next flush ends.
     - ``model_fabric_reset_twice.txt``
   * - After a core reset the core side takes an R beat that was pushed before
       the reset and finds no fill open.
     - line
     - After a core reset the core uses no FIFO side until the flush that
       follows the reset has ended.
     - ``model_core_reset_mid_fill.txt``
   * - A victim is chosen and not yet read out. A beat of the victim's line
       misses, and its fill is issued before the writeback is pushed, so the
       read reaches memory ahead of the write.
     - line
     - No fill of a line is issued from the moment the line is chosen as a
       victim until the write response of its writeback.
     - ``model_fill_after_victim_choice.txt``, ``model_fill_before_write_response.txt``
   * - RELEASE walks while a victim of the process waits in an MSHR. A fabric
       reset then frees the MSHR, and the line comes back valid after
       ``release_done``.
     - line
     - The walk also invalidates the process's tags in ways held by an MSHR,
       and an MSHR whose victim is invalidated before its writeback drops it.
     - ``model_release_victim_lost.txt``
   * - RELEASE walks while a beat of the process waits at S2 on its fill. The
       fill is dropped, the beat misses again and fills the line after
       ``release_done``.
     - line
     - RELEASE holds ``dm_ready`` and walks only once every beat taken before
       it has combined, misses included.
     - ``model_release_behind_miss.txt``
   * - A fabric reset frees an MSHR whose fill had started, and the way comes
       back with the old victim's tag over the new line's words.
     - line
     - On a lost fabric the core invalidates every way held by an MSHR that
       has read out or dropped its victim, and frees every MSHR. A victim not
       yet read out stays valid.
     - ``model_fabric_reset_during_fill.txt``
   * - After a fabric reset with no traffic, nothing restarts the fabric side
       when the core does not watch ``fabric_ready``.
     - line
     - The core starts a flush whenever it is between flushes and sees
       ``fabric_ready`` low.
     - ``model_fabric_reset_idle.txt``
   * - Beats behind a miss that leave S2 back to back read a word in the cycle
       before an older combine of that word lands, and the older combine has
       left S7 by the time they reach S5.
     - pipeline
     - The combine write that lands on the word in the cycle after the read
       replaces the read data on its way into S5. A write one cycle later is
       still in S7 or the write buffer while the beat is in S5, so the two
       cycles of the plan need one captured write.
     - ``model_bypass_late_write.hex``
   * - S3 reads and S7 writes meet in one bank three cycles running.
     - pipeline
     - The full buffer's write wins and holds S0 to S3, as planned.
     - ``model_write_buffer_full.hex``
   * - Without its hold and skid terms ``dm_ready`` stays high through a miss,
       and the third beat behind it finds no register.
     - pipeline
     - As planned. The model also passes with one skid entry, and with the
       hold term left out, because the skid term is taken after the edge. We
       keep two entries, so that the hold term may come from a register.
     - ``model_skid_miss_hold.hex``
   * - A beat of a line being prefetched compares before the tag write, keeps
       its miss, and fills the line into a second way.
     - pipeline
     - A tag write replays the S2 beat of its set, as planned.
     - ``model_tag_replay.txt``
   * - A beat compares in the cycle after its way is chosen as a victim and
       combines into the way being refilled.
     - pipeline
     - The S2 compare masks busy ways, as planned. The S1 and S2 exclusion in
       the victim rule is then not needed for correctness and only saves
       those beats a wait.
     - ``model_victim_busy.txt``
   * - Beats of one line reuse a saved hit after its way was chosen as a
       victim and refilled.
     - pipeline
     - Either discard of the saved lookup is enough. We keep both, as planned.
     - ``model_saved_lookup.txt``

Decisions
---------

* A lookup never hits a way held by an MSHR. The victim's tag stays until the
  fill writes the new tag, so each miss costs one tag write.
* ``fabric_ready`` rises with ``flush_ack`` and falls only on a fabric reset.
  The model carries the two as one crossing. With two synchronizers the core
  can see ``flush_ack`` high one cycle before ``fabric_ready``, but it looks at
  ``fabric_ready`` only after ``flush_ack`` has fallen again, a full round trip
  later.
* ``dm_ready`` is computed from the holds of the current cycle and from the
  skid, S0 to S5 and output queue contents after the edge. A ready taken from
  registered contents alone was not modelled.
