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

## Status

The current RTL (commit `f1e5032`, the rate handshake repair) has **no
signed-off layout**. Its layout, run 46 (runs/46), was built from
synthesis through the detailed route and the ECO stage's three modes, and
was stopped in the third try of its ECO route, so no final database,
views or sign-off of it exist.

The last finished and signed-off layout is run 44 (runs/43), of RTL
`e676a65`, signed off with `signoff run signoff/hsb.toml --record` at
commit `8be85b5`: SIGNOFF PASS, 30 checks pass, covering `fast`,
`powersave` and `shift` at the slow, typical and fast corners. Its views
and instance digest are those committed under `views/`, and the table
gives its figures. Run 44 still has the fault that the rate handshake
repair mends: a RATE write right after a short fabric reset that cut
another RATE write is answered OKAY, sets `rate_done` and is never
carried out (*Issoudun-HSB interface*, Fabric reset alone). `signoff run`
on the current commit therefore judges run 44's views against the
current RTL's checks, and does not judge a layout of the current RTL.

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

## Open items and known weaknesses

- **Not a numbered release.** Run 44 was built once; `make signoff` and
  `signoff run --release` were not run on it, and no second build has
  compared its instance digest.
- **ECO timing before its route.** The ECO stage times its repairs on the
  parasitics of the routed database and routes the nets that it touched
  again afterwards, so a repaired path can move. It repairs setup to a
  margin of 10 ps and hold to 12 ps, and drops from each mode's SPEF the
  nets that an earlier mode left without wires.In run 44 the worst
  `shift` hold path moved from +12.0 ps in the ECO's view to +1.7 ps on the
  final extraction, by the old parasitics of a net that an earlier mode had
  changed; in run 46, with such nets dropped, the `shift` session read
  -1.4 ps before its repair. No final extraction of run 46 exists yet.
- **The core tree split.** The tree stage sizes leaf gates by their load
  count and places them by their registers' centre; a register far from
  its leaf gate can come late. The ECO stage moves a register within 5 ps
  of the plan's 265 ps tree that lies more than 25 um from its leaf clock
  driver next to that driver (none moved in runs 44 and 46).
- **Clock layers.** `set_routing_layers` binds only the global router, so
  a clock net that the ECO sends back through the router can leave M6 and
  M7. The ECO stage therefore changes no cell on a trunk net.
- **The ECO route** learns one blocked pin per try, out of three tries
  (two retries in runs 43 and 44; run 46 needed two as well, and its third
  try had not ended).
- **The detailed route** ends after 21 iterations.Run 46 ended it with one M4 spacing
  marker between a signal net and `VDD`, which the ECO route frees and
  routes again with its own nets; no final database has yet shown it
  cleared.
- **Crossing benches.** The bench cannot show the register access
  crossing's faults at zero delay, so `tests/cfg_reset/run.sh` (the AHB
  slave and the bridge with a delay on each word bit) and
  `tests/cfg_reset/next_access.sh` (the whole RTL) hold it. The main
  bench's fabric reset case passes with the words cleared as well, and it
  never reaches the slave's wait for an idle bridge (the only two lines
  that its coverage misses). `next_access.sh` runs with zero delay, judges
  an ERROR that changes nothing as correct, and cuts only writes, at fixed
  points of the handshake, in an otherwise idle block.
- **`tests/cfg_reset/next_rate.sh`** also runs with zero delay in an idle
  block, so each drain takes its shortest time, and the neighbours answer
  at once. It presents a refused write again on the first edge after each
  ERROR only, and does not look at `rate_done` or `irq`. From `fast`, with
  resets of 1,260 ps or more, the core's `rate_busy` reaches the fabric
  side before the partners' first edge, so those combinations cut the
  handshake but cannot show the fault; the loss of a later write of 0
  after a cut change to `clk_lo` is never reached.
- **Events after a fabric reset.** A fabric reset clears the fabric side of
  the event handshakes, so an event that the core handed over just before
  the reset can be set in EVENTS again after it. The crossing waiver's
  reason says so; *Issoudun-HSB interface* does not, and no test looks at
  it.
- **SRAM timing views** are typical-only, so every figure through the SRAM
  macros is an estimate, in the Liberty views too.
- **DRC** of the sign-off deck runs on 118 of the layout's 588 windows; the
  other windows are not checked.
- **Equivalence** leaves `scan_out` unchecked. Between the RTL and the
  netlist it rests six of 35,783 compare points on random simulation (20,000
  cycles), among them the two low address bits of the AHB slave's held
  address phase and of its access words, which keep no reset, and the line
  engine's walk owner.
- **`clock_skew_ns`** (158.8 ps in run 44) has no limit. It is the spread of
  `scan_clk` over both trees in `shift`, which are not balanced against
  each other (*Issoudun-HSB integration*, Clocks).
- **The integration SDC** names a port register's clock pin as
  `-reference_pin`, so it changes whenever the tree changes.
- **The cell count** (75,308 in run 44's final database, with 2,061
  spares) is well above the requirement's estimate of 50,000; nothing was
  cut or padded to move it.
- **Power** figures are sign-off's at the typical corner in `fast`, with the
  activity of the workload run, whose part up to the end of the power
  window is unchanged; the macros' fixed supply figures (24.4 mW) are the
  specification's and were not measured. Power over the whole workload run
  was last measured on release 1.1 (63.12 mW, runs/23).
- **GDS of two builds** of one commit differs in time stamps. For release
  1.3 (runs 41 and 42) `scripts/gds_compare.py` found that only the time
  stamps of the library and of its 159 structures differ among 16,229,130
  records; the streams of other builds were not compared in this way.
- **The hit pipeline model** covers the tag port priority (runs/39), but
  its table of rules taken out one at a time has not been run again since,
  apart from the replay of the S2 beat on a tag write.
- **The IR drop picture** (`doc/images/hsb_ir_drop.png`) is release 1.2's
  (run 35); the table gives the current figures.
- **The metal-only trial** (`make metal-trial`) stays in the tree, outside
  the build and CI. It ran in a checkout of `549c4aa` with the change
  script of `d3a0c4f`, on run 33's final database (runs/34), and on no
  later layout. Its change script does not check that held wires leave a
  spare's pins reachable: its first pick left a short with a held net, and
  the trial was run again with that spare excluded (`METAL_EXCLUDE`).

## RTL

The RTL was frozen at commit `0206cbe` (*Issoudun-HSB plan*, RTL freeze)
and has changed three times since, each time with a test that fails on the
RTL before the change:
- `62f2129` mends five defects at the ports (runs/39): a beat taken on the
  edge after a RELEASE is held back, beats that start a new line take the
  tag port ahead of the line engine, `dm_ready` and `sch_ready` fall with
  `core_rst_n`, `core_rate` leaves 1 on a `clk_lo` edge in a core reset,
  and the words of a core register access keep no fabric reset.
- `e676a65` mends the core register access that follows a short fabric
  reset (runs/43): a fabric reset alone keeps the bridge's request, the core
  side finishes a cut access, and the next access gets wait states until
  the handshake is idle. `tests/cfg_reset/next_access.sh` fails on the RTL
  before it (116 of 1,512 runs).
- `f1e5032` mends the RATE write that follows a short fabric reset
  (runs/45): a fabric reset alone keeps the AHB slave's rate request, so a
  change that the reset cuts runs to its end and is answered after it, a
  RATE write gets an ERROR response until then, and every RATE write
  answered OKAY starts a change to its own target. Only a reset of both
  sides clears the request. `tests/cfg_reset/next_rate.sh` fails on the RTL
  before it (45 of 2,304 runs).

*Issoudun-HSB interface*, Fabric reset alone, gives what the block does in
a fabric reset. A later RTL change needs a reason from a report, a review
or a failing test.

## Views

`make views` builds the hand-off views from the final database into
`build/hsb/views/`: the GDS, a LEF abstract with the L as OVERLAP shapes
and the notch free on every layer, Liberty per mode at the slow and fast
corners, integration SDC per mode, the final netlist and the SPEF. The
LEF, the Liberty files, the SDC and the instance digest
(`views/hsb_instances.txt`) are also committed under `views/`, where
sign-off compares them with those just built; those committed are
run 44's (its LEF is byte for byte that of every release). *Issoudun-HSB integration* describes them, and *Issoudun-HSB
rate switch* the rate change sequence.

## Releases

| version | commit | run record | what changed |
|---|---|---|---|
| 1.0 | `6dc88be` | `runs/18-release.rst` (built by run 18, the same build as run 17) | first signed-off release: the full block with its 14 SRAM macros on the L outline, SIGNOFF PASS in all three modes at every corner |
| 1.1 | `84fa7f4` | `runs/24-release.rst` (built by run 24, the same build as run 23; repeated by run 25) | power recovery: clock gates on every SRAM macro clock, a trimmed clock tree, power judged on a window of the sustained-hit phase (65.86 mW against 106.48 mW), and the ECO's split of test enable nets near the slew limit |
| 1.2 | `cf2273a` | `runs/35-release.rst` (built by run 35, repeated by run 36 with the same instance digest) | spare cells for metal-only fixes: 2,033 cells in 99 clusters within 14.07 um of every logic site, on the chains and trees; an instance digest that `rebuilt` compares with every later build; clock nets above the leaves globally routed on M6 and M7 |
| 1.3 | `4492b0a` | `runs/42-release.rst` (built by run 42, the same build as run 41; `--release` on it), `runs/41-setup-margin.rst` | five repairs at the ports, each with a test; the goal `bench_fill_hit_llrs_per_cycle` met (32.00); the ECO stage's register move for the core tree split and its 10 ps setup margin |

Each release was `make signoff` from a clean checkout with an empty
`build/` and `signoff run signoff/hsb.toml --release` on that build, and
each was built twice with equal figures; its record tells how. Tags
`v1.0` to `v1.3` name these commits in a local checkout only. Layouts
signed off with `--record` but not released: run 44 (`8be85b5`, runs/43),
the register access repair, which lacks the rate handshake repair.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds simulation models of the three kit cells that the RTL instantiates, for our own simulators only |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `tests/` | directed case inputs (`tests/cases/`), the clock switch bench, the register access and rate crossing benches, fault cases |
| `model/` | Murphi models of the line protocol and the hit pipeline |
| `constraints/` | SDC for `fast`, `powersave` and `shift` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, integration notes, design review, model notes |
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
