# Issoudun-HSB

Issoudun-HSB is the HARQ soft-buffer manager of a 5G modem's downlink decode
pipeline. Each core cycle it takes 32 rate-dematched 6-bit LLRs, adds the
soft values stored for the same positions with saturation, sends the sums to
the LDPC decoder and writes them back, companded to 4 bits, into a 32 KB
4-way cache that is backed by external memory over AXI4. It is one flat
block, `hsb`, in ASAP7 at 1.0625 GHz, with 14 SRAM macros on an L-shaped
outline and three signoff modes (`fast`, `powersave`, `shift`).

![routed hsb with the spare clusters, run 32](doc/images/hsb_routed.png)

![placed hsb with the spare clusters in magenta, run 32](doc/images/hsb_spares_placed.png)

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, `fast`, setup | 941.18 ps | WNS +1.7 ps at the slow corner, extracted | runs/23 (`816dd42`) |
| core clock, `powersave`, setup | 1356.34 ps | WNS +22.5 ps at the slow corner, extracted | runs/23 (`816dd42`) |
| hold, all three modes | 0 ps | +3.4 ps at the fast corner in `shift`, +3.7 ps in `fast` and `powersave`, +13.2 ps at the typical corner | runs/23 (`816dd42`) |
| core insertion delay, both functional modes | 350 ps (the plan's split: switch 85, tree 265) | 325.1 ps in `fast`, 326.8 ps in `powersave` (switch 81.0 and 82.7 ps, tree 196.4 to 244.1 ps) at the slow corner; 228.4 and 228.8 ps at the fast corner; extracted | runs/23 (`816dd42`) |
| core skew, both functional modes | 80 ps | 47.7 ps at the slow corner, 42.0 ps at the fast corner, extracted | runs/23 (`816dd42`) |
| fabric insertion and skew | 350 ps, 80 ps | 147.1 ps, 13.5 ps at the slow corner, extracted | runs/23 (`816dd42`) |
| SRAM clock pins | inside release 1.0's tree window at both corners | all 16 inside, each behind its own clock gate | runs/23 (`816dd42`) |
| clock ports | a buffer ahead of every register and gate | every clock port drives one SLVT buffer | runs/17 (`14b3ca9`) |
| clock slew at the registers | 60 ps at the typical corner (sign-off) | 46.69 ps, 0 of 11,155 clock pins over | runs/23 (`816dd42`) |
| slew | 320 ps | no pin over at any corner (worst 312.7 ps at the slow corner) | runs/23 (`816dd42`) |
| placed instances | about 67,000 at placement, 75,000 after trees and repairs (the corrected plan; first 50,000) | 67,208 at placement, 72,097 in the final database, plus taps, fill and 14 macros | runs/23 (`816dd42`) |
| utilization | 53% at first placement | 53.0% at placement | runs/23 (`816dd42`) |
| SLVT share | at most 28% | 2.88% (2,073 of 72,097 cells) | runs/23 (`816dd42`) |
| hits, LLRs per core cycle | at least 32 | 32.00 (2,048 beats in 2,048 cycles) | bench `test=workload`, in sign-off of runs/23 (`816dd42`) |
| hit latency, core cycles | at most 7 | 6, from the `dm_` handshake to the decoder taking the beat | bench `test=workload`, in sign-off of runs/23 (`816dd42`) |
| global route overflow | 0 | 0 | runs/23 (`816dd42`) |
| detailed route violations | 0 | 0 after the detailed route and 0 after the ECO's route | runs/23 (`816dd42`) |
| DRC | no class of error beyond a stock block's | 0 judged markers; 182,774 in 18 rules that stock blocks break too (118 of 588 windows) | runs/23 (`816dd42`) |
| static IR drop per rail | 3% | 1.42% VDD, 1.34% VSS, worst at clock tree leaves (feed points at 24 and 29 bump sites) | runs/23 (`816dd42`) |
| scan chains | 16 | 16, shifted clean by `scripts/scan_shift.sh` on the final database (761 shift cycles) | runs/23 (`816dd42`) |
| rate changes | no lost or reordered beat, no pulse under half a `clk_hi` period | 8 changes under load pass on the RTL and on the synthesized and final netlists; shortest pulse 471.0 ps in zero-delay simulation | bench `test=rate`, `tb/rate_probe.sh`, runs/23 (`816dd42`) |
| coverage | 90% of lines and of branches | 100% of lines, 99.8% of branches | runs/23 (`816dd42`) (sign-off) |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; 109 survives in sign-off and is proved equivalent by `tests/walk_owner/prove.sh` | runs/23 (`816dd42`) (sign-off), runs/05 |
| power on the hit window (1507 to 3391 ns), typical corner, `fast` | goal 78 mW | release 1.1 65.86 mW (clock tree 8.09, leakage 1.97); release 1.0 106.48 mW | runs/23 (`816dd42`); runs/19 (`6dc88be`) |
| power on the whole workload run | reported, no limit | release 1.1 63.12 mW; release 1.0 102.50 mW | runs/23 (`816dd42`); runs/18 (`6dc88be`) |
| spare cells | about 2% of the cell area, every logic site within about 15 um of a cluster | run 32: 2,033 cells, 256.1 um2 (2.4% of the cell area) in 99 clusters (60 full, 12 mixed, 25 reduced, 2 switch; by domain 91 `core_clk`, 6 `fab_clk`, one on each of `clk_hi` and `clk_lo`); 240 spare flops on the `core_clk` (210) and `fab_clk` (30) trees and 4 on the source clock buffers; worst site 14.07 um from a spare over 1,686,962 sites; utilization at placement 53.7% against 53.0% | runs/32 (`549c4aa`) |
| S5 worst slack at placement | kept from release 1.1 | run 32 +0.3 ps in `fast`, +403.0 ps in `powersave`; release 1.1 +0.8 ps and +403.5 ps | runs/32 (`549c4aa`), runs/26 |
| power on the hit window with spares | goal 78 mW | run 32 66.29 mW (clock tree 8.16 mW) against release 1.1's 65.86 mW | runs/32 (`549c4aa`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` of the release commit and with `--release`: 31 checks pass, frozen, antenna and levels not applicable | runs/24 and runs/25 (`84fa7f4`), runs/23 (`816dd42`) |

Figures that involve the SRAM macros rest on their typical-only timing views
and are estimates.

**Release 1.2**, spare cells in the base layers, has a candidate and is not
released. It changes nothing that a user of the block sees. About 2% of
the cell area goes into clusters of spare gates, scan flops, reset flops
and tie cells on a staggered 20 um grid, in the pair channels and at the
control units, so that a later fix can be made by changing only wires and
vias (*Issoudun-HSB plan*, Spare cells). The spare scan flops are on the 16
chains and the spare flops on the tree of the nearest registers' domain,
two on each source clock beside the switch. A spare-cell report runs in
`make signoff` and in CI, and the final database's instance digest
(`views/hsb_instances.txt`) is a view that sign-off's `rebuilt` compares
with every later build. The first build, run 27, missed the core insertion
limit (350.3 ps in `powersave`); the global router had put upper branch
nets of the tree on M4 and M5, and the clock nets above the leaves are now
routed on M6 and M7 only (run 31). Runs 32 and 33 built commit `549c4aa`
twice from clean checkouts: sign-off passed every check but `rebuilt` and
`record`, which compare with the earlier views and release 1.1's record,
our checks passed on run 32 (core insertion 344.1 ps, skew 72.1 ps), and
both builds wrote the same instance digest and views. Commit `d3a0c4f`
holds run 32's record (`--record`), views and digest. The release build of
that content from a clean checkout, with `--release`, and its repeat have
not run yet. The route of a metal-only change was tried on run 32's final
database (run 34), after a first pick of a spare whose output pin lay
under a held wire left a short.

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
recorded figures were equal to run 24's.

Run 23 (runs/23) found and repaired the one miss of the first release 1.1
build (run 22, runs/22): 12 test enable pins of the output queue's clock
gate copies at 326.8 ps against the 320 ps slew limit at the fast corner.
The ECO stage now splits a test enable net that comes near the limit on the
extracted parasitics.

**Release 1.0** is commit `6dc88be` (runs/18): `make signoff` from a clean
checkout gave SIGNOFF PASS in its own sign-off step and with `--release`,
and repeated run 17 exactly. Its figures are run 17's and stand in runs/17.
It stays buildable from its own checkout: `make place THREADS=2` of a clean
checkout of `6dc88be` on the current machine gave run 17's placement again
(67,327 cells, 9,838 um2 of cells, setup WNS +1.3 ps in `fast`); its later
stages were not run again.

The design is **signed off**: SIGNOFF PASS for `hsb` in `fast`,
`powersave` and `shift` at the slow, typical and fast corners, with run 24's
record in `runs/signoff.csv`. Our scan shift, clock, SLVT, four-state, clock
switch, rate probe and floorplan checks pass on run 24's database and run
inside `make signoff`. Nothing is pending in `signoff/pending`.

Open items and known weaknesses:
- Release 1.2 is not released: its release build from a clean checkout,
  `--release` on that build and the repeat build have not run. Its
  candidate (runs 32 and 33) passes; `runs/signoff.csv` and the committed
  views and digest are run 32's, so release 1.1's figures in the table above
  stand for release 1.1 only.
- The core insertion at global route (329.2 ps in run 31) is 15 ps below
  the extracted figure (344.1 ps in run 32), where release 1.1 read the
  same at both; the cause was not looked for.
- The metal-only trial's change script does not check that held wires
  leave a spare's pins reachable. Its first pick on run 32's database did
  not, the route left a short with a held net, and the trial was run again
  with that spare excluded (`METAL_EXCLUDE`, runs/34).
- Every figure through the SRAM macros rests on their typical-only timing
  views and is an estimate, in the Liberty views too.
- The sign-off's DRC deck ran on 118 of the layout's 588 windows
  (run 23); the other windows were not checked.
- Equivalence leaves `scan_out` unchecked and rests two compare points on
  random simulation.
- Sign-off's `clock_skew_ns` (141.9 ps in run 23) has no limit. It is the
  spread of `scan_clk` over both trees in `shift`, which are not balanced
  against each other (*Issoudun-HSB integration*, Clocks).
- The integration SDC names a port register's clock pin as
  `-reference_pin`, so it changes whenever the tree changes.
- The ECO route learns one blocked pin per try (one retry in run 23).
- The placed cell count (72,097) stays well above the requirement's
  estimate of 50,000; nothing was cut or padded to move it.
- The power figures are sign-off's at the typical corner in `fast`, with the
  activity of the locked workload run; the macros' fixed supply figures
  (24.4 mW) are the specification's and were not measured.

The RTL is frozen at commit `0206cbe` (see *Issoudun-HSB plan*, RTL freeze,
for the frozen outline). A later RTL change needs a reason from a report, a
review or a failing test.

The hand-off views are built by `make views` from the final database into
`build/hsb/views/`: the GDS, a LEF abstract with the L as OVERLAP shapes and
the notch free on every layer, Liberty per mode at the slow and fast
corners, integration SDC per mode, the final netlist and the SPEF. The
LEF, the Liberty files and the SDC are also committed under `views/`, where
sign-off compares them with those just built; those committed now are run
32's, with the instance digest, and release 1.1's stand at its commit. *Issoudun-HSB integration* describes them, and *Issoudun-HSB rate
switch* the rate change sequence.

## Releases

| version | commit | run record | what changed |
|---|---|---|---|
| 1.0 | `6dc88be` | `runs/18-release.rst` (built by run 18, the same build as run 17) | first signed-off release: the full block with its 14 SRAM macros on the L outline, SIGNOFF PASS in all three modes at every corner |
| 1.1 | `84fa7f4` | `runs/24-release.rst` (built by run 24, the same build as run 23) | power recovery: clock gates on every SRAM macro clock, a trimmed clock tree, power judged on a window of the sustained-hit phase (65.86 mW against 106.48 mW), and the ECO's split of test enable nets near the slew limit |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds simulation models of the three kit cells that the RTL instantiates, for our own simulators only |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `tests/` | directed case inputs (`tests/cases/`), the clock switch bench, fault cases |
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
| `make test` | the CI run: sign-off of lock, design, bench, mutants and coverage; the flow through placement; the early sign-off on the placed database; the floorplan check; the spare-cell report on the placed database and its fault |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/hsb.toml`, and our own scan, clock, SLVT, four-state, clock switch, rate probe and floorplan checks on the final database |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/hsb/` |
| `make cts`, `make route` | clock trees with repairs by mode, global and detailed routing |
| `make eco`, `make final`, `make gds` | the ECO repairs by mode with a new route if anything changed, the final database with extraction, the GDS |
| `bash scripts/scan_shift.sh [db]` | scan shift simulation through all 16 chains |
| `openroad -exit -no_init scripts/clock_report.tcl` | skew and insertion delay per domain and mode |
| `make clocks slvt` | the clock report and the SLVT share on the final database |
| `python scripts/ir_map.py RUN --label "run N, ..." --out doc/images/hsb_ir_drop.png` | the labelled IR drop map of both rails from a sign-off run folder (needs matplotlib, which CI does not install; not run in CI) |
| `bash scripts/power_estimate.sh [--spef FILE] db out [from_ns to_ns]` | power at the typical corner in `fast` of a placed, routed or final database, with the activity of the workload run on its own netlist in Verilator, per group, macro and instance; an estimate for judging clock gating ahead of sign-off |
| `openroad -exit -no_init scripts/grid_drop.tcl` | static drop of a database's grid, or of another grid drawn in its place (`GRID_DEFINITION`), under the instance power of an earlier sign-off run (`GRID_POWER`); an estimate for choosing a grid |
| `make views` | the hand-off views from the final database, the instance digest among them; `make copy-views` refreshes `views/` |
| `make spare-report` | the spare-cell report on the final database (counts, reach from every site, ties, open outputs, chains, places since insertion) |
| `make metal-trial` | the route of a metal-only change on the final database (`METAL_CHANGE`, by default the trial change onto a spare buffer), the clock wire comparison and the trial's sign-off of frozen layers and timing |
| `bash tb/rate_probe.sh [netlist]` | the rate change bench with a probe on `core_clk`, on the RTL or a netlist; `--self-test` must report short pulses |
| `make model` | Murphi models (outside CI) |
| `tests/clock_switch/run.sh` | the clock switch bench |
| `scripts/fourstate.sh` | four-state Icarus run after reset |
| `bash tests/walk_owner/prove.sh [dir]` | equivalence proof of the line engine against mutant 109, with a wrong change that must be refuted |

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the content of its inputs changes.
