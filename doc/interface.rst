Issoudun-HSB interface
======================

The HARQ soft-buffer manager ``hsb`` takes one beat of 32 rate-dematched LLRs
per core cycle, adds the soft values stored for the same positions, sends the
sums to the LDPC decoder and writes them back, companded to 4 bits, into a
32 KB cache in front of external memory. This note gives what is seen at the
ports and registers. It is written to verify from: every number that a
testbench needs is here, once.

Conventions
-----------

* Every port is active high unless its name ends in ``_n``.
* A valid/ready channel transfers a beat on a rising edge of its clock where
  both are high. A source never drops valid or changes the payload before the
  transfer.
* An LLR is a 6-bit two's complement number (-32 to 31). A stored soft value is
  a 4-bit code. Element ``i`` (0 to 31) of a beat is ``dm_llr[6*i+5:6*i]``, and
  its code is bits ``[4*i+3:4*i]`` of the 128-bit stored word.
* A byte address in external memory is 32 bits. A line is 128 bytes, so a line
  address is the byte address divided by 128 (25 bits).

Ports
-----

Dematcher (``core_clk``, west edge)

================ ===== ======= ===============================================
port             dir   width   meaning
================ ===== ======= ===============================================
``dm_valid``     in    1       beat offered
``dm_ready``     out   1       registered, block can take the beat
``dm_llr``       in    192     32 LLRs
``dm_process``   in    7       HARQ process id
``dm_offset``    in    20      word index in the process buffer (16 bytes each)
``dm_initial``   in    1       initial transmission, stored value taken as zero
``dm_last``      in    1       last beat of a code block, passed to the decoder
``dm_rate``      in    1       clock the dematcher runs on (0 ``clk_hi``, 1 ``clk_lo``)
================ ===== ======= ===============================================

Decoder (``core_clk``, notch edges)

================ ===== ======= ===============================================
port             dir   width   meaning
================ ===== ======= ===============================================
``dec_valid``    out   1       registered
``dec_ready``    in    1       decoder takes the beat; loads the output register directly
``dec_llr``      out   192     32 combined 6-bit LLRs
``dec_process``  out   7       copied from the beat
``dec_offset``   out   20      copied from the beat
``dec_last``     out   1       copied from the beat
``dec_rate``     in    1       clock the decoder runs on
================ ===== ======= ===============================================

Scheduler (``core_clk``, north edge of the west leg)

================ ===== ======= ===============================================
port             dir   width   meaning
================ ===== ======= ===============================================
``sch_valid``    in    1       message offered
``sch_ready``    out   1       registered
``sch_data``     in    32      message, see below
``sch_rate``     in    1       clock the scheduler runs on
================ ===== ======= ===============================================

AXI4 master (``fab_clk``, south edge). Only the signals below exist. The
memory controller sees fixed attributes: every burst is INCR (``axi_arburst``
and ``axi_awburst`` 1), 16 beats (``axi_arlen``, ``axi_awlen`` 15) of 8 bytes
(``axi_arsize``, ``axi_awsize`` 3), aligned to 128 bytes, and every ID is 0.

=================== ===== ======= ===========================================
port                dir   width   meaning
=================== ===== ======= ===========================================
``axi_awid``        out   2       always 0
``axi_awaddr``      out   32      line address times 128
``axi_awlen``       out   8       15
``axi_awsize``      out   3       3
``axi_awburst``     out   2       1 (INCR)
``axi_awvalid``     out   1
``axi_awready``     in    1       loads the AW register directly
``axi_wdata``       out   64
``axi_wstrb``       out   8       0xFF, or 0x00 while a flush completes a burst
``axi_wlast``       out   1       on the 16th beat
``axi_wvalid``      out   1
``axi_wready``      in    1       loads the W register directly
``axi_bid``         in    2       ignored
``axi_bresp``       in    2       not OKAY sets ``axi_error``
``axi_bvalid``      in    1
``axi_bready``      out   1
``axi_arid``        out   2       always 0
``axi_araddr``      out   32      line address times 128
``axi_arlen``       out   8       15
``axi_arsize``      out   3       3
``axi_arburst``     out   2       1 (INCR)
``axi_arvalid``     out   1
``axi_arready``     in    1       loads the AR register directly
``axi_rid``         in    2       ignored
``axi_rdata``       in    64
``axi_rresp``       in    2       not OKAY sets ``axi_error``; the data is used
``axi_rlast``       in    1
``axi_rvalid``      in    1
``axi_rready``      out   1
=================== ===== ======= ===========================================

AHB-Lite slave (``fab_clk``, south edge)

=================== ===== ======= ===========================================
port                dir   width   meaning
=================== ===== ======= ===========================================
``ahb_hsel``        in    1
``ahb_haddr``       in    12      byte address
``ahb_htrans``      in    2       IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``      in    1
``ahb_hsize``       in    3       2 (word) only, else ERROR
``ahb_hwdata``      in    32
``ahb_hready``      in    1       bus ready; qualifies the address phase
``ahb_hreadyout``   out   1
``ahb_hrdata``      out   32
``ahb_hresp``       out   1       OKAY 0, ERROR 1 (two-cycle response)
``irq``             out   1       level, registered, ``fab_clk``
=================== ===== ======= ===========================================

Clocks, resets, rate and test (south edge, at the elbow)

================ ===== ======= ===============================================
port             dir   width   meaning
================ ===== ======= ===============================================
``clk_hi``       in    1       1.0625 GHz, fast mode
``clk_lo``       in    1       737.28 MHz, power-save mode
``fab_clk``      in    1       800 MHz, AXI4 and AHB-Lite
``scan_clk``     in    1       100 MHz, scan shift only
``core_rst_n``   in    1       core domain reset, asynchronous assertion
``fab_rst_n``    in    1       fabric domain reset, asynchronous assertion
``core_rate``    out   1       registered, ``core_clk``; the rate the block asks the neighbours to run at
``test_mode``    in    1       0 in function
``scan_en``      in    1       0 in function
``scan_in``      in    16      chain inputs
``scan_out``     out   16      chain outputs (0 in the RTL, stitched in layout)
================ ===== ======= ===============================================

Beats and soft values
---------------------

A beat of process ``p`` at word ``offset`` has the byte address
``BASE[p] * 128 + offset * 16`` and the line address ``BASE[p] + offset[19:3]``
(modulo 2^25). The block keeps one 4-bit code for each LLR position of memory.

For every accepted beat, in order of acceptance:

1. ``stored[i]`` is 0 on an initial transmission, else ``EXPAND[code[i]]``,
   where ``code`` is the current word at the beat's byte address.
2. ``sum[i] = saturate(llr[i] + stored[i])`` to -32..31.
3. The decoder receives ``sum`` with the beat's process, offset and last flag.
4. The word at that address becomes ``COMPAND[sum[i] mod 64]`` in each lane.

The current word is what the last accepted beat to that address left, or what
external memory held if no beat has reached it since the line was last filled.
Soft values belong to byte addresses, so two processes with the same BASE
share them.
Beats leave the decoder port in the order they were accepted. The block never
reorders, drops or repeats a beat. A beat with ``dm_process`` at or above
``NUM_PROCESSES`` (register ``NPROC``) is passed through with ``stored`` zero,
touches no memory and sets ``illegal_process``.

An accepted ``dm_initial`` beat marks its process active.

Throughput and latency
----------------------

With ``dec_ready`` held high, a beat that hits in the cache reaches
``dec_valid`` 5 core cycles after the edge that accepted it, so the decoder
takes it on the sixth edge (the decoder allows 7). The rate of hits is
counted from the first to the last beat that leaves in a window with
``dm_valid`` and ``dec_ready`` held high.

* Hits at sequential offsets sustain one beat, 32 LLRs, per core cycle. This
  also holds while fills into other sets run, because a beat that starts a
  new line reads the tags ahead of the line engine.
* Each hit reads and writes the data bank of its own word (``offset[2:0]``),
  and the banks are single-ported. Hits to different words that all use one
  bank sustain one beat in two cycles, and offsets spread over the banks at
  random lose a few cycles.

A beat that misses waits for its line, and the beats behind it wait with it.
When ``dec_ready`` is low, the block holds at most 8 beats for the decoder and
then lowers ``dm_ready``.

Scheduler messages
------------------

``sch_data`` holds ``op`` in [31:30], ``process`` in [29:23] and a payload.

========= ==== ================================================================
op        code action
========= ==== ================================================================
DEADLINE  0    deadline of the process = payload [15:0], process active
PREFETCH  1    fill the line ``BASE[p] + payload[16:0]`` unless it is cached or being filled
RELEASE   2    process inactive, every cached line of the process invalidated without writeback
(none)    3    dropped, sets ``illegal_op``
========= ==== ================================================================

A message for a process at or above ``NUM_PROCESSES`` is dropped and sets
``illegal_process``. The port takes at most one message every two core
cycles. A PREFETCH that finds all four fill slots in use waits for one, and
the messages behind it wait at the port.

RELEASE holds ``sch_ready`` and ``dm_ready`` low while the block walks the 64
sets, and sets ``release_done`` at the end. ``dm_ready`` is already low at
the edge after the one that takes RELEASE, so no beat is taken between a
RELEASE and its walk. The walk starts once the beats and messages taken
before RELEASE have left the front end and the line engine is idle. The walk
itself takes about 130 core cycles, and a miss or writeback under way adds
its memory time to them, with both ports closed. Lines of the process that
are being filled when the walk passes are invalidated when their fill
completes. Software must wait for ``release_done`` before it writes a new
``BASE`` for that process, and the scheduler must send RELEASE before the
first beat of the process's next initial transmission.

Victims
-------

A line belongs to the process whose miss or PREFETCH filled it. That
process's deadline and active bit choose victims, and its RELEASE invalidates
the line, also for another process with the same BASE.

A miss in a set with no invalid way evicts, in this order of preference, a way
of an inactive process (dropped without writeback), then the way whose process
has the latest deadline, compared modulo 2^16 (written back, because every
filled line is dirty). A way is never chosen while a beat to it is anywhere in
the pipeline or a write buffer, or while it is being filled or written back.

External memory
---------------

Each miss and each prefetch fill reads one line with one burst. Each eviction
of a valid line of an active process writes it with one burst first. Word ``w``
of a line (``offset[2:0]``) is beats ``2*w`` (bits [63:0]) and ``2*w+1`` (bits
[127:64]). A fill of a line is not issued while a writeback of the same line
has no write response. Reads return in request order because they share one
ID. The block always accepts R and B beats once it has issued the request.

Registers
---------

Only word accesses are allowed (``ahb_hsize`` 2). An access to an unmapped
address, any other size, a write to a read-only register, or a core register
access while the core is in reset or initialising, gets an ERROR response and
changes nothing. Fabric registers answer with no wait state. Core registers are
reached through a clock crossing and insert wait states (typically 8 to 12
``fab_clk`` cycles). Bits that the tables do not name read as 0 and ignore
writes.

Fabric registers

.. list-table::
   :header-rows: 1

   * - address
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x48534201
     - block identity and version
   * - 0x004
     - RATE
     - RW
     - 0
     - [0] target: 0 fast (``clk_hi``), 1 power-save (``clk_lo``)
   * - 0x008
     - STATUS
     - RO
     -
     - [0] ``rate_current``, [1] ``rate_busy``, [2] ``core_ready``, [3] ``release_busy``, [4] ``fabric_ready``
   * - 0x00C
     - EVENTS
     - W1C
     - 0
     - [0] ``rate_done``, [1] ``illegal_process``, [2] ``illegal_op``, [3] ``axi_error``, [4] ``fabric_lost``, [5] ``release_done``
   * - 0x010
     - IRQ_EN
     - RW
     - 0
     - same bits as EVENTS
   * - 0x014
     - NPROC
     - RO
     -
     - ``NUM_PROCESSES``

``irq`` is the OR of ``EVENTS & IRQ_EN``, registered. Power-up sets no event.

Core registers

.. list-table::
   :header-rows: 1

   * - address
     - name
     - type
     - reset
     - fields
   * - 0x100 + 4*j
     - EXPAND[j]
     - RW
     - ``4*j``, with j taken as a signed 4-bit code
     - [5:0] stored value for code j (0 to 15)
   * - 0x200 + 4*i
     - COMPAND[i]
     - RW
     - ``i >> 2``, with i taken as a signed 6-bit sum
     - [3:0] code for sum i (0 to 63, the sum mod 64)
   * - 0x400 + 4*p
     - BASE[p]
     - RW
     - 0
     - [24:0] line address of process p's buffer
   * - 0x800 + 4*p
     - PROC[p]
     - RO
     - 0
     - [15:0] deadline, [16] active

With the reset tables, a sum ``s`` is stored as ``s >> 2`` (arithmetic) and read
back as ``4 * (s >> 2)``.

Rate change
-----------

Writing RATE starts a rate change, also when the value is unchanged.
``rate_busy`` is set from the data phase of the RATE write, and a write to
RATE while it is set gets an ERROR response, also a write whose address phase
meets that data phase. The block then:

1. holds ``dm_ready`` and ``sch_ready`` low, from at most one ``fab_clk``
   cycle and five cycles of the old clock after the end of the RATE write's
   data phase, finishes every accepted beat and message, and waits until the
   decoder has taken every beat;
2. drives ``core_rate`` to the target, and moves ``core_clk`` to the target
   source without a pulse shorter than half a ``clk_hi`` period;
3. waits until ``dm_rate``, ``dec_rate`` and ``sch_rate`` all equal the
   target, then opens the ports and sets ``rate_done``.

``dec_valid`` is low from step 2 until step 3 ends. Line fills and writebacks
go on over AXI during the change. A core register access during a change gets
wait states until ``core_clk`` runs again, and is then carried out. The
neighbours must switch their own clocks when ``core_rate`` changes and report
the result on their ``*_rate`` inputs.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released on
the third rising edge of ``core_clk`` and ``fab_clk``. Both clock sources must
run while a reset is applied. At power-up both resets must be asserted
together for at least 20 ns with every clock running. No port accepts a
transfer while the logic behind it is in reset or initialising.

Core reset alone

* ``dm_ready`` and ``sch_ready`` fall when ``core_rst_n`` falls, because they
  are gated by the core's reset synchronizer, which asserts at once. No
  transfer is taken on any edge after the fall. ``dec_valid`` goes low, and
  every beat and message in the block is lost. The process table (deadlines,
  active bits) and the tables of EXPAND and COMPAND return to their reset
  values, BASE to 0.
* ``core_rate`` returns to 0 as in a change back to ``clk_hi``, so a 1
  leaves on a rising edge of ``clk_lo``, the source it names. ``core_clk``
  returns to ``clk_hi`` through a full disable-then-enable sequence. If the
  reset comes after ``core_rate`` has risen but before the switch has moved
  ``core_clk`` to ``clk_lo``, the switch first completes the move to
  ``clk_lo``, ``core_rate`` then falls on a ``clk_lo`` edge, and the switch
  returns to ``clk_hi``. A short reset does not cut this sequence, and the
  ports stay closed until it has ended and the initialisation is done. Every
  neighbour therefore takes the fall of ``core_rate`` on its own clock.
* After release the block invalidates every line (64 cycles) and completes a
  flush with the fabric side: AXI bursts already issued are finished (remaining
  W beats with WSTRB 0, R beats discarded), and no new burst starts. A line
  request that the core made up to the edge at which its reset arrived may
  still be issued on AXI before the fabric side sees the flush, and its data
  is discarded. A response that is not OKAY sets ``axi_error``, also when a
  flush discards its data. Cached soft values are lost.
* If RATE holds 1, the block then changes to ``clk_lo`` as for a write.
* Then ``core_ready`` rises and the ports open once the neighbours report the
  block's rate.
* A RATE write whose change had not ended, and the change to ``clk_lo`` when
  RATE holds 1, set ``rate_done`` when they end. With RATE 0 and no change
  open, none is set. A core reset alone raises no ``fabric_lost``.

Fabric reset alone

* ``fab_rst_n`` is asserted only together with the reset of the AXI and AHB-Lite
  link partners, so no burst stays open at the memory controller. The block's
  fabric reset ends on the third rising edge of ``fab_clk`` after ``fab_rst_n``
  rises, and the partners start no transfer before the following edge. An
  AHB-Lite slave must keep ``ahb_hreadyout`` high while it is in reset, so a
  transfer started earlier would be lost.
* The fabric registers return to their reset values. RATE reads 0, but no rate
  change starts, so ``rate_current`` may differ from RATE until it is written.
  A RATE write whose data phase ended on the last rising edge of ``fab_clk``
  before ``fab_rst_n`` falls is dropped. One that ended earlier has started
  its change, which the core begins after the reset if it has not already.
  A change that the core has begun runs to its end, to ``clk_hi`` if the
  cleared RATE reaches the core before it drives ``core_rate``. From the
  first edge after the reset until it ends, STATUS shows ``rate_busy`` and a
  RATE write gets an ERROR response. ``rate_done`` is set when it ends after
  the reset.
* A core register access that the reset cuts is either dropped or finished
  by the core with its own write flag, address and data, which the reset
  does not clear. A core register write that the reset cuts is therefore
  carried out whole or not at all. No other register is written, and the
  data is never written in part. A core register access after the reset
  gets wait states until the cut one has ended.
* The lines being filled or written back are lost. The core side invalidates
  them, raises ``fabric_lost``, completes a flush and reissues the fill for
  every beat that waits on one. Beats that hit go on throughout.
* ``fabric_ready`` shows when the fabric side is running again.

A fabric reset raises ``fabric_lost`` exactly twice when it begins after
STATUS has shown ``core_ready`` and ``fabric_ready`` for at least 4
``fab_clk`` cycles and holds ``fab_rst_n`` low for at least 5 ``fab_clk``
cycles:

1. The core raises the first while the reset is on, when it sees the fabric
   side stop. It is set in EVENTS on the second ``fab_clk`` edge after the
   one that ends the reset, so a read whose address phase is on that edge
   returns it.
2. The flush that the core then asks for reaches the fabric side before its
   reset ends. The fabric side cannot tell it from a flush asked before the
   reset, so it completes it but stays stopped. The core raises the second
   ``fabric_lost`` when that flush ends without ``fabric_ready`` and asks for
   another flush, after which ``fabric_ready`` rises. The second event is set
   in EVENTS no earlier than 20 ``fab_clk`` cycles after the reset ends and
   before ``fabric_ready`` rises.

A shorter reset raises ``fabric_lost`` once or twice. During the recovery
from a core reset or from an earlier fabric reset, the count is not fixed.
Software that clears ``fabric_lost`` before ``fabric_ready`` rises must expect
it to be set again.

Events around a fabric reset

EVENTS and IRQ_EN are fabric registers, so the reset clears them and ``irq``
falls. The core's events (``illegal_process``, ``illegal_op``, ``fabric_lost``
and ``release_done``) cross to the fabric side. Where such an event lands
depends on the time from the ``core_clk`` edge that raised it to the fall of
``fab_rst_n``:

.. list-table::
   :header-rows: 1

   * - event raised
     - EVENTS
   * - during the reset, or less than 2 ``fab_clk`` cycles (2.5 ns) before
       ``fab_rst_n`` falls
     - set once, from the second ``fab_clk`` edge after the one that ends
       the reset
   * - 2 to 7 ``fab_clk`` cycles before
     - set before the reset and cleared by it, set once after the reset, or
       lost
   * - more than 7 ``fab_clk`` cycles (8.75 ns) before
     - set before the reset, cleared by it and not set again

The edge that raises ``release_done`` is the one at which ``sch_ready`` rises
at the end of the walk, unless a rate change holds the scheduler port, in
which case it is the edge at which the walk ends. In the middle row an event
is lost when the fabric side takes it on the last ``fab_clk`` edge before the
reset, so that it would have been set in EVENTS on the edge at which the
reset clears the register. Software that waits for ``release_done`` across a
fabric reset reads ``release_busy`` in STATUS once ``fabric_ready`` is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two beats to one word, back to back
     - the second combines with the first's sum. In a stream of beats the pair costs up to two idle cycles
   * - PREFETCH and a miss on one line
     - one fill; the order of allocation is free
   * - PREFETCH of a cached line
     - no action
   * - RELEASE while beats of the process are in flight
     - beats accepted before RELEASE are combined and sent; the order between the ports is free. Beats accepted after RELEASE follow it
   * - PREFETCH, then RELEASE of its process before the line is read
     - the line is still read, before, during or after the walk, and is invalid when its fill lands, so the next beat to the line reads it again
   * - BASE write while beats of the process are in flight
     - order is free between the ports; software writes BASE only after ``release_done`` or before the process's first beat
   * - EXPAND or COMPAND write while beats are in flight
     - order is free; software writes the tables only while no beat is in flight
   * - DEADLINE and a miss at once
     - the victim uses the deadlines as they stood a cycle before; order free
   * - rate change and AHB access
     - fabric registers answer at once; core registers wait for ``core_clk``
   * - AXI error response
     - data used as returned, ``axi_error`` set
   * - fabric reset with fills open
     - see above; hits go on, misses wait for the reissued fill
   * - core event and fabric reset
     - set in EVENTS before or after the reset, or lost, by the time between them (see above)
   * - core reset with bursts open
     - see above; the bursts complete, their data is discarded
