Issoudun-HSB plan
=================

Issoudun-HSB is the HARQ soft-buffer manager of one downlink decode pipeline
of a 5G modem. Each core cycle it accepts a beat of 32 rate-dematched 6-bit
LLRs, reads the 32 stored 4-bit soft values of the same positions, adds the
two with saturation and sends the 6-bit sums to the LDPC decoder. The sums are
companded to 4 bits and written back into a 32 KB, 4-way set-associative cache
that is backed by external memory over a 64-bit AXI4 master. The modem has two
of these blocks. We build it flat, as one level ``hsb`` in ASAP7, at
1.0625 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is given in *Issoudun-HSB interface*.
This note covers the structure behind it, the clocks, the floorplan and the
budgets.

Data flow
---------

A beat's byte address is ``BASE[p] * 128 + offset * 16``. Its line address
is ``BASE[p] + offset[19:3]`` (25 bits). The set is the low 6 bits of the line
address and the tag the upper 19 bits. Word ``offset[2:0]`` of a line lives in
data bank ``offset[2:0]`` at bank address ``{set, way}``, so consecutive words
of a line are in consecutive banks.

Every filled line is marked dirty, because every access combines. A tag entry
holds ``{valid, dirty, process[6:0], tag[18:0]}`` (28 bits).

Memories
--------

=========================== ====================== ===== ============== ========================
use                         macro                  count size (um)      place
=========================== ====================== ===== ============== ========================
data banks 0 to 3           ``fakeram_256x128``    4     16.72 x 84.0   west leg, north half
data banks 4 to 7           ``fakeram_256x128``    4     16.72 x 84.0   south leg, east half
tag arrays, one per way     ``fakeram7_64x28``     4     14.63 x 6.0    elbow, by the front end
fill and writeback FIFOs    ``fakeregfile_128x64`` 2     8.36 x 33.6    elbow, by the south edge
=========================== ====================== ===== ============== ========================

The banks are single-ported, so bank control arbitrates each cycle between
the combine read (S3), the combine write (S7), fill writes and writeback
reads. We write our own simulation models of the three macros, because the
platform ships an empty stub for the tag array, a register-file model with the
ports of a single-port RAM, and a RAM model that ORs writes into the old word.

Units
-----

============================ ==================================================
module                       function
============================ ==================================================
``hsb``                      instances and wiring
``hsb_clock_switch``         glitch-free ``clk_hi``/``clk_lo`` switch and the ``scan_clk`` test leg
``hsb_clock_gate``           integrated clock gate cell wrapper
``hsb_clock_mux``            clock multiplexer cell wrapper
``hsb_sync``                 two-flop synchronizer
``hsb_reset_sync``           reset synchronizer, asynchronous assertion
``hsb_rate_ctrl``            core side of a rate change, neighbour rate handshake
``hsb_ahb_slave``            AHB-Lite slave and the fabric registers
``hsb_cfg_bridge``           request and acknowledge crossing for core registers
``hsb_regs``                 EXPAND and COMPAND tables
``hsb_process_table``        BASE, deadline and active of every process
``hsb_sched_port``           scheduler messages
``hsb_front``                S0 to S2, skid buffer, admission credits
``hsb_tag_lookup``           tag read, 4-way compare, way select
``hsb_tag_ram``              the four tag arrays
``hsb_victim_select``        eviction by deadline
``hsb_line_engine``          misses, prefetches, fills and writebacks, 4 MSHRs, flush
``hsb_bank_ctrl``            bank arbitration, write buffers, leg read muxes, bypass
``hsb_data_bank``            the eight data banks
``hsb_lanes``, ``hsb_lane``  32 lanes of expand, saturating add and compand
``hsb_out_queue``            8-entry queue to the decoder
``hsb_axi_master``           AXI4 bursts on ``fab_clk``
``hsb_async_fifo``           two-clock FIFO on the register-file macro
``hsb_cmd_fifo``             two-clock FIFO in flops
``hsb_fifo_ram``             register-file wrapper
============================ ==================================================

Hit pipeline
------------

===== ========================================================== ==========================
stage work                                                       where
===== ========================================================== ==========================
S0    ``dm_`` handshake into the input register                  west edge
S1    base lookup, line address add, tag arrays addressed        front end
S2    tag data, 4-way compare, way select, MSHR match            front end
S3    bank arbitration, bank addressed with ``{set, way}``       bank channels
S4    bank read data, 4:1 mux within the leg, leg read register  leg edge of the elbow
S5    leg select, bypass, expand, saturating add, output queue   lanes at the notch corner
S6    compand to the write word                                  lanes
S7    bank write, or into that bank's write buffer               bank channels
===== ========================================================== ==========================

An uncontended hit reaches ``dec_valid`` 5 cycles after its ``dm_``
handshake. The decoder allows 7. The pipeline never stalls on ``dec_ready``,
because admission counts credits.

* ``dm_ready`` is registered, so a 2-entry skid buffer at S0 takes the beat
  that arrives in the cycle after a hold begins. ``dm_ready`` is high only when
  S0 to S2 are not held, the skid is empty and the free output queue entries
  cover every beat in flight.
* Reads have priority at the banks. A combine write that finds its bank busy
  waits in a 2-entry buffer of that bank. A full buffer's write wins, and an S3
  read of that bank then holds S0 to S3 for one cycle. Fill writes and
  writeback reads take the banks that are free. For sequential offsets the S3
  read and the S7 write are four banks apart, so hits sustain one beat a cycle
  while a fill runs.
* S5 forwards the newest value of the word among every combine younger than
  its own bank read: S6, S7, the write buffers, and the writes that reached the
  bank in the two cycles after the read. The forwarded value is the companded
  word, expanded as a bank read would be. The match is computed in S4, so S5
  has one mux ahead of expand and add.
* The tag arrays are read once per line while consecutive beats share a line.
  A tag write to a set replays from S1 every beat of that set at S1 or S2. The
  saved lookup is dropped whenever a way of its set is chosen as a victim or a
  tag of that set is written, so a beat after a pause reads the tags again.
* A beat that starts a new line takes the tag port ahead of the line engine's
  lookup reads, invalidations and installs. Only the release walk and the
  initialisation go ahead of beats. The line engine takes the port in the
  next cycle in which no beat needs it, and an engine access refused once
  goes first in the next cycle, so it waits at most one cycle. Sequential
  hits therefore keep one beat a cycle while fills into other sets run.

Misses and victims
------------------

A miss holds the beat at S2 and the beats behind it, so beats leave in order.
The line engine allocates an MSHR and the victim selector picks a way. A valid
victim of an active process is read into the writeback FIFO and written back,
and the fill follows. A victim of an inactive process is dropped. A lookup
that matches an MSHR waits for it instead of filling the line twice. No fill is
issued for a line whose writeback has no write response yet.

The victim selector prefers an invalid way, then a way of an inactive process,
then the way whose owner has the latest deadline (16-bit wrap compare). A way
with a beat anywhere between S1 and its bank write, a fill or a writeback is
never chosen, and a chosen way is marked busy before a later beat is compared
against it. An RTL assertion checks every eviction against this rule.

All fills use one AXI read ID, so the memory controller returns them whole and
in request order, and the line engine matches returning data to MSHRs in issue
order. The fill FIFO holds only data, so interleaved bursts of different IDs
could not be told apart.

Process state
-------------

The process table has ``NUM_PROCESSES`` entries of ``BASE`` (25 bits),
deadline (16 bits) and active, in clock-gated flops. DEADLINE and an accepted
initial beat set active. An initial transmission may arrive before its
DEADLINE message, because the two ports are independent, and its lines must
not look like those of a finished process.

RELEASE clears active and walks the 64 sets. It reads the four ways of a set
in one cycle and writes back invalid the ways that the process owns, so a
later owner of the same memory never hits a stale line. A fill of the process
that is in flight during the walk installs its line invalid. The walk holds
both input ports and takes about 130 cycles, two for each set. It starts once
the beats and messages taken before RELEASE have left the front end and the
line engine is idle, so a miss or writeback under way adds its memory time
to the walk's 130 cycles, with both ports closed. Software must see
``release_done`` before it gives the buffer to another process.

Clocks
------

============ ================================= =========== ======================================
clock        source                            period (ps) drives
============ ================================= =========== ======================================
``clk_hi``   port, baseband PLL, 1.0625 GHz    941.18      core in fast mode
``clk_lo``   port, sample-rate PLL, 737.28 MHz 1356.34     core in power-save mode
``core_clk`` generated at the switch output    of its leg  every core register and macro
``fab_clk``  port, SoC fabric, 800 MHz         1250        AXI4, AHB-Lite, fabric side of the FIFOs
``scan_clk`` port, tester, 100 MHz             10000       every scan flop in shift
============ ================================= =========== ======================================

``clk_hi``, ``clk_lo`` and ``fab_clk`` are mutually asynchronous. Setup
uncertainty is 3% of each period (28.24, 40.69, 37.5 and 300 ps) and hold
uncertainty 8 ps. Timing carries 5% OCV, and 10% on the SRAM macros, whose
views are typical only.

The switch gates each leg with a clock gate cell and joins the legs with a
clock mux cell whose select changes only while both gated legs are low. The
old leg is disabled on its own low phase, the disable is seen through the new
leg's synchronizer, the mux select moves, and the new leg is enabled on its
low phase. Every output pulse is therefore a whole pulse of one source, and
none is shorter than half a ``clk_hi`` period. A second clock mux selects
``scan_clk`` when ``test_mode`` is high, and a third puts ``scan_clk`` on the
fabric tree.

Signoff modes are ``fast``, ``powersave`` and ``shift``, on one layout and one
clock tree. Each functional mode sets case analysis on the settled select of
the leg mux and ``test_mode`` 0, so ``core_clk`` is a generated clock of
``clk_hi`` or of ``clk_lo``. ``shift`` sets ``test_mode`` and ``scan_en`` to 1,
so ``scan_clk`` is the only clock on both trees, while ``clk_hi`` and
``clk_lo`` stay defined for the switch's own leg flops. Crossings between
``core_clk`` and ``fab_clk`` are bounded by ``set_max_delay
-ignore_clock_latency`` with the hold check cut, and every exception carries
its reason in the constraints.

Rate change and neighbours
--------------------------

The dematcher, decoder and scheduler share the block's PLLs and run on the
block's rate. A rate change therefore has to move them too. Software writes
RATE, and the request crosses to ``core_clk`` as a toggle. The rate controller
holds ``dm_ready`` and ``sch_ready`` low, waits until the pipeline, the write
buffers and the output queue are empty and the line engine has no bank
traffic, drives ``core_rate`` to the target and moves the switch. The ports
open again only when ``dm_rate``, ``dec_rate`` and ``sch_rate`` report the
new rate, so a neighbour that is still on the old clock can neither lose nor
repeat a beat. Completion crosses back to the status register and ``irq``.
Fills and writebacks on the AXI side go on, since each FIFO side keeps its own
clock.

Resets
------

There are two active-low resets, ``core_rst_n`` and ``fab_rst_n``. Each is
asserted asynchronously at its synchronizer and released on the third edge of
its clock. Every other register takes the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. The synchronizers are
the only asynchronously reset flops, and they stay off the scan chains. Every
clock gate is forced on while its domain is in reset, so gated registers see
the reset.

* The switch's leg flops have no reset. ``core_rst_n`` resets only the select
  request, to the ``clk_hi`` leg, and the legs follow the normal sequence, so a
  reset never cuts a pulse short.
* The pointers of the two-clock FIFOs are not cleared by either domain reset.
  A core reset alone would otherwise leave the fabric side with a read pointer
  that differs from a cleared write pointer, and it would take stale entries
  as commands. Both sides clear their pointers only in the flush handshake,
  each while the other side is stopped.
* The flush handshake registers on both sides are reset only at power-up,
  when both resets are asserted together. A reset of one domain during a
  handshake would otherwise clear its side against a running partner, as the
  line protocol model showed.
* A core reset alone clears the process table and the pipeline and asks for a
  flush, which starts once any handshake in progress has ended. The fabric
  side stops taking commands, finishes the bursts already issued (remaining W
  beats with WSTRB 0, R beats discarded) and clears its side. The core
  invalidates the four tag arrays in 64 cycles, clears its side and completes
  the handshake, and uses no FIFO before that. If RATE holds 1, the rate
  controller then switches to ``clk_lo``, and only then do the ports open.
* A fabric reset alone loses the line transfers in flight. The fabric side
  comes out of reset stopped, with ``fabric_ready`` low, but keeps its
  handshake state, as do the fabric sides of the register access and rate
  handshakes. The core side invalidates the lines being filled or
  written back, sets ``fabric_lost``, completes a flush and reissues the fill
  for every beat that waits on one. ``fab_rst_n`` is asserted only together
  with the reset of the AXI and AHB-Lite link partners, so no burst stays open
  at the memory controller.

Floorplan
---------

The outline is an L. Its bounding box is 1.3 wide to 1 high, and its northeast
quarter (half the width by half the height) belongs to the LDPC decoder's
input buffer. The die is the bounding box, and the notch is a keep-out on
every layer with no rows, cells, wires, vias or power.

The core area of the L is sized at 53% utilization at the first placement.
The plan's first estimate was 6,600 um2 of cells after scan. The trial
synthesis at 48 processes gave 9,750 um2 at the first placement, with
12,149 um2 of macros:

* L core area = (9,750 + 12,149) / 0.53 = 41,318 um2
* bounding box = 41,318 / 0.75 = 55,091 um2, so the height is
  sqrt(55,091 / 1.3) = 205.9 um
* on the placement grid, the core is 268.164 x 206.280 um and the L core
  41,488 um2
* the die adds a margin of 1.08 um: 270.324 x 208.440 um (1.297:1)
* the notch starts at (135.162, 104.220), and wires and pins stay out from
  (136.242, 105.300)

Each leg is about 103 um wide where it holds banks, so the strip beside the
84 um banks is about 19 um.

* The west leg's north half holds banks 0 to 3, and the south leg's east half
  holds banks 4 to 7. Each group stands in a row, in R0 and MY pairs whose pin
  edges face a shared channel, flush with one core edge. The strip beside the
  84 um banks is a routing channel under a placement blockage, except where it
  opens into the elbow.
* The elbow (the southwest quarter) holds the front end by the west edge, the
  lanes and output queue at its northeast corner by the notch, and the line
  engine, FIFOs, AXI master and AHB slave along the south edge. The switch sits
  at its centre.
* ``dm_`` pins are on the west edge level with the front end, ``dec_`` pins on
  both notch edges within about 40 um of the notch corner, ``sch_`` pins on the
  north edge of the west leg, and AXI, AHB-Lite, clock, reset, rate and scan
  pins on the south edge of the elbow.
* Read data leaves the legs on M5 and M6 over the banks, whose obstructions end
  at M4. Signals route on M1 to M7, and M8 and M9 carry power only.

RTL freeze
----------

The RTL is frozen at commit ``0206cbe``, after the first pass to GDS. Its
last two changes came from the bench: a core register read across a core
reset, and write responses held while a read response goes first. From now
on an RTL change needs a reason from a report, a review or a failing test.

The outline is frozen with it:

========================= ==============================================
die (bounding box)        270.324 x 208.440 um, 56,346 um2
notch, every layer        (136.242, 105.300) to the northeast corner,
                          134.082 x 103.140 um, 13,829 um2
die area of the L         42,517 um2
core (bounding box)       (1.080, 1.080) to (269.244, 207.360)
core area of the L        41,488 um2, rows end at (135.162, 104.220)
========================= ==============================================

Power grid
----------

The grid has M1 and M2 rails and straps on every layer from M5 to M9, each
joined only to the next layer up. Each rail has a pair member every 2.7 um
on M5, 5.4 um on M6 and M7, 10.8 um on M8 and 40 um on M9, with M7 at
0.544 um and M8 and M9 at 1.8 um. Every SRAM gets M5 straps every 1.08 um
over its M4 supply pins, and the four tag arrays, only 6 um tall, get M5
straps every 0.54 um and M6 straps of their own that reach the core's M7.
Static IR drop is held to 3% per rail (21 mV at the typical 0.7 V) with
feed points at bump sites every 40 um on M9. The macros are counted at
2.5 mW per data bank, 0.6 mW per tag array and 1.0 mW per FIFO, 24.6 mW in
all.

We first planned M7 only where stacked vias needed it. Those stacks from
M5 to M8 left M6 pads as tall as the 1.6 um M8 strap, against a 0.64 um
limit on M6, and the grid dropped 4.2% and 4.5% at the tag arrays (run 10).
Run 12 records the redesign.

Clock trees
-----------

Each domain gets its own tree. Skew is held to 80 ps and insertion delay from
the clock port to 350 ps in both functional modes, split as at most 85 ps for
the switch and 265 ps for the tree. The switch part runs from the clock
port and includes the buffer that each clock port drives at its pin.

The split was first 80 ps and 270 ps, set before each clock port got its
own buffer. That buffer takes 20.6 ps at the slow corner (run 14,
extracted) and lies in the switch part, which then came to 81.7 ps in
``fast`` and 83.0 ps in ``powersave``, where the ``clk_lo`` leg is slightly
longer. We moved 5 ps from the tree to the switch. The sum stays at the
specification's 350 ps, and the tree's share was cut by the same amount. The
clock ports sit at the elbow next to the switch, the port buffers, the
switch and the tree use SLVT cells, and clock wires are
estimated on M5. SRAM clock pins join the register tree, so that the macros are
not clocked early on a tree of their own.

Scan
----

Scan uses 16 chains balanced in length, stitched by placement. Core and
fabric flops are on separate chains, so that no chain crosses trees, and no
chain ends on a synchronizer's first stage. Once the tree is built, each
chain is ordered again leaf by leaf, keeping its flops and its last flop,
so that few shift paths join leaves of different insertion delay. The
reset synchronizers and the switch's leg flops are not scanned, nor are the
spare flops kept for those stages (see Spare cells).

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a small fix can
later be made by changing only wires and vias. They are inserted after
global placement and before the chains are stitched, on legal sites that
stay firm from then on, in clusters of one mix:

============================ ================================================
cluster                      cells
============================ ================================================
full (24 cells)              three INVx1 and an INVx4, two BUFx2 and a BUFx6f,
                             three NAND2x1, three NOR2x1, two AOI22x1, two
                             OAI22x1, two XOR2x2, two scan flops (SDFHx1), a
                             flop with asynchronous set and reset
                             (DFFASRHQNx1), a tie-high and a tie-low
mixed (26 cells)             a full cluster with two more scan flops, so that
                             it holds two flops of each domain
reduced (11 cells)           two INVx1, two BUFx2, two NAND2x1, two NOR2x1, an
                             AOI22x1 and the two ties
switch (3 cells)             two DFFHQNx1 on a source clock's port buffer net,
                             and a tie-low
============================ ================================================

All are LVT. The clusters stand on a grid of 20 um whose alternate rows are
offset by half a pitch, at every grid point that falls on a free site. A
column of reduced clusters runs up each pair channel, the control units
(register file, AHB slave, line engine, victim selector, rate controller,
front end and configuration bridge) get a full cluster at each group of
about 250 registers, and further clusters go to the sites that are still
more than 14.4 um from one, at the macro edges and corners. A grid point
whose 15 um window is more than 70% filled at global placement takes a
reduced cluster. The clusters on the south edge, and those nearest the
configuration bridge and the flush logic, are mixed. Two switch clusters
stand beside the clock switch.

* Every spare input is tied to its own cluster's tie cells, and every output
  is open. Spare gates and tie cells are ``dont_touch``.
* The scan flops are stitched into the 16 chains like every register and
  never end one. The reset flop and the switch flops stay off the chains,
  kept for synchronizer and switch stages.
* Spare flops are left out of the tree's grouping, which they would stretch,
  and each then joins the nearest leaf of the domain whose registers are
  nearest. The port buffers of ``clk_hi`` and ``clk_lo`` are BUFx6f, which
  carry the switch spares within the 85 ps of the switch part.
* Each spare is named ``spare_<cluster>_<cell>``, with clusters ``c000``
  onwards and ``hi`` and ``lo`` for the switch.

Size and timing budgets
-----------------------

========================================================== ================
unit                                                       cells, estimate
========================================================== ================
lanes, 32                                                  12,000
process table at 64 entries (about 175 an entry)           11,000
pipeline registers and output queue                        5,000
bank control and write buffers                             6,000
front end, tag lookup, victim selector                     2,000
line engine, AXI master, FIFOs and crossings               4,000
AHB-Lite, registers, rate control, switch                  2,000
port buffers, clock tree, hold buffers at the 1,408 macro  10,000
inputs, repair
total placed                                               52,000
========================================================== ================

The trial synthesis sets ``NUM_PROCESSES`` within 48 to 96 to come nearest
50,000 placed instances. The run table records the value and the counts.
No value in that range came near it: with ``NUM_PROCESSES`` at 48 the
design places about 67,000 cells and has about 75,000 after the trees and
repairs (runs 11 and 12), mostly because scan, the placement repairs and
the hold buffers came out larger than the estimate above. The corrected
plan is those two figures, and nothing is cut or padded to move them.

A core stage has 941 ps. Taking off the setup uncertainty (28 ps), the skew
(80 ps) and the OCV on data and the unshared clock path (about 60 ps) leaves
about 773 ps. The planned worst stages are S5 (about 650 ps with the bypass
match moved to S4), the tag read and compare in S2 (about 450 ps after the
218 ps SRAM clock-to-output) and the bank read across a leg in S4 (about
430 ps). The SRAM figures come from typical-only views, so paths through the
macros are estimates.

Ports whose ready input loads an output register directly (``dec_ready``,
``axi_awready``, ``axi_wready``, ``axi_arready`` and ``ahb_hready``) have
about 941 - 423 - 28 = 490 ps inside the block in fast mode.
