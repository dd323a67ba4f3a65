=================
Integration notes
=================

``are`` reaches the chip as a hard block, one flat level on sky130hd with eight SRAM macros, placed and routed to a
GDS. It comes in two revisions. The base revision ``are`` has no bright-target rule, and ``are_eco`` adds it as a
change on the routed base. Both have the same outline, pins, supply grid and clock tree, and the views of both
name the cell ``are``, so a chip instantiates exactly one of them. The function, the ports and the registers are
specified in the specification and the interface document.

Neither revision is signed off. The base's detailed route is not finished, so its GDS still has DRC violations
and shorts, and setup at ss_100C_1v60 misses (see Status). The base's figures below come from the layout of
record, the final layout of the current floorplan with a buffer at the signal ports and the clock tree that the
flow builds since 6e7afb4, and its sign-off run (runs/route_16). The release runs of 6e7afb4 (runs/release_1.1)
and of 1d03d95 (runs/release_1.2) rebuilt the same layout from a clean checkout, with every figure of the
sign-off command equal to runs/route_16's, and the base's hand-off views are written from runs/release_1.2's
database. The layout has the floorplan, pins, grid, placement and scan chains of runs/route_09, which had no port
buffers, and differs from the earlier layout of record (runs/route_12) only in its clock tree. The figures of
``are_eco`` are those of runs/eco_07, the current ECO script on that base as the release run of 1d03d95 built it,
and the ECO revision's hand-off views are written from its database. Figures marked runs/eco_06 and runs/eco_05
come from the earlier form of the script, whose exponent flip-flops hung on clock buffers of their own, on the
runs/route_16 and runs/route_12 bases, those marked runs/eco_02 to runs/eco_04 from earlier forms of those
buffers, and those marked runs/eco_01 were built on the first floorplan. Each figure names the run that gave it,
so that it can be replaced when the block is rebuilt.

Outline and pins
================

The abstract LEF gives the block as 1,909.92 x 1,370.88 um, with its origin at the southwest corner, around a
core of 1,900.72 x 1,360.0 um (runs/route_16). It obstructs the wells and every layer from li1 to met5 over the
whole outline, so no chip wiring may cross the block. The 204 signal pins lie on the edges, on met3 at the west
and east and on met2 at the north and south. A met3 pin is 0.8 x 0.3 um and a met2 pin 0.14 x 0.485 um, except
``clk`` at 0.28 x 1.0 um. The table gives the hand-off LEF of runs/release_1.1, which is the same file as that of
the runs/route_12 layout (hand-off views of runs/release_1.0), since only the clock tree changed.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Along the edge (pin centres)
   * - west
     - met3
     - ``in_valid``, ``in_data[31:0]``, ``in_last``, ``in_ready``
     - y = 662.7 to 708.9 um, 1.36 um apart
   * - east
     - met3
     - ``res_valid``, ``res_data[63:32]``
     - y = 451.9 to 495.4 um, 1.36 um apart
   * - east
     - met3
     - ``res_data[31:0]``, ``irq``
     - y = 869.4 to 912.9 um, 1.36 um apart
   * - north
     - met2
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:2]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - x = 1,019.1 to 1,092.7 um, 0.92 um apart
   * - north
     - met2
     - ``paddr[1:0]``
     - x = 1,399.1 and 1,400.0 um
   * - south
     - met2
     - ``clk``
     - x = 14.5 um
   * - south
     - met2
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 1,019.1 to 1,035.7 um, 0.92 um apart

The stream pins face the azimuth buffer on the west edge, level with the input buffer. The result port uses
the two channels on either side of the middle macro row, and the APB, reset and scan pins sit at the north and
south ends of the spine. Within each group the pin placer chose the order, so the buses are not in bit order
(only ``res_data[63:33]`` came out in descending order), and the LEF gives the place of every bit.
``paddr[1:0]`` are not read inside, since APB addresses are word aligned, and the placer put them at the east end
of the spine, apart from the other APB pins.

Supplies
========

The supply pins are the ends of the grid's met5 horizontal straps. Each rail has eight straps, 5.2 um wide, in
pairs with the other rail's: two pairs over each macro row and one in each channel between the rows. VDD lies at
y = 136.48, 335.23, 457.48, 584.50, 792.77, 922.40, 1,047.28 and 1,246.03 um (strap centres), and each VSS strap
12 um below its VDD partner. Every strap runs across the whole block, and the chip's grid joins at its ends on the
west and east edges, 16 points per rail (hand-off LEF of runs/release_1.1 and of runs/release_1.0). Inside, met4
vertical straps and met1 rails complete the grid, and every SRAM is strapped from met5. The specification derives
the widths and pitches from the 3% budget (Floorplan, Power grid).

The static IR drop is computed with ideal supplies at those 16 points of each rail, with 5 mW for each SRAM on
top of its Liberty power, so every figure of it is an estimate (see Estimates). On the final layout two
analyses give different figures, because they assume different activity. Both are at tt_025C_1v80 (1.80 V)
against the specification's 3%.

- The sign-off command's IR check uses the activity of the bench's workload run, 117.19 mW in all. It gives 0.75%
  on VDD (13.5 mV) and 0.76% on VSS (13.6 mV), with the worst points in the south edge channel near x = 834 to
  852 um (runs/route_16). Sign-off judges this figure.
- The hand-off report ``ir.txt`` applies a toggle rate of 0.1 a cycle at every input, propagated by the timer
  without a workload, which is several times the workload's activity and gives 533.0 mW. It gives 4.39% on VDD
  (79.0 mV) and 4.74% on VSS (85.3 mV), over the limit (hand-off views of runs/release_1.1). It shows how the drop
  grows under a busier use than the workload's, and is pessimistic for the block's own work.

The drop at the slow corner, for which the specification sized the grid, has not been computed on this layout.
The drop of the chip's grid up to the strap ends adds to the block's, so the two must share the chip's budget.

Clocks
======

``clk`` enters on the south edge, 14.5 um from the southwest corner, beside the chip's divider. Two root buffers
next to the pin drive a trunk along the south and west channels. The leaf trees of the registers, the copies of the
peak unit's clock gate and all sixteen SRAM clock pins hang from its taps, as the specification describes in its
section Clock tree. ``pclk`` enters on the north edge among the APB pins. It has no trunk, and its 89 flip-flops
sit below the APB pins.

The specification limits the insertion delay to every clock pin, SRAM clock pins included, to 3.5 ns and the skew to
0.6 ns. ``make check-clock-tree`` measures both on the final database with the hand-off SPEF of each corner,
counting the rising edge from the ``clk`` pin to every flip-flop and every SRAM clock pin. With the hand-off SPEF of
runs/release_1.1 it gives 3.574 ns of insertion at ``u_peak/eval_continue_reg`` and 0.632 ns of skew at
ss_100C_1v60, over both limits, 1.967 and 0.350 ns at tt_025C_1v80 and 1.266 and 0.217 ns at ff_n40C_1v95, in both
modes. Run with the sign-off command's SPEF of each corner on the same layout (runs/route_16), the script gives
3.594 and 0.657 ns at ss_100C_1v60, 1.984 and 0.371 ns at tt_025C_1v80 and 1.279 and 0.234 ns at ff_n40C_1v95. On
the runs/route_12 layout the command's SPEF and the hand-off SPEF gave 3.786 and 3.761 ns at ss_100C_1v60
(runs/route_16). The ECO revision, whose new flip-flops are sinks of existing leaves, gives 3.583 ns and
0.639 ns of skew at ss_100C_1v60 with its hand-off SPEF at the base's latest sink, over both limits, 1.971 and
0.354 ns at tt_025C_1v80 and 1.268 and 0.219 ns at ff_n40C_1v95 (runs/release_1.2). The figures below are the
sign-off command's clock arrivals on the base layout (runs/route_16), as its timing sessions of each corner list them. They
cover the clock pins of the 4,824 flip-flops on ``clk`` and leave out the sixteen SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest flip-flop (ns)
     - Mean (ns)
     - Latest flip-flop, the insertion delay (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.797
     - 3.098
     - 3.423
     - 0.626
   * - tt_025C_1v80
     - 1.536
     - 1.717
     - 1.889
     - 0.353
   * - ff_n40C_1v95
     - 0.996
     - 1.116
     - 1.218
     - 0.222
   * - Limit of the specification
     -
     -
     - 3.5
     - 0.6

At the slow corner the flip-flops alone meet the insertion limit and miss the skew limit, from
``u_xform/bank_p1_addr[7]_reg`` (earliest) to ``u_peak/eval_continue_reg`` (latest). The own check misses both
limits at that corner, so the block does not yet match the azimuth compressor. At the typical and fast corners
the flip-flops meet both limits. The SRAM clock pins can only widen the spread, and the command does not list
their arrivals. With clock wires estimated from the placement as met3, the tree stage balanced the tree at 2.858
to 3.221 ns of insertion and 0.362 ns of skew at ss_100C_1v60 (runs/tree_01). How much of the difference the
unfinished route's detours cause has not been analysed.

The Liberty of each corner also carries the block's shortest and longest clock path as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, which chip-level timing uses for the block's
latency. For the rising edge they are 2.679 and 3.281 ns at ss_100C_1v60, 1.473 and 1.806 ns at tt_025C_1v80,
and 0.954 and 1.161 ns at ff_n40C_1v95 (hand-off Liberty of runs/release_1.1). The command's figures in the table
are 4 to 5% higher at every corner, close to the 5% late derate of setup analysis, so the arcs appear to carry no
derate. Chip-level timing should apply its own derate to them.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Release
   * - ``rst_n``
     - core, ``clk``
     - 200 ns (16 ``clk`` cycles)
     - on the second rising edge of ``clk`` after the pin rises
   * - ``presetn``
     - APB, ``pclk``
     - 200 ns (5 ``pclk`` cycles)
     - on the second rising edge of ``pclk`` after the pin rises

Both resets are active low and assert at once, and each is released through a synchronizer of its own domain. The
chip may drive them from any clock or from none. The constraints bound their paths inside the block to 12.5 ns and
check no hold on them. Each reset may be applied alone, and with both low together the block behaves as after
power-up once both have risen. What each port does during and after a reset, and when the first access completes,
is in the interface document, section Resets. In scan mode both reset pins reach the flip-flops directly, around
their synchronizers.

Port budgets
============

The modes are ``func`` and ``shift``. In ``func``, ``clk`` runs at 80 MHz (12.5 ns) and ``pclk`` at 25 MHz (40 ns),
asynchronous to each other. In ``shift`` both run at 20 MHz (50 ns). The budget of a port is the chip's share of
the period. An input may reach the pin that long after the clock edge, and an output must be at the pin that long
before the next edge. The minimum delays are zero. The constraints take every input as driven by a ``buf_4`` of the
kit and every output as loaded with 10 fF (25 fF on the APB outputs). Inside the block each port that reaches logic
meets a buffer or a delay cell, and each clock port the first buffer of its tree (runs/route_16).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_valid``, ``in_data``, ``in_last``
     - ``clk``
     - input 5.0 ns
     - input 10 ns
   * - ``in_ready``
     - ``clk``
     - output 5.0 ns
     - output 10 ns
   * - ``res_valid``, ``res_data``, ``irq``
     - ``clk``
     - output 5.6 ns
     - output 10 ns
   * - APB inputs and outputs
     - ``pclk``
     - 22 ns each way
     - 22 ns each way
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.5 ns each way
     - 10 ns each way
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 8 ns each way
     - 10 ns each way
   * - ``scan_en``, ``scan_mode``
     - ``clk`` and ``pclk``
     - held at 0
     - held at 1, input 10 ns
   * - ``rst_n``, ``presetn``
     - none
     - at most 12.5 ns inside, no hold check
     - the same

The scan ports and the shift budgets are 20% of the period of their clock. The hand-off SDC measures every budget
from the clock at one register near the mean arrival of its clock (``u_bank2.p1_rdata[23]_reg`` for ``clk``
and ``u_apb/hold_wdata[22]_reg`` for ``pclk`` in the views of runs/release_1.1), so the budgets start from the clock
as it arrives inside the block, not at its pin.

On the runs/route_16 layout the ``clk`` registers on port paths lie within 0.325 ns of the mean arrival at
ss_100C_1v60, 0.173 ns at tt_025C_1v80 and 0.112 ns at ff_n40C_1v95, so all 140 meet the sign-off command's 0.5 ns.
The farthest at the slow corner is ``u_peak/res_data[29]_reg``, at 3.423 ns against the mean of 3.098 ns. The 81
``pclk`` port registers lie within 0.123 ns of their mean at ss_100C_1v60, 0.092 ns at tt_025C_1v80 and 0.067 ns
at ff_n40C_1v95.

Test mode and scan chains
=========================

For test, the tester holds ``scan_mode`` at 1, raises ``scan_en`` to shift and clocks both ``clk`` and ``pclk``.
``scan_mode`` takes the reset pins straight to the flip-flops, and every clock gate takes ``scan_en`` as its test
enable. Eight chains hold every flip-flop. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``, so no chain
crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops in ``are``
     - Flip-flops in ``are_eco``
   * - 0, 1, 4, 5, 6
     - ``clk``
     - 689 each
     - 689 each
   * - 2
     - ``clk``
     - 689
     - 692
   * - 3
     - ``clk``
     - 690
     - 694
   * - 7
     - ``pclk``
     - 89
     - 89

The base's lengths are those of runs/release_1.1, whose chain list is the same file as that of the runs/route_12
layout, stitched on the placement of runs/route_08. They are the same as on the first floorplan (runs/route_05).
The ECO revision's lengths are those of runs/eco_07, built on the runs/route_16 base (the same chain list as in
runs/release_1.1 and runs/release_1.2). Each of its seven new flip-flops enters the chain of the base flip-flop
beside it on its clock leaf, just ahead of it: three join chain 2 and four chain 3. The chains are stitched by
location after global placement (``flow/are/scan_stitch.tcl``). Each clock's flip-flops are ordered along a
space-filling curve over the core and cut into chains of equal length, each starting at the end nearest its
``scan_in`` pin.

``make place`` writes the chain list ``build/are/scan_chains.txt``, and ``make eco`` writes that of the ECO
revision, ``build/are_eco/scan_chains.txt``. Each line gives the chain, its clock, its length and its flip-flops
from ``scan_in`` to ``scan_out``. ``make check-scan`` simulates a shift through every chain of the final netlist. It
passed on both revisions of the first floorplan (runs/route_05, runs/eco_01) and on both of the new one
(runs/route_09, runs/route_12, runs/eco_02 to runs/eco_05), on both revisions of the release run of 6e7afb4
(runs/release_1.1) and on both of the release run of 1d03d95 (runs/release_1.2). The SRAMs are outside the chains,
and they have no built-in self-test. Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not a mode of the
constraints and has not been timed on its own, and no test patterns come with the block.

Revisions
=========

Both revisions are built by ``make``, the base by ``make views`` and the ECO revision on the base's final database
by ``make eco-views``. The bright-target revision document describes how the change is made and proved.

.. list-table::
   :header-rows: 1

   * - Item
     - ``are``
     - ``are_eco``
   * - ``CTRL`` bits 21 to 16
     - reserved, read as zero
     - the bright-target exponent, reset to 0, which turns the rule off
   * - Cells
     - the base
     - the base and 193 more, none moved (runs/eco_07)
   * - Scan chains 2 and 3
     - 689 and 690 flip-flops (runs/release_1.1)
     - 692 and 694 flip-flops (runs/eco_07)
   * - LEF
     - the same file
     - the same file (hand-off views of runs/release_1.2)
   * - SDC of each mode
     - ``u_bank2.p1_rdata[23]_reg`` as the reference register of ``clk``
     - the same files (hand-off views of runs/release_1.2)
   * - Outline, pins, grid, clock tree
     - the same
     - the same; the seven new flip-flops are new sinks of existing leaves, and the tree has no other change
       (the sign-off command's frozen check, runs/eco_07)
   * - Liberty of each corner
     - its own
     - the longest clock path of ``clk`` (rising edge) 3.289, 1.811 and 1.164 ns at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95 against the base's 3.281, 1.806 and 1.161 ns; every table value within 0.056 ns of the base's,
       the largest differences on the clock-to-output arcs of ``res_data[41]``, ``res_data[46]`` and
       ``res_data[54]`` and of ``scan_out[7]``, whose nets pass near the nets routed again (hand-off Liberty of
       runs/release_1.2)
   * - Netlist, SPEF, GDS, database
     - each revision's own
     - each revision's own

With the exponent at 0 the ECO revision behaves exactly as the base, so software written for the base runs on
either.

Estimates
=========

The SRAM macros have a typical Liberty view only (TT_1p8V_25C), and it is used at every corner. To cover that, the
constraints derate the SRAMs' delays by 10% against 5% for the cells. The power and the IR drop also count each
SRAM at the specification's 5 mW on top of its Liberty power. The following figures rest on the one or the other
and are estimates:

- every slack at ss_100C_1v60 and ff_n40C_1v95 on a path that starts or ends at an SRAM pin,
- the power, 117.19 mW with the workload's activity (runs/route_16) and 533.0 mW with the toggle rate of the
  hand-off IR report (hand-off views of runs/release_1.1),
- the static IR drop of both rails in both analyses (see Supplies),
- the clock arrivals, insertion delay and skew at the slow and fast corners, which use the SRAM clock pins'
  typical capacitance.

At tt_025C_1v80 the SRAM view matches the corner.

Hand-off files
==============

``make views`` writes the base's files into ``build/handoff`` and ``make eco-views`` the ECO revision's into
``build/handoff_eco``, under the same names. Each target first builds whatever its final database needs. The
corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``are.odb``
     - the final database, routed, with fill
   * - ``are.gds``
     - the layout, with the kit's cells and the SRAMs' layouts merged
   * - ``are.lef``
     - the abstract, with the outline, the pins and supply straps, and obstructions on every layer
   * - ``are.v``
     - the netlist without fill and tap cells. It instantiates the kit's cells and the two SRAM masters of
       sky130_sram_macros, whose views come from the PDK.
   * - ``are_CORNER.lib``
     - the timing model of each corner, written with the views of that corner alone loaded
   * - ``are_CORNER.spef``
     - the parasitics of each corner, extracted with the kit's rules of that corner (maximum, nominal, minimum)
   * - ``are_MODE.sdc``
     - the constraints of each mode, with the clock tree propagated
   * - ``timing/MODE_CORNER.txt``, ``timing/MODE_CORNER_paths.txt``, ``timing/summary.txt``
     - the setup and hold summary and the ten worst paths of each group in each mode and corner, each from a
       session with that corner alone loaded and its SPEF read, and a table of all six
   * - ``ir.txt``, ``ir_VDD.png``, ``ir_VSS.png``
     - the static IR drop of each rail at tt_025C_1v80, fed at the met5 strap ends, with a toggle rate of 0.1 at
       the inputs in place of the workload's activity (see Supplies), and a voltage map of each rail
   * - ``congestion.txt``, ``congestion.png``
     - the capacity, demand, usage and overflow by layer of a global route of the global route stage's
       database, run again in a session that saves nothing, with a usage map
   * - ``views.inputs``, ``views.done``
     - the content and time stamps of the views' inputs, which ``make`` keeps
   * - ``README.txt``
     - the index of the folder

Status
======

The sign-off command ended ``SIGNOFF OPEN`` on the base's final layout (runs/route_17). Of its checks, 22 pass,
among them the bench, coverage and mutants, the gate-level bench, equivalence, crossings, constraints, placement,
the macros, the grid, the power, the static IR drop and the clocks, whose port register skew of ``clk`` is
0.325 ns at ss_100C_1v60 against 0.5 ns. Routing, antennas, DRC, LVS, slack and the electrical checks are open,
and each stands with its figure in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Open check
     - Figure on the base (runs/route_17)
   * - routing
     - 16,359 violations by the command's count (4,648 met1 and 2,740 met2 spacing among them), net1096's via3
       on the via3 keep-outs in bank 0's supply ring among them. The detailed route stops after the route stage's
       rounds 0 to 4 (31,512 router markers) and the antenna repair's rounds 0 and 1 (41,978), mostly met1 and met2
       shorts in the dense logic rows.
   * - antenna
     - 56 nets over an antenna rule after 2,137 diodes, 783 before
   * - slack
     - setup -0.858 ns at ss_100C_1v60 in ``func``, 31 endpoints, -8.85 ns in all, worst on the butterfly's path to
       working bank 0's write data (``u_xform/bank_p0_wdata[70]_reg``). Hold -0.019 ns at tt_025C_1v80
       (3 endpoints), -0.004 ns at ss_100C_1v60 (2 endpoints) and -0.005 ns at ff_n40C_1v95 (2 endpoints) on
       working bank 3's read address, from ``u_xform/bank_p1_addr[25]_reg`` to ``u_bank3.u_ram/addr1[1]``, and
       output hold -0.027 ns at ff_n40C_1v95 on ``prdata[18]``, in both modes.
   * - electrical
     - 5,535 pins over the slew limit and 54 over the capacitance limit at ss_100C_1v60. The worst slew is
       2.77 ns in the APB logic (``u_apb/_290_``), the worst load 637 fF on the ``pclk`` port's net against
       353.4 fF. The check's port item passes.
   * - drc
     - 6,442 violations in the GDS, mostly met1 (3,585) and met2 (1,839) spacing
   * - lvs
     - 410 shorts of the unfinished route. No wire touches the SRAM masters' edges.

The open figures follow from the unfinished route, whose markers lie in the dense logic rows, and the post-route
repair of slew, setup and hold is left out while the route is unfinished (runs/route_17). The project's own
clock-tree check misses its limits at ss_100C_1v60 on this layout (see Clocks). Its floorplan, scan and
four-state checks pass on it, and each of the four checks fails on its planted fault (runs/release_1.1). The
hand-off timing, with the flow's own extraction, reads -0.840 ns of setup over 29 endpoints at ss_100C_1v60 and
-0.006 ns of hold at tt_025C_1v80 on two endpoints of working bank 3's read address (hand-off views of
runs/release_1.1). The command's figures above are the ones that sign-off judges.

The command reads the cells and SRAMs by their LEF views, so two own checks read the merged GDS. ``make
check-gds-antenna`` joins, layer by layer, each piece of metal with the gates, drivers and diodes that it reaches
below the next metal, and holds its side area over its gate area to the technology LEF's limit at that piece's
diffusion: 40 pieces are over it on the base (6 on met1, 3 on met2, 26 on met3, 1 on met4, 4 on met5), 12 of them
on pins that the command's antenna report does not name (runs/route_17). ``make check-gds-macros`` runs the kit's
back-end rules on the SRAMs' areas cut out of the GDS, pin shapes counted as metal: 12 markers lie inside the SRAM
outlines, among them via3.2 twice where net1096's via3 stands 0.13 um from two of bank 0's own via3 cuts, and
m1.2, m1.7 and m2.2 at the input buffer's east edge (runs/route_17). An integrator who checks the merged GDS with
the kit's deck will find them; both stand open in ``signoff/pending``.

The ECO revision's sign-off run on the runs/route_17 base ends ``SIGNOFF OPEN`` with 23 checks passing and leaves
the base's six classes open: setup -0.866 ns at ss_100C_1v60 at 32 endpoints, hold -0.022 ns at tt_025C_1v80,
17,745 routing and 7,446 DRC violations, 390 shorts, 63 nets over an antenna rule, and 6,120 slew and 61
capacitance pins (runs/eco_08). Its clocks check passes: the clock slew of every leaf, those with a new sink
included (135.34 ps at tt_025C_1v80 at worst against 150 ps), and the port register skew (0.327 ns at
ss_100C_1v60). Its frozen check passes with only the seven new flip-flops excepted (runs/eco_08). The GDS checks
find 40 pieces over the antenna limit and 22 markers inside the SRAM outlines, the base's 12 and 10 in bank 3's
after the change's nets were routed again (runs/eco_08).
