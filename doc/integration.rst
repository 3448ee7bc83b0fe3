Issoudun-HSB integration
========================

``hsb`` is a hard block in ASAP7 with 14 SRAM macros on an L-shaped outline
(75,308 cells in the final database of run 44, 2,061 of them
spare cells, without taps, fill and the macros). The modem places two
instances, one in each downlink decode pipeline, next to the dematcher, the
LDPC decoder and the scheduler of that pipeline. Both instances use the
same views. The behaviour at the ports is given in *Issoudun-HSB interface*
and the structure behind it in *Issoudun-HSB plan*.

Coordinates are in microns, in the block's own frame (R0), with the origin at
the southwest corner of the die and the notch to the northeast. Each
measured figure below names the run that made it.

The block carries, in the order they came: clock gates at every SRAM clock
pin and a trimmed clock tree (release 1.1); spare cells in the base layers
for a later metal-only change, and the clock nets above the leaves globally
routed on M6 and M7 (release 1.2, see Spare cells); five repairs at the
ports and an ECO stage that moves far registers next to their leaf clock
driver (release 1.3); and the repairs of the core register access and of
the RATE write after a short fabric reset, in which a fabric reset alone
no longer clears the request of either handshake (see Resets). The
outline, pins, modes, port budgets and constraints are those of release
1.0, and the LEF abstract is byte for byte that of every release.

The figures in these notes are those of run 44 (runs/43), unless a run is
named: the layout of RTL ``e676a65``, signed off with ``signoff run
signoff/hsb.toml --record`` (SIGNOFF PASS, covering ``fast``,
``powersave`` and ``shift`` at the slow, typical and fast corners), whose
views are the committed ones. It is not a numbered release, since
``--release`` has not been run on it. Run 44 lacks the rate handshake
repair (commit ``f1e5032``): in it a RATE write right after a short fabric
reset that cut another RATE write is answered OKAY and never carried out.
The layout of the current RTL, run 46 (runs/46), has no final database,
views or sign-off yet. The figures of release 1.3 stand in runs/41 and
runs/42 and at its commit, ``4492b0a``; those of releases 1.2, 1.1 and 1.0
in runs/35, runs/23 and runs/17 and at ``cf2273a``, ``84fa7f4`` and
``6dc88be``.

Outline and notch
-----------------

The die is the bounding box of the L. Its northeast quarter is the notch,
which belongs to the LDPC decoder's input buffer. The outline was frozen with
the RTL (*Issoudun-HSB plan*, RTL freeze).

================== =============================== =================================
item               corners (um)                    size
================== =============================== =================================
die                (0, 0) to (270.324, 208.440)    270.324 x 208.440 um, 56,346 um2
notch              (136.242, 105.300) to           134.082 x 103.140 um, 13,829 um2
                   (270.324, 208.440)
L                  die less notch                  42,517 um2
core               (1.080, 1.080) to               rows end 1.08 um short of the
                   (269.244, 207.360)              notch, at (135.162, 104.220)
================== =============================== =================================

The L runs through (0, 0), (270.324, 0), (270.324, 105.300),
(136.242, 105.300), (136.242, 208.440) and (0, 208.440).

The notch is empty on every layer. The block has no row, cell, wire, via,
pin or supply strap in it, and its database carries an obstruction over it
on each layer from M1 to M9. The decoder's input buffer, chip routing on any
layer and the chip's own supply grid may all stand there. Over the L, M1 to
M7 carry the block's signals and M8 and M9 its supply straps.

Signal pins
-----------

The table was read from the clock-tree database of run 13
(``4_cts.odb``, commit ``2a9b205``) by a query that lists each block
terminal's box, layer and edge. Run 14 takes run 13's placement, so the two
runs share their pins, and the same query on run 14's final database gives
the same boxes. The floorplan, pin and grid scripts have not changed since
run 14. The LEF abstract of run 44 is byte for byte that of
release 1.3, which is identical to those of releases 1.2, 1.1 and 1.0, and
so to run 14's. We compared its pins with this table, and every row's count,
layer and span agree. Spans give the first and last pin centre along the edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
     - span (um)
   * - dematcher
     - ``dm_*``, ``dm_rate``
     - 224
     - west, x = 0
     - M4
     - y 72.444 to 93.852
   * - scheduler
     - ``sch_*``, ``sch_rate``
     - 35
     - north of the west leg, y = 208.440
     - M5
     - x 129.852 to 133.116
   * - decoder
     - ``dec_last``, ``dec_llr[110:0]``
     - 112
     - west edge of the notch, x = 136.242
     - M4
     - y 106.332 to 143.628
   * - decoder
     - ``dec_llr[191:111]``, ``dec_offset``, ``dec_process``, ``dec_valid``,
       ``dec_ready``, ``dec_rate``
     - 111
     - south edge of the notch, y = 105.300
     - M5
     - x 137.244 to 174.204
   * - AHB-Lite, unread bits
     - ``ahb_htrans[0]``, ``ahb_hwdata[31:25]``
     - 8
     - south, y = 0
     - M5
     - x 5.148 to 5.820
   * - AHB-Lite
     - other ``ahb_*``
     - 78
     - south
     - M5
     - x 43.548 to 50.940
   * - interrupt
     - ``irq``
     - 1
     - south
     - M5
     - x 51.036
   * - scan inputs
     - ``scan_in[15:0]``
     - 16
     - south
     - M5
     - x 52.188 to 53.628
   * - scan outputs
     - ``scan_out[15:0]``
     - 16
     - south
     - M5
     - x 61.596 to 63.036
   * - clocks, resets, test, rate
     - from west to east ``clk_hi``, ``test_mode``, ``scan_en``,
       ``scan_clk``, ``fab_rst_n``, ``fab_clk``, ``core_rst_n``,
       ``core_rate``, ``clk_lo``
     - 9
     - south
     - M5
     - x 71.292 to 72.060
   * - AXI4, unread IDs
     - ``axi_bid``, ``axi_rid``
     - 4
     - south
     - M5
     - x 73.212 to 73.500
   * - AXI4
     - other ``axi_*``
     - 246
     - south
     - M5
     - x 109.596 to 133.116

There are 860 signal pins. Pins on the die edge are 0.024 x 0.084 um at a
pitch of 0.096 um (two routing tracks). The decoder pins are 0.24 um long,
end on the notch edge, and have a pitch of 0.336 um. They all lie within
about 39 um of the notch corner. The east edge and the north edge of the
south leg have no pins. The rate inputs sit among the pins of their
interface (``dm_rate`` at y 72.924, ``sch_rate`` at x 133.020, ``dec_rate``
at x 173.532).

The 18 unread inputs (the eight AHB-Lite bits and four AXI ID bits of the
table, and ``sch_data[22:17]``) connect to nothing inside the block. The
other inputs each drive one buffer at the pin, and the outputs are driven by
buffers or tie cells. The placer put the unread AHB-Lite and AXI bits at
the west end of their interface's range.

Supply
------

The supply ports are ``VDD`` and ``VSS``. The chip connects to the top two
layers of the block's grid (*Issoudun-HSB plan*, Power grid):

.. list-table::
   :header-rows: 1

   * - layer
     - direction, width
     - ``VDD`` centres (um)
     - ``VSS`` centres (um)
     - extent
   * - M9
     - vertical, 1.8 um
     - x = 31.08 + 40 k, k = 0 to 5
     - x = 11.08 + 40 k, k = 0 to 6
     - y 1.071 to 207.369 west of the notch, to 104.300 below it
   * - M8
     - horizontal, 1.8 um
     - y = 8.98 + 10.8 k, k = 0 to 18
     - y = 3.58 + 10.8 k, k = 0 to 18
     - full width below the notch, to x 132.696 (``VDD``) and 131.980
       (``VSS``) beside it

The straps were read from run 13's database. Run 14's final database has the
same ones, and the abstract of run 44, unchanged from release 1.2,
gives the strap centres, widths and extents of the table. The supply ports
have their pins on the 13 M9 straps. The abstract gives the M8 straps as
pin shapes of the same ports as well (see Hand-off views).

The grid is fed at bump sites spaced 40 um along each M9 strap, starting
20 um above the core's lower edge. Each rail thus has a site every 40 um in
both directions, and the columns of the two rails are 20 um apart. Sign-off
feeds each rail at exactly these points:

====== =============================== =============================== =====
rail   strap x (um)                    site y (um)                     sites
====== =============================== =============================== =====
VDD    31.08, 71.08, 111.08            21.08, 61.08, 101.08,           15
                                       141.08, 181.08
VDD    151.08, 191.08, 231.08          21.08, 61.08, 101.08            9
VSS    11.08, 51.08, 91.08, 131.08     21.08, 61.08, 101.08,           20
                                       141.08, 181.08
VSS    171.08, 211.08, 251.08          21.08, 61.08, 101.08            9
====== =============================== =============================== =====

The limit on static IR drop is 3% per rail (21 mV at the typical 0.7 V).
Sign-off measured run 44 on the current grid (each layer joined to the
next, M7 straps, macro grids), fed at the 24 ``VDD`` and 29 ``VSS`` sites
above, with the block at 66.9 mW, its power in ``fast`` at the typical
corner on the hit window of the workload run (1507 to 3391 ns). The SRAM
macros' power is only what their Liberty and the specification's figures
per macro state, so the drop is an estimate:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - worst pin
     - location (um)
   * - ``VDD``
     - 1.21% (8.5 mV)
     - placement buffer ``place12211``
     - (44.388, 85.050)
   * - ``VSS``
     - 1.41% (9.8 mV)
     - core clock branch ``core_clk_trunk_branch1_37``
     - (60.210, 64.800)

.. figure:: images/hsb_ir_drop.png

   Static IR drop in run 35 (release 1.2), drawn by ``scripts/ir_map.py``
   from the pin voltages of that build's ``--release`` sign-off run, with
   one labelled panel per rail. The picture has not been drawn again for
   release 1.3 or run 44, so its worst pins are run 35's, and the table
   above gives run 44's. The colour scale is in mV with the percent of the
   0.7 V supply beside it, and it ends at the 3% limit. Squares mark the feed points on
   M9 and a circle the worst pin of each rail. Grey marks areas without
   cell pins (the macros and their channels).

The block's drop is counted from the bump sites as ideal sources. The drop
in the chip's bumps, package and any chip grid up to these sites adds to it,
so the chip budget has to share the total between the levels.

Clocks
------

================ ======================== ========== =========== ===========================================
port             source                   frequency  period      drives
================ ======================== ========== =========== ===========================================
``clk_hi``       baseband PLL             1.0625 GHz 941.18 ps   ``core_clk`` in ``fast``
``clk_lo``       sample-rate PLL          737.28 MHz 1356.34 ps  ``core_clk`` in ``powersave``
``fab_clk``      SoC fabric               800 MHz    1250 ps     AXI4, AHB-Lite, fabric side of the FIFOs
``scan_clk``     tester                   100 MHz    10 ns       both trees in ``shift``
================ ======================== ========== =========== ===========================================

``clk_hi``, ``clk_lo`` and ``fab_clk`` are mutually asynchronous. The
dematcher, decoder and scheduler of the same pipeline share the two PLLs
with the block and run on the block's rate (see Rate handshake).

In run 44 each of ``clk_hi``, ``clk_lo`` and ``fab_clk`` drives one SLVT
buffer at its pin, and ``scan_clk`` drives an SLVT input buffer. Behind them
the clock switch gates each of ``clk_hi`` and ``clk_lo`` with a clock gate
cell and joins the two gated legs in a clock mux whose select moves only while
both are low. ``core_clk`` therefore never has a pulse shorter than half a
``clk_hi`` period. A second mux puts ``scan_clk`` on the core tree when
``test_mode`` is high, and a third puts it on the fabric tree. The switch
waits for edges of both sources, so both PLLs must run while a rate change or
a reset is in progress.

Insertion delay counts from the clock port to the register clock pins. Its
first part runs from the port through the port buffer and the switch (or,
for ``fab_clk``, the test mux) to the root of the tree. The limits hold per
domain in both functional modes: insertion 350 ps and skew 80 ps. The plan
splits the insertion as 85 ps before the root and 265 ps in the tree
(*Issoudun-HSB plan*, Clock trees).

Our clock report (``scripts/clock_report.tcl``) gives for run 44's final
database with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - domain, mode
     - corner
     - port to root (ps)
     - tree (ps)
     - insertion (ps)
     - skew (ps)
   * - core, ``fast``
     - slow
     - 80.3
     - 218.3 to 260.9
     - 341.2
     - 42.6
   * - core, ``powersave``
     - slow
     - 80.9
     - 218.3 to 260.9
     - 341.8
     - 42.6
   * - core, ``fast``
     - fast
     - 49.3
     - 154.2 to 193.2
     - 242.5
     - 39.0
   * - core, ``powersave``
     - fast
     - 49.3
     - 154.2 to 193.2
     - 242.5
     - 39.0
   * - fabric, both modes
     - slow
     - 41.4
     - 91.1 to 110.3
     - 151.7
     - 19.3
   * - fabric, both modes
     - fast
     - 25.4
     - 60.8 to 78.8
     - 104.3
     - 18.1

Both domains meet the limits at both corners in both functional modes. At
the slow corner the latest core register sits in the combiner lanes. Clock
gates are cloned at 8 registers, and a core leaf drives at most 14
registers, with up to three spare flops beside them. The tree trim then
downsized the leaves and first-level branches whose sinks are early, and
left the trunk as it was. In run 44's final database the core tree has a
BUFx12f root, 123 first-level branches (102 BUFx12f, 2 BUFx16f and 19
BUFx24) and 316 leaves (280 BUFx8, 13 BUFx10, 6 BUFx12f and 17 BUFx16f).
The fabric tree has a
BUFx24 root, 5 BUFx24 branches and 35 BUFx12 leaves. In run 44 sign-off's
clock slew at the typical corner is 46.99 ps against the limit of 60 ps,
at ``u_bank_ctrl.s5_forward[80]``, with none of the 11,421
register clock pins over. Release 1.2 (run 35) read 342.8 and 344.1 ps
insertion and 72.1 ps skew at the slow corner and 50.21 ps clock slew.
Release 1.1 (run 23) read 325.1 and 326.8 ps insertion and 47.7 ps skew at
the slow corner and 46.69 ps clock slew. Release 1.0 (run 17), with
BUFx16f leaves throughout, read 343.4 ps insertion and 67.8 ps skew at the
slow corner and 51.39 ps clock slew.

Each SRAM clock pin is fed by its own clock gate, an ICGx8DC at the pin,
where release 1.0 had a BUFx16f leaf. There is one gate per data bank and
per tag array way, and one on each side of each FIFO, 16 in all. The fill
FIFO's write side and the writeback FIFO's read side are on the fabric
tree, and the other 14 gates on the core tree. In run 44 the 14 core SRAM
pins arrive between 303.6 and 334.2 ps and the two fabric ones at 144.5 and
146.8 ps (``fast``, slow corner), inside their trees' register windows
(298.6 to 341.2 ps and 132.4 to 151.7 ps).

The plan asks for every SRAM clock pin inside release 1.0's tree window at
both corners on the tree database, and in run 40 all 16 are inside there.
They are also inside it on run 44's final database with extracted parasitics,
at both corners and in both functional modes. Data bank 7 comes nearest to
its late edge, at 239.1 ps against 250.2 ps at the fast corner in both
modes, and the tag array ways stay at least 22.6 ps inside its early edge.
In release 1.1 (run 23) the 14 core SRAM pins
arrived between 282.5 and 313.2 ps in ``fast`` at the slow corner, inside
the window.

What the chip integrator needs to know about these gates:

* Each gate opens for the accesses of its macro, decoded in its own domain,
  and is forced on while that domain is in reset.
* Each takes ``scan_en`` as its test enable, as the register clock gates
  do. In ``shift`` ``scan_en`` is 1, so every clock gate of the block is
  open and every register and SRAM pin gets ``scan_clk``.

The clock report covers the functional modes only. For the port budgets,
sign-off measures the mean clock arrival at the port registers of each
clock and the largest distance of a port register from that mean (port
skew). In run 44:

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - mean arrival, slow (ps)
     - typical (ps)
     - fast (ps)
     - port skew, worst corner (limit, ps)
   * - ``core_clk`` from ``clk_hi``
     - ``fast``
     - 291.9
     - 235.0
     - 205.1
     - 23.7 (47.1)
   * - ``core_clk`` from ``clk_lo``
     - ``powersave``
     - 292.6
     - 235.4
     - 205.3
     - 23.7 (67.8)
   * - ``fab_clk``
     - ``fast``, ``powersave``
     - 132.8
     - 104.7
     - 89.8
     - 9.8 (62.5)
   * - ``scan_clk``
     - ``shift``
     - 252.5
     - 204.2
     - 178.9
     - 125.7 (500)

Sign-off also records a figure ``clock_skew_ns``, 158.8 ps in run 44
(153.2 ps in runs 40 and 41), for which the specification sets no limit. It
equals the spread of the ``scan_clk`` arrivals in ``shift`` at the slow
corner over both trees at once. Read from the clock arrivals in run 40's
sign-off timing table (the 11,393 register clock pins that ``scan_clk`` reaches, of
its 11,408 with the spare flops): from 126.4 ps at the earliest fabric
register to 279.5 ps at the latest core register. Taken apart, the 720
fabric registers spread 18.5 ps (126.4 to 144.9 ps) and the 10,673 core
registers 55.7 ps (223.8 to 279.5 ps). In ``shift`` the core tree carries
``scan_clk`` through the switch's test mux, the fabric tree through its
own, and the two are not balanced against each other. Sign-off's hold in
``shift`` is +1.7 ps at the fast corner and +32.4 ps at the slow one
(run 44), on a path from the fabric reset synchronizer into the core
tree's synchronizer of it.

What the chip has to balance:

* The port budgets count from the mean clock arrival at the block's port
  registers, and they assume the neighbour's registers are clocked at that
  time too. The chip tree therefore brings ``clk_hi`` and ``clk_lo`` to the
  block's clock ports earlier than to the neighbours' registers, by the
  block's mean arrival. Any remaining offset comes out of the neighbour's
  share of the cycle.
* This holds for both sources and at every corner, since the core's mean
  arrival falls by about 87 ps from the slow corner to the fast one. The
  two legs of the switch differ by less than 1 ps.
* ``fab_clk`` is balanced in the same way against the AXI4 and AHB-Lite
  partners, with the fabric's mean arrival.
* In ``shift`` the neighbours shift on ``scan_clk`` and the interface ports
  keep their ``fast`` budgets against it (Port budgets), so ``scan_clk``
  needs the same balance.
* For the chip's tree, each clock pin of ``hsb`` stands for a sink whose
  latency is the block's mean arrival at its port registers. The insertion
  delay of our clock report bounds the latest register inside the block.
* These figures are run 44's, from its final database. A
  later run that changes the tree changes them, and the chip's balance has
  to be taken again from it.

Resets
------

=============== ======== ========================== ======================== ===============================
port            domain   synchronizer               its clock                release
=============== ======== ========================== ======================== ===============================
``core_rst_n``  core     ``u_core_reset_sync``,     ``core_clk`` (switch     third rising edge of
                         three flops                output)                  ``core_clk``
``fab_rst_n``   fabric   ``u_fab_reset_sync``,      ``fab_clk`` through      third rising edge of
                         three flops                the test mux             ``fab_clk``
=============== ======== ========================== ======================== ===============================

Both resets are active low and are asserted asynchronously at their
synchronizer. These six flops are the only asynchronously reset flops in
use, and they are not on the scan chains. The 73 spare flops with an
asynchronous reset have their reset and set tied inactive. All other
registers take the synchronized reset synchronously. In the constraints
each reset port is bounded to 500 ps to its synchronizer, with no hold
check. At power-up both resets must be asserted together for at least
20 ns with all clocks running, and both clock sources must run whenever a
reset is applied.

The order with the link partners (*Issoudun-HSB interface*, Resets):

* ``fab_rst_n`` is asserted only together with the reset of the AXI4 and
  AHB-Lite partners, so that no burst stays open at the memory controller.
  The block's fabric reset ends on the third rising edge of ``fab_clk``
  after ``fab_rst_n`` rises, and the partners must start no transfer before
  the following edge. An AHB-Lite transfer started before the reset is lost.
* ``core_rst_n`` may be asserted alone. While the core is in reset or
  initialising, ``dm_ready`` and ``sch_ready`` are low and ``dec_valid`` is
  low. The reset returns ``core_rate`` to 0 and ``core_clk`` to ``clk_hi``
  as a change back to ``clk_hi`` does, so a 1 leaves on a rising edge of
  ``clk_lo``. This holds also when the reset comes before the switch has
  moved ``core_clk`` to ``clk_lo``, because the switch first completes that
  move (*Issoudun-HSB interface*, Resets). The ports open once
  ``core_ready`` is set and the dematcher, decoder and scheduler report the
  block's rate. The neighbours must therefore follow ``core_rate`` through a
  core reset as through a rate change, each taking its fall on its own
  clock.
* A fabric reset alone loses the line transfers in flight. The block
  invalidates those lines, sets ``fabric_lost`` and fills again every line
  that a beat waits for. Beats that hit go on throughout.
* A core register access crosses from ``fab_clk`` to ``core_clk`` as a
  four-phase request with its write flag, address and data beside it. The
  fabric reset clears neither the request nor these words, and the words of
  the next access are loaded only once the handshake of the cut one has
  ended. A core register write that a fabric reset cuts is therefore carried
  out whole or not at all, and the access after the reset gets wait states
  until then and is carried out with its own address and data. No other
  register is written, and the data is never written in part.
* A RATE write crosses from ``fab_clk`` to ``core_clk`` as a four-phase
  request, which a fabric reset alone does not clear either. A RATE write
  cut by the reset after its request has risen starts its change, which
  runs to its end after the reset, and a RATE write gets an ERROR response
  from the first edge after the reset until then. Every RATE write answered
  OKAY starts a change to its own target.

Rate handshake
--------------

Outside a rate change the block and its three neighbours run on the same
source. A change starts with a write to RATE over AHB-Lite. The block holds
``dm_ready`` and ``sch_ready`` low, drains, drives ``core_rate`` to the
target (0 ``clk_hi``, 1 ``clk_lo``) and moves its switch. Each neighbour
switches its own clock when ``core_rate`` changes and reports the clock it
runs on at ``dm_rate``, ``dec_rate`` or ``sch_rate``. The ports open again
only when all three equal ``core_rate``, and ``dec_valid`` stays low until
then. Fills and writebacks go on over AXI4 during the change.

``core_rate`` is registered on ``core_clk`` and goes to all three
neighbours. The three rate inputs are levels, and each passes through a
two-flop synchronizer in the rate controller. Each instance has its own
handshake with the neighbours of its pipeline. The sequence is given in
*Issoudun-HSB rate switch*, Sequence, and its timing in the same note,
Measured cycles.

Port budgets
------------

A budget is the delay outside the block. It counts from the mean clock
arrival at the block's registers of the port's clock. The minimum delay is
0 ps on all ports. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps. Sign-off drives the inputs through ``BUFx4_ASAP7_75t_L``
and loads the outputs with 4 fF. The last column tells whether the figure
is one of the specification's limits or the block's own choice in the
sign-off configuration, for ports that the specification leaves open.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``fast`` (ps)
     - ``powersave`` (ps)
     - ``shift``, against ``scan_clk`` (ps)
     - from
   * - dematcher
     - ``dm_*`` inputs, ``dm_rate``
     - ``core_clk``
     - in 376
     - in 542
     - in 376
     - limits
   * - dematcher
     - ``dm_ready``
     - ``core_clk``
     - out 376
     - out 542
     - out 376
     - configuration
   * - decoder
     - ``dec_*`` outputs
     - ``core_clk``
     - out 423
     - out 610
     - out 423
     - limits
   * - decoder
     - ``dec_ready``, ``dec_rate``
     - ``core_clk``
     - in 423
     - in 610
     - in 423
     - configuration
   * - scheduler
     - ``sch_*``, ``sch_rate``
     - ``core_clk``
     - in and out 518
     - in and out 746
     - in and out 518
     - limits
   * - rate
     - ``core_rate``
     - ``core_clk``
     - out 518
     - out 746
     - out 518
     - configuration, the largest of the three neighbours' budgets
   * - AXI4, AHB-Lite
     - ``axi_*``, ``ahb_*``
     - ``fab_clk``
     - in and out 625
     - in and out 625
     - in and out 625
     - limits
   * - interrupt
     - ``irq``
     - ``fab_clk``
     - out 625
     - out 625
     - out 625
     - configuration
   * - scan, core chains 0 to 14
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - in and out 376
     - in and out 542
     - in and out 3000
     - configuration
   * - scan, fabric chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - in and out 625
     - in and out 625
     - in and out 3000
     - configuration
   * - resets
     - ``core_rst_n``, ``fab_rst_n``
     - none
     - 500 to the synchronizer
     - 500
     - 500
     - constraints

In ``shift`` the sign-off configuration asks for at least 376 ps on each
port, and the constraints keep each interface's ``fast`` budget. The chain
ports there get 3000 ps at each end, 30% of the ``scan_clk`` period.

Every output is driven by a register next to its pin, except ``dm_ready``
and ``sch_ready``, which leave their register through a gate with the core
reset synchronizer (*Issoudun-HSB interface*, Resets). Every input is
captured next to its pin, except the ready inputs of outgoing channels
(``dec_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``) and
``ahb_hready``. These load their output register directly and have about
490 ps inside the block in ``fast``. Apart from ``core_rst_n`` through that
synchronizer, no input reaches an output.

With these budgets and extracted parasitics, run 44's worst setup slack in
``fast`` is +10.7 ps at the slow corner, inside the core (into
``u_bank_ctrl.u_out_queue.g_entry[1].beat[92]``). In ``powersave`` it is
+19.9 ps, into ``u_cmd_fifo.rd_data[13]`` of that two-clock FIFO. The worst
output setup slack in ``fast`` is +27.7 ps (``axi_wdata[10]``, our final
extraction). The worst hold slack at the fast corner is +10.3 ps in
``fast`` and ``powersave`` and +1.7 ps in ``shift`` (see Clocks).

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Core and fabric flops are on separate chains, and no chain crosses trees.
The lengths below were traced by ``scripts/scan_shift.sh`` in run 44's
final database, walking each chain from its input, and they agree with the
lengths logged when the chains were stitched:

======================== ======= ==================
chains                   tree    registers each
======================== ======= ==================
0 to 5, 7 to 9, 11 to 13 core    707
6, 10, 14                core    706
15                       fabric  725
======================== ======= ==================

That is 11,327 scan flops, 174 of them spares. The chains are stitched by
placement and ordered again leaf by leaf once the tree is built. The scan
flop has only an inverted output, and the data inverts at each hop. The
reset synchronizers, the flops of the clock switch's legs and the spare
flops kept for such stages (73 with an asynchronous reset and four on the
source clocks) are not scanned, 94 flops in all.

* ``test_mode`` and ``scan_en`` are 0 in function and 1 in ``shift``. In
  ``shift``, ``scan_clk`` at 100 MHz is the only clock on both trees.
* The shift simulation moves data through all 16 chains clean in 789 shift
  cycles on run 44's final database.

Spare cells
-----------

From release 1.2 the block carries spare cells for fixes by a metal-only
change. They are ordinary instances of the netlist, each named
``spare_<cluster>_<cell>``, with every input tied to its own cluster's tie
cells and every output open, so they change no port, arc or constraint of
the views. A chip-level tool must keep them: they are ``dont_touch`` but
for the flops, whose clock pins sit on the block's trees.

* The spare scan flops are on the 16 chains, which then hold 706 to 725
  flops each (run 44), and never end one.
* Each source clock's port buffer also drives two spare flops beside the
  switch, and the core insertion includes their load.
* ``views/hsb_instances.txt`` holds the count and checksum of every kind of
  instance of the final database, fill included, with the tool versions and
  the platform files' checksums. A rebuild of the layout is the released one
  only if it gives the same file.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/hsb/views/``, and ``make signoff`` builds them as well. The LEF
abstract, the six Liberty files and the three SDC files are also committed
under ``views/`` (``make copy-views``), where sign-off compares them with
those just built. The committed copies were made from run 44's final
database. Its LEF abstract is byte for byte that of releases 1.3 and 1.2,
while the Liberty and SDC files and the instance digest are new with the
layout. Sign-off on run 44 found all ten and the instance digest equal to
those that the build made. For release 1.3, sign-off on run 41 found all ten and the instance digest
equal to those that the build made, and sign-off in run 42 found them
equal to those of the second build. The views describe one instance and serve both.

.. list-table::
   :header-rows: 1

   * - view
     - holds
     - leaves out
   * - GDS
     - the layout of the block on every layer
     - the layout of the three SRAM macro types, for which the kit has no GDS
   * - LEF abstract
     - the bounding box as SIZE (270.324 by 208.440 um), the L as an OVERLAP
       footprint, the signal pins with their layers and boxes, the M8 and M9
       straps as supply pins, obstructions over the L on every occupied layer
     - anything in the notch, which stays free on every layer
   * - Liberty, one per mode (``fast``, ``powersave``, ``shift``) and
       corner (slow, fast)
     - the block's timing model from ``write_timing_model``, each corner
       made in its own session
     - the port driving cell, which the chip supplies. Figures through the
       SRAMs are estimates, since their views are typical only
   * - SDC, one per mode
     - the integration constraints, with clocks, case analysis and port
       budgets as resolved values
     - the driving cell and the loads that stand for the neighbours in
       sign-off
   * - Verilog
     - the final netlist, with the stitched chains, trees and repairs
     - models of the SRAM macros, which appear as instances
   * - SPEF, one per corner
     - the extracted parasitics of the final database, the same for both
       corners since the kit has one set of extraction rules
     - the inside of the SRAM macros

The abstract gives the OVERLAP layer last in its OBS statement. The kit's
technology LEF does not define OVERLAP, and OpenROAD warns (ODB-0176) and
drops whatever follows an unknown layer in the statement, so only the
footprint is lost and the obstructions of the routing layers stay. To use
the L footprint, the chip must read a technology LEF that has an OVERLAP
layer.

``write_timing_model`` makes arcs only to clocks on ports, and ``core_clk``
is generated inside the clock switch. The models therefore relate the core
interface arcs to ``clk_hi`` in ``fast`` and to ``clk_lo`` in
``powersave``, through the leg that the mode's case analysis holds. The
fabric arcs relate to ``fab_clk`` in both modes, and in ``shift`` every arc
relates to ``scan_clk``. The ``shift`` models hold the clock gates' SE pins
at 0, because OpenSTA passes no rising edge through a gate whose SE is held
at 1, and the registers and SRAM pins behind the clock gates would have no
clock.

The SDC files name pins inside the block. ``core_clk`` is generated at the
switch output, each port budget names as its reference pin the register
closest to its clock's mean arrival, and in ``fast`` and ``powersave`` the
case analysis holds pins of the switch's leg mux. The SDC files are
therefore valid against the hand-off netlist, and not against the Liberty
model alone.
