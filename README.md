# Issoudun-HSB

Issoudun-HSB is the HARQ soft-buffer manager of a 5G modem's downlink decode
pipeline. Each core cycle it takes 32 rate-dematched 6-bit LLRs, adds the
soft values stored for the same positions with saturation, sends the sums to
the LDPC decoder and writes them back, companded to 4 bits, into a 32 KB
4-way cache that is backed by external memory over AXI4. It is one flat
block, `hsb`, in ASAP7 at 1.0625 GHz, with 14 SRAM macros on an L-shaped
outline and three signoff modes (`fast`, `powersave`, `shift`).

![routed hsb with the spare clusters, run 44 (after its ECO stage)](doc/images/hsb_routed.png)

![placed hsb with the spare clusters in magenta, run 32](doc/images/hsb_spares_placed.png)

The table gives run 44 (runs/43), the layout of the register access
repair with the ECO stage's hold margin, and sign-off on it; it is signed
off with `--record`, and `--release` has not been run on it (see below).
The RTL has changed since, by the rate handshake repair (commit
`f1e5032`), and its layout, run 45, is not signed off (runs/45), so no
layout of the current RTL is signed off and the table is not of it.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, `fast`, setup | 941.18 ps | WNS +10.7 ps at the slow corner, extracted, into the output queue (`g_entry[1].beat[92]`) | runs/43 (`340d40f`) |
| core clock, `powersave`, setup | 1356.34 ps | WNS +19.9 ps at the slow corner, into the command FIFO's read data | runs/43 (`340d40f`) |
| hold, all three modes | 0 ps | +10.3 ps in `fast` and `powersave` and +1.7 ps in `shift` at the fast corner | runs/43 (`340d40f`) |
| core insertion delay, both functional modes | 350 ps (the plan's split: switch 85, tree 265) | 341.2 ps in `fast`, 341.8 ps in `powersave` (switch 80.3 and 80.9 ps, tree 218.3 to 260.9 ps) at the slow corner; 242.5 ps at the fast corner; extracted, our clock report | runs/43 (`340d40f`) |
| core skew, both functional modes | 80 ps | 42.6 ps at the slow corner, 39.0 ps at the fast corner, extracted | runs/43 (`340d40f`) |
| fabric insertion and skew | 350 ps, 80 ps | 151.7 ps, 19.3 ps at the slow corner, extracted | runs/43 (`340d40f`) |
| SRAM clock pins | inside release 1.0's tree window at both corners, on the tree database (the plan) | all 16 inside on the final database, at both corners | runs/43 (`340d40f`) |
| clock ports | a buffer ahead of every register and gate | every clock port drives one SLVT buffer | runs/17 (`14b3ca9`) |
| clock slew at the registers | 60 ps at the typical corner (sign-off) | 46.99 ps | runs/43 (`340d40f`) |
| slew | 320 ps | no pin over at any corner (worst 287.3 ps at the slow corner) | runs/43 (`340d40f`) |
| placed instances | about 67,000 at placement, 75,000 after trees and repairs (the corrected plan; first 50,000) | 69,759 at placement with the spares, 75,308 in the final database, plus taps, fill and 14 macros | runs/43 (`340d40f`) |
| utilization | 53% at first placement | 53.8% at placement (10,161 um2 of cells and 12,149 um2 of macros in the L's 41,488 um2 core), 55.6% in the final database | runs/43 (`340d40f`) |
| SLVT share | at most 28% | 3.35% (2,524 of 75,308 cells) | runs/43 (`340d40f`) |
| hits at sequential offsets, LLRs per core cycle | at least 32 | 32.00 (2,048 beats in 2,048 cycles, nothing else in flight) | bench `test=workload`, in sign-off of runs/43 (`340d40f`) |
| hits at sequential offsets while PREFETCH fills into other sets run, LLRs per core cycle | at least 32 (`bench_fill_hit_llrs_per_cycle`) | 32.00 (1,500 beats in 1,500 cycles while 32 fills run) | bench `test=sched`, in sign-off of runs/43 (`340d40f`) |
| hit latency, core cycles | at most 7 | 6, from the `dm_` handshake to the decoder taking the beat | bench `test=workload`, in sign-off of runs/43 (`340d40f`) |
| global route overflow | 0 | 0 | runs/43 (`340d40f`) |
| detailed route violations | 0 | 0 after the detailed route and 0 after the ECO's route | runs/43 (`340d40f`) |
| DRC | no class of error beyond a stock block's | 0 judged markers; 185,762 in rules that stock blocks break too (118 of 588 windows) | runs/43 (`340d40f`) |
| static IR drop per rail | 3% | 1.21% VDD, 1.41% VSS | runs/43 (`340d40f`) |
| scan chains | 16 | 16, shifted clean by `scripts/scan_shift.sh` on the final database (789 shift cycles) | runs/43 (`340d40f`) |
| rate changes | no lost or reordered beat, no pulse under half a `clk_hi` period | 8 changes under load and the core resets around them pass on the RTL and on the synthesized and final netlists; `tb/rate_probe.sh` on the RTL: shortest pulse 471.0 ps in zero-delay simulation | bench `test=rate`, runs/39, runs/43 (`340d40f`) (final netlist) |
| coverage | 90% of lines and of branches | 99.8% of lines, 99.5% of branches (the slave's wait for an idle bridge is not reached by the bench) | runs/43 (`340d40f`) (sign-off) |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; 109 (the walk owner load) survives in sign-off and is proved equivalent by `tests/walk_owner/prove.sh` | runs/43 (`340d40f`) (sign-off), runs/05 |
| power on the hit window (1507 to 3391 ns), typical corner, `fast` | goal 78 mW | 66.88 mW (clock tree 8.44, leakage 1.98); release 1.3 66.49 mW; release 1.2 66.29 mW; release 1.0 106.48 mW | runs/43 (`340d40f`); runs/41 (`b4ad290`); runs/35 (`cf2273a`); runs/19 (`6dc88be`) |
| power on the whole workload run | reported, no limit | release 1.1 63.12 mW; release 1.0 102.50 mW; not measured on releases 1.2 and 1.3 | runs/23 (`816dd42`); runs/18 (`6dc88be`) |
| spare cells | about 2% of the cell area, every logic site within about 15 um of a cluster | 2,061 spares, worst site 14.07 um from a spare over 1,686,962 sites, all as inserted (133 checks pass) | runs/43 (`340d40f`) |
| exact rebuild | a repeat build of the release commit matches the instance digest | run 44 was built once and not repeated; `rebuilt` 11 of 11 against its own committed views and digest. Release 1.3's second build (run 42) matched run 41 | runs/43 (`340d40f`), runs/42 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` on run 44 (30 checks pass; frozen, antenna, levels and record not applicable); `--release` and `make signoff` not run on it | runs/43 (`340d40f`) |

Figures that involve the SRAM macros rest on their typical-only timing views
and are estimates.

**The register access repair** (commit `e676a65`, runs/43) mends the core
register access that follows a short fabric reset. A fabric reset alone no
longer clears the bridge's request, so the core side finishes a cut access,
and the AHB slave loads the next access's words and raises its request
only once the handshake is idle; that access gets wait states until then
(*Issoudun-HSB interface*, Fabric reset alone). `tests/cfg_reset/next_access.sh`
runs the whole RTL through 1,512 cases of a cut write and the write after
it, in `powersave` and in the leg switch of a change to `clk_lo`. It fails
on release 1.3's RTL (116 runs) and passes on the repaired one. Run 43 laid
the repair out with release 1.3's flow and missed hold in `shift` by 7.2 ps
on one endpoint. The ECO stage now repairs hold to a margin of 12 ps
(commit `340d40f`), and run 44 took run 43's routed database through it.

**The rate handshake repair** (commit `f1e5032`, runs/45) mends the RATE
write that follows a short fabric reset. A fabric reset alone no longer
clears the AHB slave's rate request, so a change that the reset cuts runs
to its end and is answered after it, a RATE write gets an ERROR response
from the first edge after the reset until then, and every RATE write
answered OKAY starts a change to its own target (*Issoudun-HSB interface*,
Fabric reset alone). Only a reset of both sides clears the request.
`tests/cfg_reset/next_rate.sh` runs the whole RTL through 2,304 cases of a
cut RATE write and the RATE write after it, from both rates; it fails on
the RTL before the repair (45 runs) and passes on the repaired one. Each
mode of the ECO stage now reads the SPEF without the nets that an earlier
mode changed (commit `ac0dcbd`): their old parasitics had hidden about
15 ps of hold on the `shift` path that moved after the ECO route in runs
43 and 44.

**Release 1.3** is the repaired RTL (commit `62f2129`, runs/39) laid out
and signed off. It mends five defects at the ports: a beat taken on the
edge after a RELEASE is now held back (`dm_ready` closes for that edge),
beats that start a new line take the tag port ahead of the line engine so
that sequential hits keep one beat a cycle while fills run, `dm_ready` and
`sch_ready` fall when `core_rst_n` falls, `core_rate` leaves 1 on a
`clk_lo` edge in a core reset, and the words of a core register access keep
no fabric reset. Each defect has a test that fails on release 1.2's RTL and
passes on the repaired one: four in the bench's existing runs and one in
`tests/cfg_reset/run.sh`. Run 40 laid it out with the flow of release 1.2
and an ECO stage that moves registers far from their leaf clock gate, which
keeps the plan's 265 ps core tree (257.3 ps); its sign-off failed setup by
2.9 ps on seven `fab_clk` endpoints from `axi_arready`, which the ECO's own
timing had read at +2.6 ps before the touched nets were routed again. The
ECO stage now repairs setup to a margin of 10 ps (commit `b4ad290`). Run 41
took run 40's routed database through it: setup +11.0 ps at the slow
corner, and `signoff run signoff/hsb.toml --record` gave SIGNOFF PASS (29
checks pass) and wrote `runs/signoff.csv`. Run 42 built the same flow inputs a second time and ran `make signoff` on
it: SIGNOFF PASS (30 checks pass), its views, instance digest and sign-off
figures equal to run 41's, and our checks passing.

**Release 1.2** is commit `cf2273a`, tagged `v1.2` locally: spare cells in
the base layers. It changes nothing that a user of the block sees. About 2%
of the cell area goes into clusters of spare gates, scan flops, reset flops
and tie cells on a staggered 20 um grid, in the pair channels and at the
control units, so that a later fix can be made by changing only wires and
vias (*Issoudun-HSB plan*, Spare cells). The spare scan flops are on the 16
chains and the spare flops on the tree of the nearest registers' domain, two
on each source clock beside the switch. A spare-cell report runs in `make
signoff` and in CI, and the final database's instance digest
(`views/hsb_instances.txt`) is a view that sign-off's `rebuilt` compares
with every later build. The first build, run 27, missed the core insertion
limit (350.3 ps in `powersave`); the global router had put upper branch nets
of the tree on M4 and M5, and it now puts the clock nets above the leaves on
M6 and M7 (run 31; the detailed router still routes one branch partly on M5,
run 38). Runs 32 and 33 built that flow twice (commit `549c4aa`) and commit
`d3a0c4f` took run 32's record, views and digest. Run 35 (runs/35) is `make
signoff` from a clean checkout of `cf2273a` with an empty build/: the flow
to GDS, the views and digest equal to the committed ones, and `signoff run
signoff/hsb.toml --release` on the same build gave SIGNOFF PASS (30 checks
pass). Its first sign-off step in make was ended by the machine's memory
limit in the `routing` check, with three sign-off runs on the machine; run
again alone on the same build, it gave SIGNOFF PASS (30 checks pass) and our
checks passed inside make. Run 36 (runs/36) built the same commit again
beside it: SIGNOFF PASS in make's sign-off step, `rebuilt` 11 of 11 (the
same digest and views), our checks passing. Both builds have run 32's
netlist and 125 of its 126 figures (the other a run time), so run 32's
figures are release 1.2's. The route of a metal-only change was tried on run
33's final database (run 34), after a first pick of a spare whose output pin
lay under a held wire left a short; it is not part of the release.

**Release 1.1** is commit `84fa7f4`, tagged `v1.1` locally (a tag does not
travel with the landed history, so the Releases table names the commit).
It recovers power and changes nothing that a user of the block sees. Every
SRAM macro clock now passes a clock gate: one per data bank, enabled by the
bank's request decoded from registers, one per tag array way, and one on
each side of each FIFO, each forced on while its domain is in reset and
opened by `scan_en`. The gates stand where the SRAM leaf buffers stood, and
the clock tree's early leaves and branches were downsized. On the window of
sustained hits the block draws 65.86 mW against release 1.0's 106.48 mW.
Run 24 (runs/24) is `make signoff` from a clean checkout of that commit
with an empty build/: the flow to GDS with the ECO stage, SIGNOFF PASS in
its own sign-off step (31 checks pass; frozen, antenna and levels not
applicable), and our scan shift, clock, SLVT, four-state, clock switch,
rate probe and floorplan checks passing on its database. `signoff run
signoff/hsb.toml --release` on the same build then gave SIGNOFF PASS, and
`--record`, in a run of its own, wrote `runs/signoff.csv`. The build
repeated run 23 (same netlist, SPEF equal but for its date line, 125 of
sign-off's 126 figures equal, the other a run time), so the figures above,
made by run 23, are release 1.1's. Run 25 (runs/25) built the same
commit again in a later session from an empty build folder. It gave
SIGNOFF PASS in make's own sign-off step and with `--release`, our checks
passed, all ten views were equal to the committed ones, and all 16
recorded figures were equal to run 24's. Run 37 (runs/37) placed a clean
checkout of `84fa7f4` again on the current machine: 67,208 cells, 9,853 um2
and setup WNS +0.8 ps in `fast`, as in its own build; its later stages were
not run again.

Run 23 (runs/23) found and repaired the one miss of the first release 1.1
build (run 22, runs/22): 12 test enable pins of the output queue's clock
gate copies at 326.8 ps against the 320 ps slew limit at the fast corner.
The ECO stage now splits a test enable net that comes near the limit on the
extracted parasitics.

**Release 1.0** is commit `6dc88be` (runs/18): `make signoff` from a clean
checkout gave SIGNOFF PASS in its own sign-off step and with `--release`,
and repeated run 17 exactly. Its figures are run 17's and stand in runs/17.
It stays buildable from its own checkout: `make place` of a clean checkout
of `6dc88be` on the current machine gave its placement figures again
(67,327 cells, 9,838 um2 of cells, setup WNS +1.3 ps in `fast`), at two
threads and again at one in run 37 (runs/37); its later stages were not run
again.

Run 44, the layout of the register access repair, is **signed off** with
`signoff run signoff/hsb.toml --record` in the project checkout at
`8be85b5`, which holds its views and instance digest: SIGNOFF PASS (30 checks pass, lock among them; frozen, antenna and levels had nothing to judge), covering `fast`, `powersave` and `shift` at the slow, typical and fast corners, with setup +10.7 ps and hold +1.7 ps.
Our spare cell, scan shift, clock (with release 1.0's SRAM window), SLVT,
four-state, clock switch, both register access crossing, rate probe (on
the final netlist) and floorplan checks pass on its final database
(runs/43). `signoff run --release` has not been run on it, it was built
once, and `make signoff` was not run on it, so it is not a numbered
release; `runs/signoff.csv` holds its figures.

The current RTL, with the rate handshake repair, is **not signed off**.
Its layout, run 45 (`make gds views THREADS=7 VIEW_JOBS=3` at `f1e5032`,
with the ECO stage of `ac0dcbd`), placed with setup -0.4 ps, met setup
by 14.4 ps and hold by 10.0 ps at global route with no overflow, and then
kept one violation in detailed routing from its 20th iteration on; the
route had not ended when runs/45 was written, and no ECO, final
database, views or sign-off of it exist. The committed views are still
run 44's, of the RTL before the repair, so `signoff run` on this commit
does not judge the current RTL's layout.

Release 1.3 is **signed off**: SIGNOFF PASS for `hsb` in `fast`, `powersave` and
`shift` at the slow, typical and fast corners in `make signoff` (run 42),
with our spare cell, scan shift, clock, SLVT, four-state, clock switch,
register access crossing, rate probe and floorplan checks passing inside
it, and with `signoff run signoff/hsb.toml --release` in the project
checkout on the same build (runs/42). `signoff/pending` is
empty. Release 1.2 was
signed off in the same way at its own commit (run 35).

Open items and known weaknesses:
- The plan's split of the core insertion held in release 1.3 only because
  the ECO stage moved registers that lie far from their leaf clock gate
  (runs 40 and 41); in run 44 it moved none (tree up to 260.9 ps). The tree stage sizes leaf gates by their load count and places
  them by their registers' centre, and on run 40's first final database an
  output queue gate with registers up to 60 um away left two of them at
  267.9 ps against 265 ps. The move is judged on the routed parasitics of
  the nets before it; the final extraction then read 257.3 ps.
- `set_routing_layers` binds only the global router. A clock net that the
  ECO sends back through the router can leave M6 and M7: a larger leaf gate
  tried in run 40 moved the trunk branch net above it onto M2 to M5, and its
  other leaves came 9 ps later. The ECO stage therefore changes no cell on a
  trunk net.
- The bench cannot show the register access crossing's faults at zero
  delay, so two benches of our own hold that crossing:
  `tests/cfg_reset/run.sh`, the AHB slave and the bridge with a delay on
  each word bit, and `tests/cfg_reset/next_access.sh`, the whole RTL with
  the write after a short fabric reset. The main bench's fabric reset case
  passes with the words cleared as well, and it never reaches the slave's
  wait for an idle bridge (the only two lines that its coverage misses).
  `next_access.sh` runs with zero delay, judges an ERROR that changes
  nothing as correct, and cuts only writes, at fixed points of the
  handshake, in an otherwise idle block.
- `tests/cfg_reset/next_rate.sh` also runs with zero delay in an idle
  block, so each drain takes its shortest time, and the neighbours answer
  at once. It presents a refused write again on the first edge after each
  ERROR only, and does not look at `rate_done` or `irq`. From `fast` with
  resets of 1,260 ps or more the core's `rate_busy` reaches the fabric
  side before the partners' first edge, so those combinations cut the
  handshake but cannot show the fault; the loss of a later write of 0
  after a cut change to `clk_lo` is never reached.
- A fabric reset clears the fabric side of the event handshakes, so an
  event that the core handed over just before the reset can be set in
  EVENTS again after it. The crossing waiver's reason says so;
  *Issoudun-HSB interface* does not, and no test looks at it.
- The ECO stage times its repairs on the parasitics of the wires before
  them, and the nets it touches are routed again afterwards. Its setup
  margin of 10 ps covers the 5.1 ps that one port path moved in run 40,
  and its hold margin of 12 ps the 10.2 ps that one `shift` path moved in
  run 43. That path, from the fabric reset synchronizer to the line
  engine's synchronizer of it between the two trees, is run 44's worst
  hold endpoint at +1.7 ps (fast corner). Its fan-out net had lost 17 of
  its 32 loads to a new buffer in the `fast` session, and the `shift`
  session still timed it on its old 47.1 fF wire (13.8 fF after the
  route). The ECO stage now drops such nets from each mode's SPEF
  (`ac0dcbd`); on run 44's databases its `shift` session then read that
  hold at -17.9 ps before its repair. No final layout has yet shown the
  change.
- The metal-only trial's change script does not check that held wires
  leave a spare's pins reachable. Its first pick on run 33's database did
  not, the route left a short with a held net, and the trial was run again
  with that spare excluded (`METAL_EXCLUDE`, runs/34). The trial ran in a
  checkout of `549c4aa` with the change script of `d3a0c4f`, on run 33's
  final database; `make metal-trial` stays in
  the tree, outside the build and CI, and was not run on any later layout.
- Every figure through the SRAM macros rests on their typical-only timing
  views and is an estimate, in the Liberty views too.
- The sign-off's DRC deck ran on 118 of the layout's 588 windows in every
  run; the other windows were not checked.
- Equivalence leaves `scan_out` unchecked. Between the RTL and the
  netlist it rests six of 35,783 compare points on random simulation
  (20,000 cycles): among them the two low address bits of the AHB slave's
  held address phase and of its access words, which keep no reset, and the
  line engine's walk owner (run 44).
- Sign-off's `clock_skew_ns` (158.8 ps in run 44) has no limit. It is the
  spread of `scan_clk` over both trees in `shift`, which are not balanced
  against each other (*Issoudun-HSB integration*, Clocks).
- The integration SDC names a port register's clock pin as
  `-reference_pin`, so it changes whenever the tree changes.
- The ECO route learns one blocked pin per try (one retry in run 23, two
  in runs 43 and 44, out of three allowed).
- The placed cell count (75,308 in run 44, with 2,061 spares) stays well above the
  requirement's estimate of 50,000; nothing was cut or padded to move it.
- The power figures are sign-off's at the typical corner in `fast`, with the
  activity of the workload run, whose part up to the end of the power
  window is unchanged; the macros' fixed supply figures (24.4 mW) are the
  specification's and were not measured. Power over the whole workload run
  was not measured after release 1.1.
- The GDS of two builds of one commit differs. For release 1.3 (runs 41
  and 42) `scripts/gds_compare.py` read both streams as records: of
  16,229,130 records, only the time stamps of the library and of its 159
  structures differ. The bytes of release 1.2's two builds (runs 35 and
  36) were not compared in this way.
- The hit pipeline model covers the new tag port priority (runs/39), but
  its table of rules taken out one at a time was not run again, apart from
  the replay of the S2 beat on a tag write.

The RTL was frozen at commit `0206cbe` (see *Issoudun-HSB plan*, RTL
freeze, for the frozen outline) and changed at commit `62f2129` to repair
five defects at the ports (runs/39), at commit `e676a65` to repair the
core register access after a fabric reset (runs/43) and at commit
`f1e5032` to repair the RATE write after a fabric reset (runs/45), each
with a test that fails on the RTL before it. A later RTL change needs a reason from a report, a review or a
failing test.

The hand-off views are built by `make views` from the final database into
`build/hsb/views/`: the GDS, a LEF abstract with the L as OVERLAP shapes and
the notch free on every layer, Liberty per mode at the slow and fast
corners, integration SDC per mode, the final netlist and the SPEF. The
LEF, the Liberty files and the SDC are also committed under `views/`, where
sign-off compares them with those just built;
those committed now are run 44's, with its instance digest (its LEF is
byte for byte release 1.3's), and those of releases 1.3 and 1.2 stand at
their commits. *Issoudun-HSB integration* describes them, and *Issoudun-HSB rate
switch* the rate change sequence.

## Releases

| version | commit | run record | what changed |
|---|---|---|---|
| 1.0 | `6dc88be` | `runs/18-release.rst` (built by run 18, the same build as run 17) | first signed-off release: the full block with its 14 SRAM macros on the L outline, SIGNOFF PASS in all three modes at every corner |
| 1.1 | `84fa7f4` | `runs/24-release.rst` (built by run 24, the same build as run 23) | power recovery: clock gates on every SRAM macro clock, a trimmed clock tree, power judged on a window of the sustained-hit phase (65.86 mW against 106.48 mW), and the ECO's split of test enable nets near the slew limit |
| 1.2 | `cf2273a` | `runs/35-release.rst` (built by run 35, repeated by run 36 with the same instance digest) | spare cells for metal-only fixes: 2,033 cells in 99 clusters within 14.07 um of every logic site, on the chains and trees; an instance digest that `rebuilt` compares with every later build; clock nets above the leaves globally routed on M6 and M7; a metal-only route tried (run 34, not released) |
| 1.3 | `4492b0a` | `runs/42-release.rst` (built by run 42, the same build as run 41; `--release` on it), `runs/41-setup-margin.rst` | five repairs at the ports (RELEASE order, the tag port's priority for beats, readies gated by the core reset, `core_rate` through a core reset, the register access words kept through a fabric reset), each with a test; the goal `bench_fill_hit_llrs_per_cycle` met (32.00); the ECO stage's register move for the core tree split and its 10 ps setup margin |

Run 40 (`34af977`, `runs/40-repairs-build.rst`), the repaired RTL's first layout, is not a release: it missed setup by 2.9 ps on seven fabric endpoints. Run 43 (`e676a65`, `runs/43-access-repair.rst`), the register access repair's first layout, missed hold in `shift` by 7.2 ps on one endpoint. Run 44 (`340d40f`, same record) is signed off with `--record` but has not had `--release`, so it is not a release. Run 45 (`f1e5032` with `ac0dcbd`'s ECO stage, `runs/45-rate-repair.rst`), the rate handshake repair's first layout, had not ended its detailed route.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds simulation models of the three kit cells that the RTL instantiates, for our own simulators only |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `tests/` | directed case inputs (`tests/cases/`), the clock switch bench, the register access crossing benches, fault cases |
| `model/` | Murphi models of the line protocol and the hit pipeline |
| `constraints/` | SDC for `fast`, `powersave` and `shift` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, design review, model notes |
| `runs/` | run table and run records |

## Use

The tools are those installed on the build machine: `signoff` (the sign-off
command, which the project needs), OpenROAD and OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout, and `rumur` for the models.

| command | what it does |
|---|---|
| `make test` | the CI run: sign-off of lock, design, bench, mutants and coverage; our own RTL checks (clock switch, register access crossing, next access and next RATE write after a fabric reset, four-state, walk owner proof, rate probe, power window), each also on a bad input; the flow through placement; the early sign-off on the placed database; the floorplan check; the spare-cell report on the placed database and its fault |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/hsb.toml`, and our own spare cell, scan, clock, SLVT, four-state, clock switch, register access crossing, next access, next RATE write, rate probe and floorplan checks |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/hsb/` |
| `make cts`, `make route` | clock trees with repairs by mode, global and detailed routing |
| `make eco`, `make final`, `make gds` | the ECO repairs by mode with a new route if anything changed, the final database with extraction, the GDS |
| `bash scripts/scan_shift.sh [db]` | scan shift simulation through all 16 chains |
| `openroad -exit -no_init scripts/clock_report.tcl` | skew and insertion delay per domain and mode |
| `make clocks slvt` | the clock report and the SLVT share on the final database |
| `python scripts/ir_map.py RUN --label "run N, ..." --out doc/images/hsb_ir_drop.png` | the labelled IR drop map of both rails from a sign-off run folder (needs matplotlib, which CI does not install; not run in CI) |
| `bash scripts/power_estimate.sh [--spef FILE] db out [from_ns to_ns]` | power at the typical corner in `fast` of a placed, routed or final database, with the activity of the workload run on its own netlist in Verilator, per group, macro and instance; an estimate for judging clock gating ahead of sign-off |
| `openroad -exit -no_init scripts/grid_drop.tcl` | static drop of a database's grid, or of another grid drawn in its place (`GRID_DEFINITION`), under the instance power of an earlier sign-off run (`GRID_POWER`); an estimate for choosing a grid |
| `python scripts/gds_compare.py A.gds B.gds` | compares two GDS streams record by record and passes only if they differ at most in their time stamps; fails on a moved coordinate (runs/42) |
| `make views` | the hand-off views from the final database, the instance digest among them; `make copy-views` refreshes `views/` |
| `make spare-report` | the spare-cell report on the final database (counts, reach from every site, ties, open outputs, chains, places since insertion) |
| `make metal-trial` | the route of a metal-only change on the final database (`METAL_CHANGE`, by default the trial change onto a spare buffer), the clock wire comparison and the trial's sign-off of frozen layers and timing |
| `bash tb/rate_probe.sh [netlist]` | the rate change bench with a probe on `core_clk`, on the RTL or a netlist; `--self-test` must report short pulses |
| `make model` | Murphi models (outside CI) |
| `tests/clock_switch/run.sh` | the clock switch bench |
| `tests/cfg_reset/run.sh` | the register access crossing of the AHB slave and the bridge, with a delay on each word bit, cut by a fabric reset; `--clear-words` must report wrong writes |
| `tests/cfg_reset/next_rate.sh` | the whole RTL with a RATE write cut by a fabric reset, from `fast` and from `powersave`, and the next RATE write at each of the first three edges after it, presented again after each ERROR (2,304 runs); `--clear-rate-request` builds a slave whose fabric reset clears its rate request, and must report lost RATE writes |
| `tests/cfg_reset/next_access.sh` | the whole RTL with a core register write cut by a fabric reset and the next write at each of the first three edges after it, in `powersave` and in a leg switch (1,512 runs); `--clear-request` builds a bridge whose fabric reset clears its request, and must report lost or misdirected writes |
| `scripts/fourstate.sh` | four-state Icarus run after reset |
| `bash tests/walk_owner/prove.sh [dir]` | equivalence proof of the line engine against mutant 108 (the walk owner load), with a wrong change that must be refuted |

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the content of its inputs changes.
