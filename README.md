# Mirabilite-ARE

Mirabilite-ARE is the map-drift azimuth rate estimator of an onboard SAR quicklook processor. For each range line
of a replayed block it dechirps 256 azimuth samples with the current rate estimate, focuses two 128-sample
looks, and accumulates the cross-spectrum of their intensities. After the last line it inverts the summed
spectrum, interpolates the drift between the looks and corrects the rate, for up to eight iterations. It is one
flat block, `are`, on sky130hd at 80 MHz, with eight SRAM macros and registers on APB. The revision with the
bright-target rule is `are_eco`.

![layout](runs/route_02/layout.png)

## Targets and results

Each figure names the run and the commit that made it. The block is not signed off.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | at most 800 cycles a line | 756 | bench `workload` in the sign-off run, runs/route_02, 1d2c71b |
| Size | about 40,000 placed cells, 80,000 at most | 49,392 synthesized, 54,172 placed | runs/route_02, 1d2c71b |
| RTL bench, coverage, mutants | every run passes, 90% lines and branches, the command's mutant bars | pass: 99.1% lines, 98.8% branches, 28 of 30 and 20 of 20 mutants | runs/route_02, 1d2c71b |
| Gate-level bench, equivalence | pass | pass on the final netlist | runs/route_02, 1d2c71b |
| Setup at ss_100C_1v60, 12.5 ns, `func` | WNS >= 0 | -4.41 ns, 76 endpoints, extracted parasitics (miss) | runs/route_02, 1d2c71b |
| Hold at ss_100C_1v60 and ff_n40C_1v95 | >= 0 | +0.058 ns | runs/route_02, 1d2c71b |
| Insertion delay and skew, SRAM pins included | 3.5 ns, 0.6 ns | 2.820 ns and 0.272 ns at ss, both modes, on the final layout with wires estimated from the placement; with the sign-off run's extracted wires the input buffer's port registers are clocked at up to 5.42 ns (miss) | runs/route_02, 1d2c71b |
| Port register skew | 0.5 ns | 2.05 ns at ss (miss) | runs/route_02, 1d2c71b |
| Starting utilization, aspect | 46%, about 1.4:1 | 45.98%, 1,927.9 x 1,341.0 um (1.44:1) | runs/place_02, 5e2c282 |
| Routing on met1 to met5 | no overflow, clean | 6,559 global-route overflow after the tree; 20,750 router violations after two rounds of the detailed router (miss) | runs/route_02, 1d2c71b |
| Antennas | none | 803 nets (miss) | runs/route_02, 1d2c71b |
| Slew, capacitance | the kit's and the SDC's limits | 6,772 pins over the slew limit at ss (miss) | runs/route_02, 1d2c71b |
| Static IR drop per rail | 3% | 0.38% (estimate: SRAMs at 5 mW each), 123.8 mW | runs/route_02, 1d2c71b |
| DRC, LVS | clean | 19,823 DRC violations, 1,744 shorts (miss) | runs/route_02, 1d2c71b |

What is not met stands in `signoff/pending`. The first route of the full block reaches a GDS, but its detailed
route was stopped after two rounds: the nets between the middle band and the west SRAMs cross those macros on
met5, where the global route still overflows, and the shorts and detours there cause the misses above
(runs/route_02). The project's own checks ran one by one on the final layout (scan shift, four-state and clock tree pass, the clock tree with estimated wires), not yet through `make signoff`.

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
| `make ci` | the landing checks (the test command): model, RTL bench, coverage and mutants under `signoff`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make model-check` | model against float, table and cases against their generators |
| `make unit` | unit benches of every RTL unit |
| `make bench-all` | the eleven top-level bench runs |
| `make place` | synthesis, floorplan, grid, scan replacement, placement and scan stitching |
| `make gds` | the flow on to the clock tree, routing, fill, final database and GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SDC by mode, SPEF and Liberty by corner |
| `make signoff` | every stage from a clean checkout to GDS and the views, then the sign-off command and the project's own checks with their planted faults; it fails on a miss that `signoff/pending` does not list |

`build/` holds every result and is rebuilt from the committed files. `make signoff` takes hours and runs outside CI.
