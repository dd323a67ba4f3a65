# Mirabilite-ARE

Mirabilite-ARE is the map-drift azimuth rate estimator of an onboard SAR quicklook processor. For each range line
of a replayed block it dechirps 256 azimuth samples with the current rate estimate, focuses two 128-sample
looks, and accumulates the cross-spectrum of their intensities. After the last line it inverts the summed
spectrum, interpolates the drift between the looks and corrects the rate, for up to eight iterations. It is one
flat block, `are`, on sky130hd at 80 MHz, with eight SRAM macros and registers on APB. The revision with the
bright-target rule is `are_eco`.

![layout](runs/route_08/congestion_a_repaired.png)

## Targets and results

Each figure names the run and the commit that made it. The block is not signed off. The flow has a new
floorplan (runs/route_07, runs/route_08), which has not yet been through sign-off, so most figures below are still
those of the first floorplan's last sign-off runs, `make signoff` of a705891 and d3cfbd9. The picture shows the
new floorplan's global route after the tree and its repair (runs/route_08): cells by unit, macros in grey,
overflow in yellow.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | at most 800 cycles a line | 756 | bench `workload` in `make signoff` of a705891, runs/route_05 |
| Size | about 40,000 placed cells, 80,000 at most | 49,392 synthesized, 56,353 placed with 2,224 diodes | `make signoff` of a705891, runs/route_05 |
| RTL bench, coverage, mutants | every run passes, 90% lines and branches, the command's mutant bars | pass: 99.1% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants; with the draw's seed 2, 27 of 30 and 16 of 20 (bars 26 and 14) | `make signoff` of a705891, runs/route_05; `make ci` of 166f7bc, doc/verification.rst |
| Gate-level bench, equivalence | pass | pass on the final netlist | `make signoff` of a705891, runs/route_05 |
| Setup at ss_100C_1v60, 12.5 ns, `func` | WNS >= 0 | first floorplan: -4.40 ns, 72 endpoints, extracted parasitics (miss); new floorplan: -0.73 ns at global route after the stage's repair, -2.68 ns with parasitics extracted from the unfinished detailed route after the antenna repair (worst of ss_100C_1v60 and ff_n40C_1v95, runs/route_08, a6cf0d8) | `make signoff` of a705891, runs/route_05; runs/route_08 |
| Hold at every corner | >= 0 | -0.016 ns at ff_n40C_1v95 and -0.006 ns at tt_025C_1v80, one endpoint each (miss) | `make signoff` of a705891, runs/route_05 |
| Insertion delay and skew, SRAM pins included | 3.5 ns, 0.6 ns | 5.212 ns and 2.543 ns at ss with the hand-off SPEF of the final layout (miss); new floorplan: 2.820 ns and 0.277 ns with wires estimated from the placement (runs/route_08) | `make signoff` of a705891, runs/route_05; runs/route_08 |
| Port register skew | 0.5 ns | 1.63 ns at ss (miss) | `make signoff` of a705891, runs/route_05 |
| Starting utilization, aspect, outline | 46%, about 1.4:1, die at most 2,645,000 um2 | 45.99%, core 1,900.7 x 1,360.0 um (1.40:1), die 1,909.92 x 1,370.88 um (2,618,231 um2) | floorplan check of 71c024d, runs/route_07 |
| Routing on met1 to met5 | no overflow, clean | new floorplan: 19 global-route overflow after the tree and 236 after the stage's repair, 27,694 router markers after round 4 and 36,147 after the antenna repair's diodes and round 1 (runs/route_08, a6cf0d8); 19 and 96, and 28,221 after round 4 (runs/route_07, 4eec069); first floorplan: 1,563 global-route overflow after the tree; 62,172 router markers after the route stage's four rounds, 59,357 after the repair stage's; 18,156 violations by the command (miss) | `make signoff` of a705891, runs/route_05 |
| Antennas | none | 107 nets after the repair stage's diodes, 762 before (miss); new floorplan: 63 after 1,947 diodes, 770 before, by the flow's own count (runs/route_08) | `make signoff` of a705891, runs/route_05; runs/route_08 |
| Slew, capacitance | the kit's and the SDC's limits | 6,820 pins over the slew limit and 79 over capacitance at ss (miss) | `make signoff` of a705891, runs/route_05 |
| Static IR drop per rail | 3% | 0.37% VDD, 0.29% VSS (estimate: SRAMs at 5 mW each), 123.7 mW | `make signoff` of a705891, runs/route_05 |
| DRC, LVS | clean | 10,073 DRC violations, 463 shorts (miss) | `make signoff` of a705891, runs/route_05 |
| ECO `are_eco`: cells added or moved | at most 250 | 169 added, none moved | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: frozen base, equivalence | macros, pins, grid, clock tree and base cells unchanged; equal to the patched RTL | pass (frozen, equiv, rtl) | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: bench, coverage, mutants | twelve runs pass, the command's bars | pass: 99.1% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: setup, hold | as the base | -4.398 ns (80 endpoints) and -0.016 ns, on the base's paths; the change's own paths met (+3.02 ns, +4.25 ns) (miss) | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: routing, DRC, LVS, antennas | clean | 18,214 routing violations, 10,984 DRC violations, 434 shorts, 111 antenna nets (miss) | `make signoff` of d3cfbd9, runs/eco_01 |

What is not met stands in `signoff/pending`, whose figures are those of the first floorplan's last sign-off runs.
That floorplan put the working banks' write faces on the edge channels and kept the channels free, so its logic
areas reached 77% after repair, its global route after the tree overflowed by 1,563, and its detailed route left
59,357 markers (runs/route_05).

The new floorplan (runs/route_07) puts all four working banks beside the spine, each turned so that its write
corner faces the transform engine, and moves the cross-spectrum banks to the west column. Every register on an
SRAM pin is placed beside its face ahead of global placement, the power grid is derived from the 3% IR budget
with few wide met5 straps and no met4 in front of the macro faces, and the clock tree's root, leg and tap nets
take twice the spacing in the detailed route. Of three arrangements compared at global route after the tree, it
overflowed on 6 edges against 571 and 742 for the others. The specification's floorplan section gives the
arrangement, the track budget and the grid's derivation, and the review table its findings (DR-15 to DR-32).

Its logic rows hold the cells at 73.4% after the global route stage (runs/route_08, cells with taps by their
centres; runs/route_07 at 74.3% by the same count), and the detailed router's markers, mostly met1 and met2 shorts
there, fall to about 28,000 after round 4 (runs/route_07, runs/route_08). Letting the placer fill the channels at 40 to 70% lowered the rows to 55-59%
after placement but overflowed the global route by about 20,000 edges over the west macros (runs/route_08), so the
channels stay closed. The flow's latest run (runs/route_08, a6cf0d8) reached the post-route repair stage, whose
fourth attempt was stopped in its detailed route, so the new floorplan has no final layout and no sign-off run
yet. Since the flow changed, `make signoff` at this commit will also fail the command's record check until the new
layout is signed off and recorded (`signoff run ... --record`).

The hand-off views (`make views`, `make eco-views`) now also hold the final database, the timing of each mode and
corner, the IR drop of each rail and the global route's usage by layer, with maps. The integration notes
(`doc/integration.rst`) describe the block for the engineer who instantiates it, and `doc/eco.rst` the
bright-target revision as it is built and proved.

The RTL is frozen at commit 3f45547. From there on, a change to `rtl/` needs a reason from a report, a review
or a failing test, recorded in `runs/` or in the review table (`doc/design_review.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, design review table, verification record, integration notes, bright-target revision |
| `model/` | bit-exact reference model, generators of the trigonometric table and of the bench cases |
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | top-level testbench, SRAM simulation models, scan and four-state benches |
| `tests/` | generated bench cases, hand-written bad inputs of the project's checks, unit benches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with a shared library |
| `eco/` | the bright-target revision's RTL and bench patches and its gates |
| `scripts/` | the project's own checks and report helpers |
| `signoff/` | sign-off configuration, the limits of the specification, the IR feed points, open items |
| `runs/` | records of the runs that decided something |

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3
and the sky130A PDK in `$PDK_ROOT`. Sign-off is the machine's `signoff` command, which the project uses as it is
installed; only its SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model, unit benches, RTL bench, coverage and mutants under `signoff` for both revisions, the flow through global placement with its checks, `signoff --early` on the placed database, and on the ECO revision's synthesized netlist |
| `make model-check` | model against float, table and cases against their generators |
| `make unit` | unit benches of every RTL unit |
| `make bench-all` | the eleven top-level bench runs |
| `make place` | synthesis, floorplan, grid, scan replacement, placement and scan stitching |
| `make gds` | the flow on to the clock tree, global and detailed routing, antenna repair on the route, repair of slew, setup and hold on the routed database with extracted parasitics, fill, final database and GDS; `ROUTE_ROUNDS`, `REPAIR_ROUTE_ROUNDS` and `FIX_ROUTE_ROUNDS` give the detailed router's last round in each routing stage |
| `make views` | hand-off views in `build/handoff`: final database, GDS, abstract LEF, netlist, SDC by mode, SPEF and Liberty by corner, timing summary and worst paths of each mode and corner, static IR drop of each rail with its maps, global-route usage by layer with its map, and an index (`README.txt`) |
| `make track-budget` | wires of every SRAM face by port against the tracks of every channel, on the grid's database or the one that `BUDGET_DB` names (a placement, or a global route with its guides) |
| `make eco` | the bright-target revision on the base's final database: patched RTL and its synthesis, the change's gates, the ECO script |
| `make eco-views`, `make eco-picture` | the same hand-off views of the revision in `build/handoff_eco` (its usage from a global route of its final database in a session that is not saved), and a picture of its new cells |
| `make signoff` | every stage of both revisions from a clean checkout to GDS and the views, then the sign-off command and the project's own checks (with their planted faults for the base); it fails on a miss that `signoff/pending` does not list |

`build/` holds every result and is rebuilt from the committed files. `make signoff` takes hours and runs outside CI.
