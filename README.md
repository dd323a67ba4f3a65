# Mirabilite-ARE

Mirabilite-ARE is the map-drift azimuth rate estimator of an onboard SAR quicklook processor. For each range line
of a replayed block it dechirps 256 azimuth samples with the current rate estimate, focuses two 128-sample
looks, and accumulates the cross-spectrum of their intensities. After the last line it inverts the summed
spectrum, interpolates the drift between the looks and corrects the rate, for up to eight iterations. It is one
flat block, `are`, on sky130hd at 80 MHz, with eight SRAM macros and registers on APB. The revision with the
bright-target rule is `are_eco`.

![layout](runs/route_05/layout.png)

## Targets and results

Each figure names the run and the commit that made it. The block is not signed off.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | at most 800 cycles a line | 756 | bench `workload` in `make signoff` of a705891, runs/route_05 |
| Size | about 40,000 placed cells, 80,000 at most | 49,392 synthesized, 56,353 placed with 2,224 diodes | `make signoff` of a705891, runs/route_05 |
| RTL bench, coverage, mutants | every run passes, 90% lines and branches, the command's mutant bars | pass: 99.1% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants | `make signoff` of a705891, runs/route_05 |
| Gate-level bench, equivalence | pass | pass on the final netlist | `make signoff` of a705891, runs/route_05 |
| Setup at ss_100C_1v60, 12.5 ns, `func` | WNS >= 0 | -4.40 ns, 72 endpoints, extracted parasitics (miss) | `make signoff` of a705891, runs/route_05 |
| Hold at every corner | >= 0 | -0.016 ns at ff_n40C_1v95 and -0.006 ns at tt_025C_1v80, one endpoint each (miss) | `make signoff` of a705891, runs/route_05 |
| Insertion delay and skew, SRAM pins included | 3.5 ns, 0.6 ns | 5.212 ns and 2.543 ns at ss with the hand-off SPEF of the final layout (miss); 2.820 ns and 0.272 ns with wires estimated from the placement | `make signoff` of a705891, runs/route_05; runs/route_02 |
| Port register skew | 0.5 ns | 1.63 ns at ss (miss) | `make signoff` of a705891, runs/route_05 |
| Starting utilization, aspect | 46%, about 1.4:1 | 45.98%, 1,927.9 x 1,341.0 um (1.44:1) | runs/place_02, 5e2c282 |
| Routing on met1 to met5 | no overflow, clean | 1,563 global-route overflow after the tree; 62,172 router markers after the route stage's four rounds, 59,357 after the repair stage's; 18,156 violations by the command (miss) | `make signoff` of a705891, runs/route_05 |
| Antennas | none | 107 nets after the repair stage's diodes, 762 before (miss) | `make signoff` of a705891, runs/route_05 |
| Slew, capacitance | the kit's and the SDC's limits | 6,820 pins over the slew limit and 79 over capacitance at ss (miss) | `make signoff` of a705891, runs/route_05 |
| Static IR drop per rail | 3% | 0.37% VDD, 0.29% VSS (estimate: SRAMs at 5 mW each), 123.7 mW | `make signoff` of a705891, runs/route_05 |
| DRC, LVS | clean | 10,073 DRC violations, 463 shorts (miss) | `make signoff` of a705891, runs/route_05 |
| ECO `are_eco`: cells added or moved | at most 250 | 169 added, none moved | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: frozen base, equivalence | macros, pins, grid, clock tree and base cells unchanged; equal to the patched RTL | pass (frozen, equiv, rtl) | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: bench, coverage, mutants | twelve runs pass, the command's bars | pass: 99.1% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: setup, hold | as the base | -4.398 ns (80 endpoints) and -0.016 ns, on the base's paths; the change's own paths met (+3.02 ns, +4.25 ns) (miss) | `make signoff` of d3cfbd9, runs/eco_01 |
| ECO `are_eco`: routing, DRC, LVS, antennas | clean | 18,214 routing violations, 10,984 DRC violations, 434 shorts, 111 antenna nets (miss) | `make signoff` of d3cfbd9, runs/eco_01 |

What is not met stands in `signoff/pending`. The block is routed to a GDS, but not clean. With the global
router's view of met5 over the SRAMs corrected, the overflow after the tree fell from 6,559 to 1,563, and the
detailed router leaves 62,172 markers after its fourth round, mostly met1 and met2 in the middle band and the
spine, whose cells cover about 77% of their area after repair (runs/route_03). This is the third floorplan
attempt that misses a clean route, and the density of the logic areas at 46% starting utilization limits it.
Letting the placer fill the channels to 35% brought the logic areas to about 66% before repair, but the global
route after the tree then overflowed by 12,750 over the macros (runs/route_06), so the channels stay free.

The repair stage works on the routed database (runs/route_05). It puts a diode beside each gate that a routed
wire breaks the antenna rule for, with every other cell locked, and runs the detailed router's four rounds
again: the nets that break a rule fell from 762 to 107, the router's markers from 62,172 to 59,357, and at
sign-off DRC from 11,420 to 10,073 and the shorts from 647 to 463. Diodes on the global route had cut the
violations too, but their nets were routed again round the crowded logic, and setup at global route fell from
-2.82 to -16.36 ns (runs/route_04). A hold repair in the same stage, with each corner's SPEF extracted by the
kit's rules, saw the same slack as sign-off and ended without an error in a trial of one router round, but in
the release run the router stopped after its fourth round on a connectivity break (DRT-0206), so it is not in
the flow. Setup repair by sizing
brought the estimate from -4.76 to -2.33 ns, and the router then stopped on a pin without an access point
(DRT-1231); it is not in the flow either.

`make signoff` ran with 8 threads in the release checkout, which had built every stage from a clean checkout
before (runs/route_04) and reran only the stages whose inputs changed: the repair stage, fill, the GDS and the
hand-off views, whose SPEF of each corner now comes from the kit's extraction rules of that corner. The command
ended `SIGNOFF OPEN`, with 23 checks passed, the record among them, and every miss under a row of
`signoff/pending`. `make signoff` passed: the own checks passed for the floorplan, the scan shift of all eight
chains and the four-state simulation, each planted fault was caught, and the clock tree check misses under its
pending row. The worst path of each mode and corner is in runs/route_05/paths_signoff.txt. The latest release
run, `make signoff` of d3cfbd9, reproduced the base's figures, built the ECO revision and signed off both
(runs/eco_01): `SIGNOFF OPEN` for `are` and `are_eco`, and exit status 0.

The bright-target revision `are_eco` is a script on the base's final database (runs/eco_01). The RTL patch
(`eco/rtl.patch`) adds the 6-bit exponent in `CTRL` bits 21 to 16 and a registered line test on the
cross-spectrum accumulate enable, and `eco/tb.patch` adds its bench run. The script adds the exponent's six
flip-flops, the test's register and their gates, 169 cells in all, in free sites beside what they connect to,
on existing clock leaves and scan chains, with every base cell in its place. The sign-off command proves the
final netlist equal to the patched RTL and finds the base frozen. The change's own paths meet timing at
ss_100C_1v60. The revision inherits the base's misses, so it is not signed off either. The global router was
left out of the change, since in the crowded logic it routed the new nets far round the overflow and the
line test missed setup by 15.6 ns; the script gives each changed net guides of its own.

The RTL is frozen at commit 3f45547. From there on, a change to `rtl/` needs a reason from a report, a review
or a failing test, recorded in `runs/` or in the review table (`doc/design_review.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, design review table, verification record |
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
| `make ci` | the landing checks (the test command): model, RTL bench, coverage and mutants under `signoff` for both revisions, the flow through global placement with its checks, `signoff --early` on the placed database, and on the ECO revision's synthesized netlist |
| `make model-check` | model against float, table and cases against their generators |
| `make unit` | unit benches of every RTL unit |
| `make bench-all` | the eleven top-level bench runs |
| `make place` | synthesis, floorplan, grid, scan replacement, placement and scan stitching |
| `make gds` | the flow on to the clock tree, global and detailed routing, antenna repair on the route, fill, final database and GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SDC by mode, SPEF and Liberty by corner |
| `make eco` | the bright-target revision on the base's final database: patched RTL and its synthesis, the change's gates, the ECO script |
| `make eco-views`, `make eco-picture` | the revision's GDS and hand-off views, and a picture of its new cells |
| `make signoff` | every stage of both revisions from a clean checkout to GDS and the views, then the sign-off command and the project's own checks (with their planted faults for the base); it fails on a miss that `signoff/pending` does not list |

`build/` holds every result and is rebuilt from the committed files. `make signoff` takes hours and runs outside CI.
