# Mirabilite-ARE

Mirabilite-ARE is the map-drift azimuth rate estimator of an onboard SAR quicklook processor. For each range line
of a replayed block it dechirps 256 azimuth samples with the current rate estimate, focuses two 128-sample
looks, and accumulates the cross-spectrum of their intensities. After the last line it inverts the summed
spectrum, interpolates the drift between the looks and corrects the rate, for up to eight iterations. It is one
flat block, `are`, on sky130hd at 80 MHz, with eight SRAM macros and registers on APB. The revision with the
bright-target rule is `are_eco`.

![layout](runs/route_17/layout.png)

## Release 1.2

Release 1.2 is the commit that adds runs/release_1.2. Its release run, `make signoff` from a clean checkout of
1d03d95 into an empty build folder, built both revisions to GDS and their hand-off views and ran the sign-off
command and the project's own checks (runs/release_1.2 gives its steps and times). 1d03d95 changes the ECO
revision only: its seven new flip-flops join existing clock leaves as new sinks, where the earlier script hung the
exponent flip-flops on five clock buffers of their own, and the frozen check's exception names only the seven
flip-flops (runs/eco_07). The base layout is that of release 1.1, every figure of the command equal. Neither
revision is signed off: the command ends SIGNOFF OPEN for `are` and for `are_eco`, with routing, antennas, DRC, LVS,
setup and hold, and slew and capacitance open, and the own clock-tree check misses at ss_100C_1v60 on both. Every
open item stands in `signoff/pending` with its figure and cause, and `make signoff` exits 0. Against release 1.1
(runs/release_1.1, 6e7afb4) the ECO revision's clock tree is now the base's, its frozen check passes with the
narrower exception, and its DRC count falls from 8,197 to 7,446, its antennas from 67 to 63 and its setup miss
from -0.872 to -0.866 ns, while its routing count rises from 17,652 to 17,741. The RTL is frozen at 3f45547.

## Since release 1.2

Two faults of release 1.2's GDS lay where the sign-off command reads the cells and SRAMs by their LEF views, and
neither the command nor the router showed them: a via3 0.13 um from two via3 cuts inside bank 0's SRAM (via3.2,
net1096 dropping from met5 onto the SRAM's supply ring), and met1 to met5 pieces over the antenna limit once a
driver or diode counts only from the metal that joins it. Two own checks of the merged GDS measure both (`make
check-gds-antenna`, `make check-gds-macros`, below). On the layout of record (runs/route_17, flow of a844663, with
a via3 keep-out over each of the SRAMs' own via3 cuts) the router still leaves net1096's via3 on the keep-outs
among the unfinished route's markers, where the command's routing check counts it; the own checks find 40 pieces
over the antenna limit and 12 markers of the kit's rules inside the SRAMs, and both stand open in
`signoff/pending`. Antenna repair with jumpers on the global route did not end (runs/route_18;
`runs/route_18/grt_antennas.patch` applies to the flow of a844663).

The flow now mends each, in the base and in the ECO script. The keep-outs cover each SRAM's whole outline on met1
to met4 and via to via3, but for a window round each signal pin (`scripts/sram_cuts.py`), and the global route
stage places them ahead of its route, so that the guides that bound the detailed router keep off the SRAMs but at
the pins' gcells; the ECO script's own guides drop the gcells inside an SRAM on met1 to met4 and cross on met5. A
clearing round after the antenna repair, and after the ECO script's route, runs both GDS checks on the routed
database in up to three passes, puts diodes beside the pin of each piece over the antenna limit, guided to join the
piece on its own layer or below, and routes again those nets and the nets at markers inside the SRAM outlines
(`flow/lib/clear.tcl`). The last base run that reached its final GDS, runs/route_19 (f7a0a59, keep-outs placed after
the global route, one clearing pass), still had 10 markers inside the SRAM outlines and 16 pieces over the antenna
limit. The base run of the present flow (runs/route_20, 4ee1666) has reached the end of its detailed route stage:
its global route guides keep off the SRAMs, at a cost of setup at the global route stage (-1.45 ns after its repair,
against -0.28 ns with the keep-outs placed after the route); its GDS, ECO revision and sign-off runs have not run.
The layout of record, and every figure below that names it, is still that of a844663 (runs/route_17,
runs/eco_08).

## Targets and results

Each figure names the run and the commit that made it. The block is not signed off. The layout of record is the one
that the flow of a844663 builds: runs/route_17 for the base and runs/eco_08 for the ECO revision on it, each with a
sign-off run of the command with `--record` and the own checks, in a scratch checkout from an empty build folder.
No `make signoff` from a clean checkout has run on this flow. Where a row names release 1.2 (runs/release_1.2,
`make signoff` from a clean checkout of 1d03d95), runs/route_17 and runs/eco_08 gave the same figure; where it
names runs/route_17 or runs/eco_08 alone, the figure is new or changed. The picture shows met1 to met5 of
runs/route_17's base GDS.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | at most 800 cycles a line | 756 | bench `workload` in the release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| Size | about 40,000 placed cells, 80,000 at most | 49,392 synthesized, 56,074 placed with 2,137 diodes | release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| RTL bench, coverage, mutants | every run passes, 90% lines and branches, the command's mutant bars | pass: 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants; with the draw's seed 2, 27 of 30 and 16 of 20 (bars 26 and 14) | release run on 1d03d95 (runs/release_1.2, as runs/route_16); seed 2 by the commands of doc/verification.rst at 0219e73 |
| Gate-level bench, equivalence | pass | pass on the final netlist | release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| Setup at ss_100C_1v60, 12.5 ns, `func` | WNS >= 0 | -0.858 ns, 31 endpoints, TNS -8.85 ns, with parasitics extracted from the unfinished route (miss); -0.28 ns at global route after the stage's repair; -3.158 ns with the earlier tree | release run on 1d03d95 (runs/release_1.2, as runs/route_16); earlier tree: runs/release_1.0 on 4b33bf0 |
| Hold at every corner | >= 0 | -0.019 ns at tt_025C_1v80 and -0.004 ns at ss_100C_1v60 on bank 3's read address, -0.027 ns at ff_n40C_1v95 on the output `prdata[18]` (miss) | release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| Insertion delay and skew, SRAM pins included | 3.5 ns, 0.6 ns | 3.574 ns at `u_peak/eval_continue_reg` and 0.632 ns of skew at ss with the hand-off SPEF of the final layout (miss); 1.967 and 0.350 ns at tt, 1.266 and 0.217 ns at ff; 3.594 and 0.657 ns at ss on the command's SPEF; with the pads set again on the global route, 3.595 and 0.850 ns at ss on the flow's extraction | `make signoff-own` in the release run on 1d03d95 (runs/release_1.2); command's SPEF: runs/route_16; pads: runs/tree_02 on 6e7afb4 |
| Port register skew | 0.5 ns | 0.325 ns at ss (pass; the clocks check passes) | release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| Starting utilization, aspect, outline | 46%, about 1.4:1, die at most 2,645,000 um2 | 45.99%, core 1,900.7 x 1,360.0 um (1.40:1), die 1,909.92 x 1,370.88 um (2,618,271 um2) | floorplan check in the release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| Routing on met1 to met5 | no overflow, clean | 384 global-route overflow after the global route stage's repair; 31,512 router markers after round 4, 41,978 after the antenna repair's round 1; 16,359 violations by the command, net1096's via3 on the SRAM via3 keep-outs among them (miss) | runs/route_17 on a844663 |
| Antennas | none | 56 nets by the command after 2,137 diodes, 783 before; 40 pieces over the limit in the GDS by `make check-gds-antenna`, 12 of them on pins that the command does not name (miss) | runs/route_17 on a844663 |
| Slew, capacitance, port buffers | the kit's and the SDC's limits; a buffer at each switching port | 5,535 pins over the slew limit and 54 over capacitance at ss (miss); every port buffered (29 without in runs/route_09) | release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| Static IR drop per rail | 3% | 0.75% VDD, 0.76% VSS (estimate: SRAMs at 5 mW each), 117.2 mW | release run on 1d03d95 (runs/release_1.2, as runs/route_16) |
| DRC, LVS | clean | 6,442 DRC violations, 410 shorts; no wire touches the SRAM masters (the command); 12 markers of the kit's back-end rules inside the SRAM outlines by `make check-gds-macros`, via3.2 twice at net1096's via3 in bank 0 among them (miss) | runs/route_17 on a844663 |
| ECO `are_eco`: cells added or moved | at most 250 | 193 added, none moved | release run on 1d03d95 (runs/release_1.2, as runs/eco_07) |
| ECO `are_eco`: frozen base, equivalence | macros, pins, grid, clock tree and base cells unchanged; equal to the patched RTL | pass (frozen with only the seven new flip-flops excepted, as new sinks of existing clock leaves; equiv, rtl); with the earlier script's five clock buffers the same frozen check fails | release run on 1d03d95 (runs/release_1.2, as runs/eco_07); earlier script: runs/eco_07 on bb8744b's script |
| ECO `are_eco`: bench, coverage, mutants | twelve runs pass, the command's bars | pass: 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants | release run on 1d03d95 (runs/release_1.2, as runs/eco_07) |
| ECO `are_eco`: setup, hold | as the base | -0.866 ns (32 endpoints) on the base's path, hold -0.022 ns at tt_025C_1v80 on the base's bank 3 read address and -0.028 ns at ff_n40C_1v95 on `prdata[18]` (miss) | release run on 1d03d95 (runs/release_1.2, as runs/eco_07) |
| ECO `are_eco`: insertion delay and skew | 3.5 ns, 0.6 ns | 3.583 ns and 0.639 ns at ss at the base's latest sink, with the hand-off SPEF (miss); 1.971 and 0.354 ns at tt, 1.268 and 0.219 ns at ff | `make signoff-own-eco` in the release run on 1d03d95 (runs/release_1.2) |
| ECO `are_eco`: routing, DRC, LVS, antennas, clocks | clean | 17,745 routing violations (net1096's via3 on the keep-outs among them), 7,446 DRC violations, 390 shorts, 63 antenna nets; 40 pieces over the antenna limit and 22 markers of the kit's rules inside the SRAM outlines by the GDS checks (miss); the clocks check passes: clock slew 135.34 ps on every leaf, those with a new sink included, port register skew 0.327 ns | runs/eco_08 on a844663 |

What is not met stands in `signoff/pending` with its figure and cause. The first floorplan put the working banks'
write faces on the edge channels and kept the channels free, so its logic areas reached 77% after repair, its
global route after the tree overflowed by 1,563, and its detailed route left 59,357 markers (runs/route_05).

The new floorplan (runs/route_07) puts all four working banks beside the spine, each turned so that its write
corner faces the transform engine, and moves the cross-spectrum banks to the west column. Every register on an
SRAM pin is placed beside its face ahead of global placement, the power grid is derived from the 3% IR budget
with few wide met5 straps and no met4 in front of the macro faces, and the clock tree's root, leg and tap nets
take twice the spacing in the detailed route. Of three arrangements compared at global route after the tree, it
overflowed on 6 edges against 571 and 742 for the others. The specification's floorplan section gives the
arrangement, the track budget and the grid's derivation, and the review table its findings (DR-15 to DR-32).

Its logic rows hold the cells at 73.4% after the global route stage (runs/route_08, cells with taps by their
centres; runs/route_07 at 74.3% by the same count), and the detailed router's markers, mostly met1 and met2
shorts there, fall to about 28,000 after round 4 (runs/route_07, runs/route_08). Letting the placer fill the
channels at 40 to 70% lowered the rows to 55-59% after placement but overflowed the global route by about 20,000
edges over the west macros (runs/route_08), so the channels stay closed. On the new floorplan's final layout
(runs/route_09) every class that the command leaves open is smaller than on the first floorplan (routing 15,259
against 18,156 violations, DRC 5,506 against 10,073, setup -2.687 against -4.40 ns, port register skew 0.543
against 1.63 ns), no wire touches the SRAM masters' edges any more, and the IR drop is 0.77%. The
post-route repair stage is left out by default, since its router routes the whole design again from round 0 and
on the unfinished route reached 128,292 markers within its first round (runs/route_09). The density of the logic
rows remains the cause of the unfinished route.

A trial with the kit's slew limit of 1.5 ns in the SDC, in place of the design's own 0.75 ns, and the SRAM inputs
held to 0.75 ns by the flow's run-time views (runs/route_10, DR-33) added about 1,800 fewer buffers, held the
logic rows at 69.5% instead of 73.4%, overflowed the global route after its repair on 13 edges instead of 236,
and lowered the command's routing and DRC counts to 14,203 and 4,386. Its setup fell to -4.535 ns, its hold to
-0.088 ns, and 523 outputs went over their capacitance limit, since weak drivers were left on nets that the
routed wires then loaded, so the flow keeps 0.75 ns.

The router's markers on runs/route_09 follow the density of the rows: 59 bins of 50 um at 80% and more hold 9,103
of its 17,820 markers, most of them at the spine's north end under the APB pins. Opening only the channels between
macros to 30, 50 or 40% (edge strips closed) lowered the logic rows by 2.7 to 4.3 points, but the global route's
demand grew by 15 to 23% and its overflow to 2,812 and more; a second global placement after the placement
repair lowered the bins over 80% from 36 to 24 but lost 1.9 ns of setup (runs/route_11, DR-34). Neither was
kept. With the slew limit of runs/route_10, these are the three attempts on the rows' density, and routing stays
open on it.

The tree stage now puts a buffer at every switching port (192 buffers), which the command's electrical check asks
for (29 ports without one in runs/route_09). On that flow's final layout (runs/route_12), the layout of record until
release 1.1, the port buffers pass and so does the clocks check (port register skew 0.457 ns at ss against 0.543
ns), and antennas, slew and capacitance fall (52, 5,501 and 55 against 63, 5,688 and 74), while the route left about
a fifth more router markers after its rounds (33,224 against 27,694), the command counts 15,933 routing and 6,314
DRC violations (15,259 and 5,506), and the worst setup path is 0.47 ns worse (-3.158 ns) at fewer endpoints (52
against 188). The ECO script then gave the exponent flip-flops clock buffers of their own, which cleared the
change's clock slew miss on the CTRL register's crowded leaf but grew the tree (runs/eco_02 to runs/eco_06). Since
1d03d95 each new flip-flop takes free sites within the span of an existing leaf that has room and slew to spare,
and the tree gains no buffer (runs/eco_07).

Of the router's markers on runs/route_12, three quarters were met1 and met2 shorts in the logic rows, while met4
and met5 carried little wire. A global route that keeps 60% of met1's tracks and 45% of met2's for pin access
(0.35 and 0.3 in the flow), with the router run to round 7 instead of 4, lowered the markers after round 4 from
33,224 to 21,965 (19,066 after round 7) and setup after the global route stage's repair from -1.51 to -0.26 ns
(runs/route_13, DR-35). The antenna stage's 2,376 diodes then raised the markers to 60,129, and that layout
failed the clocks check (port register skew 0.520 ns). Without the diodes, setup was -1.256 ns and LVS found
110 shorts, but 797 nets broke the antenna rule and 1,622 wires touched the SRAMs' edges. Neither layout was
better than runs/route_12, so the flow was taken back to c3afef0's settings. On that global route, 2,241 diodes
put in once, with every placed cell locked so that the legalizer moves only the diodes, left setup at -0.07 ns and
153 nets over the antenna rule by the global route's count (981 before), where diodes with the cells free had cost
8.5 ns of setup; the router's markers after rounds 0 to 2 rose from 58,879, 38,290 and 36,777 to 62,735, 43,419
and 41,440 (runs/route_14, stopped after round 2, so its later rounds and antenna stage were not seen).

The router's later rounds on that diode route left 30,680 and 27,067 markers after rounds 3 and 4, 23% above
the route without diodes (runs/route_15), and runs/route_13's antenna stage, given the router's rounds 2 and 3,
took off only 3% and 4% (58,573 and 55,972); both were stopped. The cells that serve only the SRAM faces come to
20,873 um2, about 2.8 points of the logic rows if all stood in the channels (runs/route_15, DR-34).

The own clock-tree check's miss comes from the tree stage (runs/tree_01, DR-36): the tree was balanced on clock
wires estimated as met4, which gives the trunk legs 56 to 61% of their routed capacitance, and the peak unit's clock
gate copies hang on the legs and take their slow edge (1.33 ns through one gate on the final layout). Balanced on a
met3 estimate, with a `clkbuf_16` beside each gate copy and one level less below it, the tree reads 2.858 to 3.221
ns at the tree stage and 2.822 to 3.381 ns (skew 0.559 ns) on the global route's parasitics, against 2.872 to 3.476
ns (0.603 ns) for the flow's tree, and the global route stage ends at -0.28 ns of setup with 384 overflow against
-1.51 ns and 553. Taken through the rest of the flow of record (runs/route_16), that tree gave a final layout with
setup at -0.858 ns (31 endpoints) against -3.158 ns, the clocks' skew at 0.626 ns against 0.934 ns, and the own
check at 3.594 ns and 0.657 ns at ss_100C_1v60 against 3.786 and 0.981 ns on the same extraction, still over both
limits; its routing, DRC and antenna counts are 2 to 8% higher (16,355, 6,442 and 56), LVS finds 45 fewer shorts,
and hold misses by up to 27 ps. The flow builds this tree since 6e7afb4, the ECO revision on it is runs/eco_07 (193
cells, none moved, setup -0.866 ns), and releases 1.1 and 1.2 rebuilt both from a clean checkout (runs/release_1.1,
runs/release_1.2). The
latest sink now sits behind a balance pad on the `channel1` leg, whose routed load (0.688 pF, 1.033 ns of slew)
makes the pad take 0.820 ns (runs/route_16). Setting the pads again on the global route stage's repaired route
lowered the skew there from 0.559 to 0.416 ns, but on the final layout the own check read 3.595 ns and 0.850 ns of
skew at ss_100C_1v60 against 3.574 and 0.632 ns on the same extraction, with setup 0.78 ns worse (runs/tree_02), so
the flow keeps its tree; the legs' load limits it. A second driver for each leg's far half, beside the first or at
the leg's middle, sharpened the legs' edges but did not lower the insertion on the global route (runs/tree_02).

Scripts and patches of trials and of earlier ECO forms that the layout of record does not use stay in `runs/`,
outside the build and CI, each to be run at the commit named here: `runs/tree_01/trial.patch` and
`runs/tree_01/legs.tcl` at 300410c (the patch no longer applies to the flow since 6e7afb4, which took in its
switches' settings); `runs/tree_02/gbal.tcl` and `runs/tree_02/leg_feed.patch` at 6e7afb4, and on the flow of every
later commit so far, since the base's flow has not changed since; `runs/eco_07/own_buffers.patch`, the ECO script's
earlier form with the exponent flip-flops' own clock buffers, at 1d03d95.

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
(with the klayout module for the GDS checks, `PYTHON_EXE`) and the sky130A PDK in `$PDK_ROOT`. Sign-off is the
machine's `signoff` command, which the project uses as it is installed; only its SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model, unit benches, RTL bench, coverage and mutants under `signoff` for both revisions, the flow through global placement with its checks, `signoff --early` on the placed database, and on the ECO revision's synthesized netlist |
| `make model-check` | model against float, table and cases against their generators |
| `make unit` | unit benches of every RTL unit |
| `make bench-all` | the eleven top-level bench runs |
| `make place` | synthesis, floorplan, grid, scan replacement, placement and scan stitching |
| `make gds` | the flow on to the clock tree, global and detailed routing (with keep-outs over the SRAMs placed ahead of the global route, so that its guides keep off them: each of their own via3 cuts, and their outlines on met1 to met4 and via to via3 but for a window at each signal pin, `scripts/sram_cuts.py`), antenna repair on the route, the clearing round (up to `CLEAR_PASSES` passes, 3 by default, each with the own GDS checks on the route, diodes beside the pin of each piece over the antenna limit, guided to join it on its own layer or below, and a route again of those nets and of the nets at markers inside the SRAM outlines, `flow/lib/clear.tcl`), the post-route repair stage, fill, final database and GDS; `ROUTE_ROUNDS`, `REPAIR_ROUTE_ROUNDS`, `CLEAR_ROUTE_ROUNDS` and `FIX_ROUTE_ROUNDS` give the detailed router's last round in each routing stage. The post-route repair of slew, setup and hold with extracted parasitics runs only with `FIX_REPAIR=1`, since its router routes the whole design again from round 0 (runs/route_09); by default the stage reports the extracted figures and passes the database through |
| `make views` | hand-off views in `build/handoff`: final database, GDS, abstract LEF, netlist, SDC by mode, SPEF and Liberty by corner, timing summary and worst paths of each mode and corner, static IR drop of each rail with its maps, global-route usage by layer with its map, and an index (`README.txt`) |
| `make check-gds-antenna`, `make check-gds-macros` | the own checks of the merged GDS (`GDS_CHECK`, default the base's): partial antenna ratios with the metal and gates inside cells and SRAMs, and the kit's back-end rules inside the SRAMs' outlines; the targets ending in `-fault` run them on their planted faults |
| `make track-budget` | wires of every SRAM face by port against the tracks of every channel, on the grid's database or the one that `BUDGET_DB` names (a placement, or a global route with its guides) |
| `make eco` | the bright-target revision on the base's final database: patched RTL and its synthesis, the change's gates, the ECO script with the same clearing round after its route |
| `make eco-views`, `make eco-picture` | the same hand-off views of the revision in `build/handoff_eco` (its usage from a global route of its final database in a session that is not saved), and a picture of its new cells |
| `make signoff` | every stage of both revisions from a clean checkout to GDS and the views, then the sign-off command and the project's own checks (with their planted faults for the base); it fails on a miss that `signoff/pending` does not list |

`build/` holds every result and is rebuilt from the committed files. `make signoff` takes hours and runs outside CI.
