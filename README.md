# Issoudun-HSB

Issoudun-HSB is the HARQ soft-buffer manager of a 5G modem's downlink decode
pipeline. Each core cycle it takes 32 rate-dematched 6-bit LLRs, adds the
soft values stored for the same positions with saturation, sends the sums to
the LDPC decoder and writes them back, companded to 4 bits, into a 32 KB
4-way cache that is backed by external memory over AXI4. It is one flat
block, `hsb`, in ASAP7 at 1.0625 GHz, with 14 SRAM macros on an L-shaped
outline and three signoff modes (`fast`, `powersave`, `shift`).

![routed hsb, run 10](doc/images/hsb_routed.png)

The design is **not signed off**. The last sign-off run judged run 10, of
commit `26334f5` (before the RTL freeze): SIGNOFF FAIL, 24 checks passing,
with setup in `fast` short by 5.9 ps, hold at the fast corner by 16.6 ps,
slews over the limit on 19 to 57 pins, unbuffered `clk_hi` and `clk_lo`,
static IR drop of 4.2% and 4.5% against 3%, and 395 DRC markers of one M6
width rule. Every miss is in `signoff/pending`.

The flow now answers each of those classes at the stage that made it (run
12): a grid joined layer to layer with M7 straps and macro grids (2.2% and
2.5% in our drop estimate, no M6.W.2 in the deck's windows), a buffer at
every clock port, nets split at 32 loads at placement, scan chains ordered
again by leaf after the tree (hold misses at the fast corner 1,557 to 872
endpoints on the tree's estimate), and an ECO stage that routes only the
nets that it touched (24 minutes instead of 1 h 42 on run 10's ECO, which
closed setup at +2.6 ps and hold at +3.0 ps there). None of this has been
through sign-off yet: run 13, the frozen RTL with all of it, routed
globally without overflow and was in the global route's repairs when this
was written (runs/13).

The RTL is frozen at commit `0206cbe` (see *Issoudun-HSB plan*, RTL freeze,
for the frozen outline). A later RTL change needs a reason from a report, a
review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, `fast`, setup | 941.18 ps | WNS -5.9 ps at the slow corner (13 endpoints, TNS -40.8 ps), extracted; misses | runs/10 |
| core clock, `powersave`, setup | 1356.34 ps | WNS +36.2 ps, extracted | runs/10 |
| hold, all three modes | 0 ps | -16.6 ps at the fast corner in every mode (143 endpoints, scan-in paths), -6.3 ps at the typical corner; `shift` output hold on `axi_wdata[43]` -17.1 ps; misses | runs/10 |
| core insertion delay, both functional modes | 350 ps (switch 80, tree 270) | 331.4 ps (switch 67.0, tree 194.5 to 264.4 ps) at the slow corner, extracted | runs/10 |
| core skew, both functional modes | 80 ps | 69.9 ps at the slow corner, 61.6 ps at the fast corner, extracted | runs/10 |
| fabric insertion and skew | 350 ps, 80 ps | 131.4 ps, 14.8 ps, extracted | runs/10 |
| clock ports | a buffer ahead of every register and gate | `clk_hi` and `clk_lo` reached the switch's gates and leg registers unbuffered in run 10; every clock port drives one SLVT buffer since run 12 (switch 82.5 ps on the placement estimate, 69.7 without); not signed off | runs/10, runs/12 |
| slew | 320 ps | 19 pins over at the slow corner, 57 at the fast (worst 350 ps, an 88-load lane net and the scan enable tree); placement splits nets at 32 loads since run 12; misses | runs/10, runs/12 |
| placed instances | about 67,000 at placement, 75,000 after trees and repairs (the corrected plan; first 50,000) | 67,327 at placement and 75,967 after the tree and its repairs in run 12, plus taps and 14 macros | runs/table |
| utilization | 53% at first placement | 53.2% at placement, 55.2% of the L's core with the routed cells and macros | runs/10 |
| SLVT share | at most 28% | 1.56% (1,170 of 74,921 cells, clock tree, switch and repairs) | runs/10 |
| hits, LLRs per core cycle | at least 32 | 32.00 (2,048 beats in 2,048 cycles) | bench `test=workload` |
| hit latency, core cycles | at most 7 | 6, from the `dm_` handshake to the decoder taking the beat | bench `test=workload` |
| global route overflow | 0 | 0 | runs/10 |
| detailed route violations | 0 | 0 after the last router pass | runs/10 |
| DRC | no class of error beyond a stock block's | 395 markers of M6.W.2 in run 10, from the grid's M5-to-M8 via stacks; run 12's grid has none of those stacks and the deck found no M6.W.2 in three windows of it; not signed off | runs/10, runs/12 |
| static IR drop per rail | 3% | 4.16% VDD, 4.52% VSS at the tag arrays in run 10 (feed points at 24 and 29 bump sites); run 12's grid reads 2.17% and 2.52% in `scripts/grid_drop.tcl` on run 10's database; not signed off | runs/10, runs/12 |
| scan chains | 16 | 16, shifted clean by `scripts/scan_shift.sh` on the final database | runs/10 |
| coverage | 90% of lines and of branches | 100% of lines (1,181), 99.8% of branches (527 of 528) | runs/05 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; 109 survives in sign-off and is proved equivalent by `tests/walk_owner/prove.sh` | runs/05 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 10: 24 checks pass; ir, drc, slack, clocks and electrical open (the misses above); record failed on its pending row, since removed | runs/10 |

Figures that involve the SRAM macros rest on their typical-only timing views
and are estimates.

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
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/hsb.toml`, and our own scan, clock, SLVT, four-state and clock switch checks |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/hsb/` |
| `make cts`, `make route` | clock trees with repairs by mode, global and detailed routing |
| `make eco`, `make final`, `make gds` | the ECO repairs by mode with a new route if anything changed, the final database with extraction, the GDS |
| `bash scripts/scan_shift.sh [db]` | scan shift simulation through all 16 chains |
| `openroad -exit -no_init scripts/clock_report.tcl` | skew and insertion delay per domain and mode |
| `make clocks slvt` | the clock report and the SLVT share on the final database |
| `$PYTHON_EXE scripts/ir_map.py` | an IR drop map from a sign-off run's pin voltages |
| `openroad -exit -no_init scripts/grid_drop.tcl` | static drop of a database's grid, or of another grid drawn in its place (`GRID_DEFINITION`), under the instance power of an earlier sign-off run (`GRID_POWER`); an estimate for choosing a grid |
| `make model` | Murphi models (outside CI) |
| `tests/clock_switch/run.sh` | the clock switch bench |
| `scripts/fourstate.sh` | four-state Icarus run after reset |
| `bash tests/walk_owner/prove.sh [dir]` | equivalence proof of the line engine against mutant 109, with a wrong change that must be refuted |

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the content of its inputs changes.
