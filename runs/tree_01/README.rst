Clock tree: where the final layout's insertion delay comes from
===============================================================

The project's clock-tree check misses at ss_100C_1v60 on the final layout of runs/route_12 (and of the release
run, which rebuilt it): insertion 3.761 ns at ``u_peak/res_data[29]_reg`` against 3.5 ns, and skew 0.955 ns from
2.805 ns at the dechirp's lane-0 sample registers, against 0.6 ns. The tree stage had balanced the same tree to
2.543 to 2.820 ns (skew 0.277 ns) with placement wires. This record reads where the difference comes from and
judges changes to the tree at the tree stage and at the global route. The flow is unchanged by it.

What was read
-------------

Everything below is at ss_100C_1v60 in ``func``, one corner loaded, from the release run's databases (the same
layout as runs/route_12): the tree stage's ``cts.odb`` with the flow's placement estimate (clock wires as met4),
its ``grt.odb`` with ``estimate_parasitics -global_routing`` from the saved global route, and the hand-off
database with the hand-off SPEF of that corner. ``legs.tcl`` prints the legs' slews and nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage, clock wires as met4
     - The same, clock wires as met3
     - Global route
     - Final layout, extracted
   * - wire capacitance of the ``channel1`` leg
     - 0.313 pF
     - 0.454 pF
     - 0.512 pF
     - 0.557 pF (2,782 um routed, 1,833 um of it on met3, 740 on met4)
   * - slew at the leg drivers (``channel0``, ``channel1``, ``channel2``, ``spine``, ``south``)
     - 0.56, 0.56, 0.53, 0.52, 0.49 ns
     - 0.77, 0.77, 0.73, 0.70, 0.68 ns
     - 0.85, 0.85, 0.88, 0.67, 0.72 ns
     - 0.91, 0.92, 0.75, 1.00, 0.70 ns
   * - flop and SRAM clock pins of ``clk``
     - 2.543 to 2.820 ns, skew 0.277 ns
     - 2.894 to 3.290 ns, skew 0.396 ns (balanced for met4)
     - 2.872 to 3.476 ns, skew 0.603 ns
     - 2.805 to 3.761 ns, skew 0.955 ns

The tree was balanced on an estimate that gives the long legs 56 to 61% of the wire capacitance that the route
gives them. The legs are routed mostly on met3, at twice the minimum spacing, and reach every tap and gate by
short spurs; the estimate takes met4's values. The final legs also carry the antenna stage's diodes (9 more pins
on ``channel1``, 14 on ``channel0``). Most branches start with a ``clkbuf_2`` pad or a ``clkbuf_8`` tap, which
restores the edge, so a slower leg moves them little. The clock gate copies of the peak unit hang on the legs
directly: ``u_peak/u_clock_gate.u_cell_clone4`` sees 1.098 ns of slew at its clock pin, drives six leaf buffers
(0.209 pF) with 0.945 ns of slew, and takes 1.334 ns where the estimate gave it 0.870 ns. Its registers are the
latest sinks. The path to ``u_peak/res_data[29]_reg`` is: port 0.079, root buffer 0.522, leg 0.855, leg wire
0.327, gate 1.334, leaf buffer 0.586 ns.

Trials at the tree stage
------------------------

``trial.patch`` (against ``flow/are/cts.tcl`` and ``flow/lib/flow.tcl`` as they stand in this commit) adds switches
to the tree stage that are off by default: ``CLK_RC_LAYER`` (the layer of the clock wire estimate),
``GATE_DRIVER`` (a ``clkbuf_16`` beside each gate copy drives its branch), ``GATE_BRANCH_FANOUT`` (pins per
level above a gate's leaves, 6 in the flow), ``LEG_SPLIT`` (a ``clkbuf_16`` repeater at the middle of every leg
over 1,000 um drives the far half's taps), ``TAP_MASTER``, ``LEAF_FANOUT`` and ``TREE_STOP`` (stop after the
balance). Each trial ran the tree stage at one thread on the release run's ``scan_stitch.odb``:
``THREADS=1 TREE_STOP=1 <switches> openroad -exit flow/are/cts.tcl``. The figures are the stage's own report,
with the estimate of the trial's layer; the first and the fifth line were run again from the patched stage
whole and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Switches
     - Before the balance
     - After the balance
   * - flow
     - none
     - 1.611 to 2.745 ns
     - 2.543 to 2.820 ns, skew 0.277 ns
   * - v0
     - met3 estimate
     - 1.873 to 3.312 ns
     - 3.066 to 3.468 ns, skew 0.402 ns
   * - v1
     - met3, gate drivers
     - 1.873 to 3.256 ns
     - 3.007 to 3.327 ns, skew 0.320 ns
   * - v2
     - met3, gate drivers, leg repeaters
     - 1.806 to 3.507 ns
     - 3.289 to 3.571 ns, skew 0.282 ns
   * - v4
     - met3, gate drivers, 16 pins a level under gates
     - 1.873 to 3.168 ns
     - 2.858 to 3.221 ns, skew 0.362 ns
   * - v6
     - v4 with ``clkbuf_16`` taps
     - 1.893 to 3.175 ns
     - 2.961 to 3.240 ns, skew 0.279 ns
   * - v7
     - v4 with 32 pins a leaf
     - 1.873 to 3.191 ns
     - 2.892 to 3.279 ns, skew 0.387 ns

With the met3 estimate the same tree balances at 3.468 ns, so on this estimate the flow's tree is at the limit
before any route. The latest branch of v1 is a gate copy behind the ``channel1`` leg: port 0.080, root buffer
0.572, leg 0.988, gate 0.672, gate driver 0.297, two leaf levels 0.645 ns. One level less under the gates (v4)
takes 0.1 to 0.25 ns off the latest branches, and the latest branch is then a register tap on the same leg
(tap 0.752 ns with the leg's 0.815 ns edge, two leaf levels 0.774 ns). A repeater in the middle of each leg
(v2) adds a stage to the far half and comes out later, and larger taps or leaves change little. The root buffer
and the leg to the far taps take about 1.6 ns of every path, since the trunk starts at the southwest corner and
the legs run up to 1.9 mm.

At the global route
-------------------

v4 went on through the whole tree stage (its repair: setup +0.35 ns, hold +0.05 ns, as the flow's +0.37 ns)
and the flow's global route stage, at one thread (``THREADS=1 CLK_RC_LAYER=met3 GATE_DRIVER=1
GATE_BRANCH_FANOUT=16``, then ``flow/are/grt.tcl``). Clock figures are ``legs.tcl``'s with the global route's
parasitics, one corner loaded; slack is the stage's own report, worst of the two corners it loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_12 (the release run's ``grt.odb``)
     - v4
   * - overflow after the tree; setup, hold, TNS there
     - 13; -3.17, -1.06, -314.43 ns
     - 8; -1.85, -0.55, -250.54 ns
   * - overflow after the stage's repair; setup, hold, TNS
     - 553; -1.51, +0.05, -4.14 ns
     - 384; -0.28, +0.10, -0.89 ns
   * - ``clk`` insertion and skew at ss_100C_1v60, global-route parasitics
     - 2.872 to 3.476 ns, skew 0.603 ns
     - 2.822 to 3.381 ns, skew 0.559 ns
   * - slew at the leg drivers (``channel0``, ``channel1``, ``channel2``, ``spine``, ``south``)
     - 0.85, 0.85, 0.88, 0.67, 0.72 ns
     - 0.83, 0.88, 0.90, 0.60, 0.70 ns

On the global route v4 is 0.1 ns earlier at its latest sinks and 0.04 ns tighter, and the global route stage
ends 1.2 ns better in setup with less overflow. Why setup gains that much was not read; the tree's latencies
enter the port budgets, and the tree was balanced on the estimate that the repairs use. The final layout's figures
rest on the detailed route and its diodes, which add capacitance that the global route does not see (runs/route_16
takes v4 through the rest of the flow).

v4 on the diode global route
----------------------------

v4's tree database also went through the global route stage of runs/route_14's g6c (adjustments 0.6 on met1 and
0.45 on met2, then diodes once with every placed cell locked), at 3 threads (c1).

.. list-table::
   :header-rows: 1

   * - Figure
     - g6c (runs/route_14, the flow's tree)
     - c1 (v4)
   * - overflow after the tree, after the stage's repair
     - 2,710, 4,059
     - 2,638, 4,131
   * - diodes; nets over an antenna rule after them, by the global route's count
     - 2,241; 153
     - 2,214; 149
   * - setup, hold, TNS after the diodes
     - -0.07, -0.09, -0.07 ns
     - -0.62, -0.02, -1.77 ns
   * - ``clk`` insertion and skew at ss_100C_1v60, global-route parasitics
     - 2.900 to 4.052 ns, skew 1.152 ns, latest at ``u_peak/product[109]_reg``
     - 2.705 to 4.104 ns, skew 1.399 ns, latest at ``u_dechirp/lane_phase[0][16]_reg``
   * - slew at the ``channel2`` leg driver; pins on the ``channel2`` and ``channel0`` legs
     - 1.461 ns; 27 and 33
     - 1.509 ns; 27 and 33 (the flow's global route: 0.88 and 0.90 ns, 19 and 25 pins)

On both global routes with the larger adjustments the north channel's leg slows to about 1.5 ns and its late
sinks pass 4 ns, whichever tree: the leg runs through the spine's north end, which holds a third of this global
route's overflow (runs/route_13), and the diodes put on the global route hang 8 more pins on each long leg. Its
guides there were not read. Neither the larger met1 and met2 adjustments nor diodes on the global route suit
the trunk as it stands.

Cause and what follows
----------------------

The own check's miss is the tree's, not only the route's: it was balanced on clock wires estimated at about 60% of
their routed capacitance, and its gates take the legs' slow edge directly. A tree balanced on the met3 estimate
with a driver beside each gate copy and one level less under them (v4) starts the route at 3.221 ns and 0.362 ns,
where the flow's tree starts at 2.820 ns and ends at 3.761 ns. On a final layout from the flow of record
(runs/route_16) it reads 3.594 ns and 0.657 ns against runs/route_12's 3.786 and 0.981 ns on the same extraction,
still over both limits, with setup at -0.858 ns against -3.158 ns. The row ``check-clock-tree`` in
``signoff/pending`` names this cause (DR-36).
