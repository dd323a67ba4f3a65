# Mirabilite-ARE

Mirabilite-ARE is the map-drift azimuth rate estimator of an onboard SAR quicklook processor. For each range line
of a replayed block it dechirps 256 azimuth samples with the current rate estimate, focuses two 128-sample
looks, and accumulates the cross-spectrum of their intensities. After the last line it inverts the summed
spectrum, interpolates the drift between the looks and corrects the rate, for up to eight iterations. It is one
flat block, `are`, on sky130hd at 80 MHz, with eight SRAM macros and registers on APB. The revision with the
bright-target rule is `are_eco`.

![layout](runs/place_01/placement.png)

## Targets and results

Each figure names the run and the commit that made it. The block is not signed off.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | at most 800 cycles a line | 756 | bench `workload`, 55ad290 |
| Size | about 40,000 placed cells, 80,000 at most | 49,316 synthesized cells | runs/synth_01, 6c99068 |
| RTL bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 mutants | pass | build of 55ad290, `make signoff-function` |
| Setup at ss_100C_1v60, 12.5 ns, `func` | WNS >= 0 | +0.06 ns at global placement after a trial repair; routed timing not reached | runs/place_01, ea5edee |
| Hold at ss_100C_1v60 and ff_n40C_1v95 | >= 0 | not reached | |
| Insertion delay and skew, SRAM pins included | 3.5 ns, 0.6 ns | 2.864 ns and 0.262 ns at ss in both modes, placement parasitics, on a scratch run of the tree script; `make cts` itself stops on taps inside the spare-site blockages | runs/route_01 |
| Starting utilization, aspect | 46%, about 1.4:1 | 45.99%, 1,859.8 x 1,389.9 um (1.34:1) | runs/place_01, ea5edee |
| Routing on met1 to met5 | no overflow, clean | global route overflows: 88,929 on the finished RTL, met1 and met2 at 105% and 107% (miss) | runs/route_01 |
| Static IR drop per rail | 3% | not reached | |
| DRC, LVS, antennas | clean | not reached | |

What is not met stands in `signoff/pending`. The channels between the macros cannot carry the buses of the
logic that sits in and around them, so the next floorplan gives the logic one contiguous area beside the banks'
read pins (runs/route_01). Until a routed database exists there is no GDS and no whole sign-off run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `model/` | bit-exact reference model, generators of the trigonometric table and of the bench cases |
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | top-level testbench, SRAM simulation models, scan and four-state benches |
| `tests/` | generated bench cases, hand-written bad inputs of the project's checks, unit benches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with a shared library |
| `scripts/` | the project's own checks and report helpers |
| `signoff/` | sign-off configuration and the limits of the specification |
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

`build/` holds every result and is rebuilt from the committed files.
