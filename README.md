# Issoudun-HSB

Issoudun-HSB is the HARQ soft-buffer manager of a 5G modem's downlink decode
pipeline. Each core cycle it takes 32 rate-dematched 6-bit LLRs, adds the
soft values stored for the same positions with saturation, sends the sums to
the LDPC decoder and writes them back, companded to 4 bits, into a 32 KB
4-way cache that is backed by external memory over AXI4. It is one flat
block, `hsb`, in ASAP7 at 1.0625 GHz, with 14 SRAM macros on an L-shaped
outline and three signoff modes (`fast`, `powersave`, `shift`).

![routed hsb, run 22](doc/images/hsb_routed.png)

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, `fast`, setup | 941.18 ps | WNS +3.3 ps at the slow corner, extracted | runs/17 (`14b3ca9`) |
| core clock, `powersave`, setup | 1356.34 ps | WNS +13.6 ps at the slow corner, extracted (an output port; +15.5 ps inside the block) | runs/17 (`14b3ca9`) |
| hold, all three modes | 0 ps | +3.4 ps at the fast corner in every mode, +16.6 ps at the typical corner | runs/17 (`14b3ca9`) |
| core insertion delay, both functional modes | 350 ps (the plan's split: switch 85, tree 265) | 343.4 ps in `fast`, 344.0 ps in `powersave` (switch 82.2 and 82.8 ps, tree 193.4 to 261.2 ps) at the slow corner; 242.6 and 242.5 ps at the fast corner; extracted | runs/17 (`14b3ca9`) |
| core skew, both functional modes | 80 ps | 67.8 ps at the slow corner, 58.3 ps at the fast corner, extracted | runs/17 (`14b3ca9`) |
| fabric insertion and skew | 350 ps, 80 ps | 148.6 ps, 13.9 ps at the slow corner, extracted | runs/17 (`14b3ca9`) |
| clock ports | a buffer ahead of every register and gate | every clock port drives one SLVT buffer | runs/17 (`14b3ca9`) |
| clock slew at the registers | 60 ps at the typical corner (sign-off) | 51.39 ps, 0 of 11,155 clock pins over | runs/17 (`14b3ca9`) |
| slew | 320 ps | no pin over at any corner (worst 286.4 ps at the slow corner) | runs/17 (`14b3ca9`) |
| placed instances | about 67,000 at placement, 75,000 after trees and repairs (the corrected plan; first 50,000) | 67,327 at placement, 72,406 in the final database, plus taps, fill and 14 macros | runs/18 (`6dc88be`) |
| utilization | 53% at first placement | 53.0% at placement | runs/18 (`6dc88be`) |
| SLVT share | at most 28% | 3.24% (2,347 of 72,406 cells) | runs/17 (`14b3ca9`) |
| hits, LLRs per core cycle | at least 32 | 32.00 (2,048 beats in 2,048 cycles) | bench `test=workload`, in sign-off of runs/18 (`6dc88be`) |
| hit latency, core cycles | at most 7 | 6, from the `dm_` handshake to the decoder taking the beat | bench `test=workload`, in sign-off of runs/18 (`6dc88be`) |
| global route overflow | 0 | 0 | runs/17 (`14b3ca9`) |
| detailed route violations | 0 | 0 after the detailed route and 0 after the ECO's route | runs/17 (`14b3ca9`) |
| DRC | no class of error beyond a stock block's | 0 judged markers; 185,300 in 17 rules that stock blocks break too (118 of 588 windows) | runs/17 (`14b3ca9`) |
| static IR drop per rail | 3% | 2.11% VDD, 2.32% VSS, worst at the tag arrays (feed points at 24 and 29 bump sites) | runs/17 (`14b3ca9`) |
| scan chains | 16 | 16, shifted clean by `scripts/scan_shift.sh` on the final database | runs/17 (`14b3ca9`) |
| rate changes | no lost or reordered beat, no pulse under half a `clk_hi` period | 8 changes under load pass on the RTL and on the synthesized and final netlists; shortest pulse 471.0 ps in zero-delay simulation | bench `test=rate`, `tb/rate_probe.sh`, runs/17 (`14b3ca9`), runs/18 (`6dc88be`) |
| coverage | 90% of lines and of branches | 100% of lines, 99.8% of branches | runs/18 (`6dc88be`, sign-off) |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; 109 survives in sign-off and is proved equivalent by `tests/walk_owner/prove.sh` | runs/18 (`6dc88be`, sign-off), runs/05 |
| power on the hit window (1507 to 3391 ns), typical corner, `fast` | goal 78 mW | release 1.1 candidate 65.86 mW (clock tree 8.09, leakage 1.97); release 1.0 106.48 mW | runs/22 (`8634e7a`); runs/19 (`6dc88be`) |
| power on the whole workload run | reported, no limit | release 1.1 candidate 63.12 mW; release 1.0 102.50 mW | runs/22 (`8634e7a`); runs/18 (`6dc88be`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` of the release commit and with `--release`: 31 checks pass, frozen, antenna and levels not applicable; run 17's database, rebuilt unchanged | runs/18 (`6dc88be`), runs/17 (`14b3ca9`) |

Figures that involve the SRAM macros rest on their typical-only timing views
and are estimates. Run 18 (`6dc88be`, release 1.0) rebuilt run 17's
database unchanged, so each figure of run 17 is also run 18's.

**Release 1.0** is commit `6dc88be`. Its tag `v1.0` is made locally at
release and does not travel with the landed history, so the Releases table
below names the commit. Run 18 (runs/18) is
`make signoff` from a clean checkout of that commit with an empty build/:
the flow to GDS with the ECO stage, SIGNOFF PASS in its own sign-off step
(31 checks pass; frozen, antenna and levels not applicable), and our scan
shift, clock, SLVT, four-state, clock switch, rate probe and floorplan
checks passing on its database. `signoff run signoff/hsb.toml --release`
on the same build then gave SIGNOFF PASS with the same 31 checks. The
build repeated run 17 exactly (same netlist, GDS equal but for its header
dates, SPEF equal but for the date line, 125 of sign-off's 126 figures
equal, the other a run time), so the figures above, made by run 17 from
commit `14b3ca9` with the same flow inputs, are release 1.0's.

The design is **signed off**: SIGNOFF PASS for `hsb` in `fast`,
`powersave` and `shift` at the slow, typical and fast corners, with run
17's record in `runs/signoff.csv`. (Run 17's own sign-off step had failed
only on the project's files, the views of run 14, a pending row with
nothing left under it and the record of run 10; commits `8acfbfb` and
`ab2d62f` renewed them without touching the flow's inputs.) Our scan shift, clock, SLVT, four-state,
clock switch, rate probe and floorplan checks pass on run 17's database and
run inside `make signoff`. Nothing is pending in `signoff/pending`.

Open items and known weaknesses (listed in runs/17 and runs/18):
- Every figure through the SRAM macros rests on their typical-only timing
  views and is an estimate, in the Liberty views too.
- The sign-off's DRC deck ran on 118 of the layout's 588 windows
  (run 17); the other windows were not checked.
- Equivalence leaves `scan_out` unchecked and rests two compare points on
  random simulation.
- Sign-off's `clock_skew_ns` (157.4 ps) has no limit. It is the spread of
  `scan_clk` over both trees in `shift`, which are not balanced against
  each other (*Issoudun-HSB integration*, Clocks).
- The integration SDC names a port register's clock pin as
  `-reference_pin`, so it changes whenever the tree changes.
- The ECO route learns one blocked pin per try (about 20 minutes of the
  ECO stage in run 17).
- The placed cell count (72,406) stays well above the requirement's
  estimate of 50,000; nothing was cut or padded to move it.

The RTL is frozen at commit `0206cbe` (see *Issoudun-HSB plan*, RTL freeze,
for the frozen outline). A later RTL change needs a reason from a report, a
review or a failing test.

The hand-off views are built by `make views` from the final database into
`build/hsb/views/`: the GDS, a LEF abstract with the L as OVERLAP shapes and
the notch free on every layer, Liberty per mode at the slow and fast
corners, integration SDC per mode, the final netlist and the SPEF. The
LEF, the Liberty files and the SDC are also committed under `views/`, where
sign-off compares them with those just built; those committed now are run
17's. *Issoudun-HSB integration* describes them, and *Issoudun-HSB rate
switch* the rate change sequence.

## Releases

| version | commit | run record | what changed |
|---|---|---|---|
| 1.0 | `6dc88be` | `runs/18-release.rst` (built by run 18, the same build as run 17) | first signed-off release: the full block with its 14 SRAM macros on the L outline, SIGNOFF PASS in all three modes at every corner |
| 1.1 | not made yet; candidate built from `8634e7a` | `runs/22-release-candidate.rst` (sign-off fails on 12 test-enable pins over the slew limit at the fast corner) | power recovery: clock gates on the SRAM macro clocks, and power judged on a window of the sustained-hit phase |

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
| `make test` | the CI run: sign-off of lock, design, bench, mutants and coverage; the flow through placement; the early sign-off on the placed database; the floorplan check |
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
| `make views` | the hand-off views from the final database; `make copy-views` refreshes `views/` |
| `bash tb/rate_probe.sh [netlist]` | the rate change bench with a probe on `core_clk`, on the RTL or a netlist; `--self-test` must report short pulses |
| `make model` | Murphi models (outside CI) |
| `tests/clock_switch/run.sh` | the clock switch bench |
| `scripts/fourstate.sh` | four-state Icarus run after reset |
| `bash tests/walk_owner/prove.sh [dir]` | equivalence proof of the line engine against mutant 109, with a wrong change that must be refuted |

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the content of its inputs changes.
