The v4 tree through the flow of record
======================================

runs/tree_01's v4 tree (clock wires estimated as met3, a ``clkbuf_16`` beside each clock gate copy, 16 pins a
level under the gates) went from its global route on through the rest of the flow of record, unchanged: the route
stage to round 4, the antenna stage to round 1, the post-route stage without repair, finishing and GDS, then
``signoff run signoff/are.toml -D build=build/are -j 15`` and the project's clock-tree check on the command's
SPEF. Everything ran in a scratch checkout of 300410c with ``runs/tree_01/trial.patch`` and ``CLK_RC_LAYER=met3
GATE_DRIVER=1 GATE_BRANCH_FANOUT=16`` set for every stage, at 8 threads from the route stage on (the tree and
global route stages at 1 thread, runs/tree_01). Only the tree differs from runs/route_12; the flow is unchanged by
this record.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_12
     - this run
   * - global route stage: overflow after the repair; setup, hold, TNS
     - 553; -1.51, +0.05, -4.14 ns
     - 384; -0.28, +0.10, -0.89 ns
   * - router markers after rounds 0 to 4
     - 68,784, 60,294, 58,040, 39,563, 33,224
     - 67,414, 59,278, 56,237, 38,385, 31,508
   * - nets over an antenna rule after the route; diodes
     - 734; 1,937
     - 783; 2,137
   * - antenna stage's router rounds 0 and 1; nets over the rule after it
     - 56,141, 41,991; 52
     - 56,759, 41,974; 56
   * - extracted before the post-route repair (left out): setup, TNS, slew / capacitance faults
     - -3.14, not recorded, 5,483 / 55
     - -0.84 ns, -8.32 ns, 5,525 / 54

The route stage's rounds took 15.0, 16.6, 15.3, 33.6 and 30.3 minutes at 8 threads, on cores shared in
rounds 0 to 2 with a second route.

Sign-off
--------

The command ended SIGNOFF FAIL for two reasons of its own record check: setup and the count of excepted
endpoints differ from the figures recorded in runs/signoff.csv for runs/route_12 (-0.858 against -3.158 ns,
1,966 against 1,964). Every other failed check is open under its row; this run wrote nothing into
runs/signoff.csv. The clock-tree check is the project's (``scripts/clock_tree.tcl`` with
``CLOCK_SPEF=build/signoff/are/parasitics/{corner}.spef``); runs/route_12's final database gives the figures in
its column with the same SPEF (3.761 and 0.955 ns at ss_100C_1v60 with the hand-off SPEF).

.. list-table::
   :header-rows: 1

   * - The command's figure
     - runs/route_12 (the release run)
     - this run
   * - setup at ss_100C_1v60, ``func``
     - -3.158 ns, 52 endpoints, 26.23 ns in all, dechirp lane-0 cosine path
     - -0.858 ns, 31 endpoints, 8.85 ns in all, butterfly to working bank 0's write data
       (``u_xform/bank_p0_wdata[70]_reg``)
   * - hold
     - -0.014 ns at tt_025C_1v80, -0.009 ns at ff_n40C_1v95 (``prdata[18]``)
     - -0.019 ns at tt_025C_1v80 and -0.004 ns at ss_100C_1v60 on bank 3's read address, -0.027 ns at
       ff_n40C_1v95 on ``prdata[18]``
   * - clock skew, port register skew (clocks check)
     - 0.934 ns, 0.457 ns, pass
     - 0.626 ns, 0.325 ns, pass
   * - own clock-tree check, ss_100C_1v60
     - 3.786 ns, skew 0.981 ns (miss)
     - 3.594 ns at ``u_peak/eval_continue_reg``, skew 0.657 ns (miss)
   * - own clock-tree check, tt_025C_1v80 and ff_n40C_1v95
     - 2.063 and 1.304 ns, skew 0.514 and 0.298 ns
     - 1.984 and 1.279 ns, skew 0.371 and 0.234 ns
   * - routing violations by the command's count
     - 15,933
     - 16,355
   * - DRC violations in the GDS
     - 6,314
     - 6,442
   * - LVS
     - 455 shorts, SRAM edges clean
     - 410 shorts, SRAM edges clean
   * - nets over an antenna rule
     - 52
     - 56
   * - slew / capacitance at ss_100C_1v60
     - 5,501 / 55
     - 5,535 / 54
   * - power, IR drop
     - 117.36 mW, 0.765%
     - 117.19 mW, 0.757%
   * - placed cells
     - 56,028
     - 56,074

``paths_signoff.txt`` holds the slack check's failed items and ``congestion.png`` the global route after the
tree (cells by unit, macros in grey, overflow in yellow); no picture of the GDS was made for this run.

With only the tree changed, setup improves by 2.3 ns and the clocks' skew by a third, and the own check's
insertion at ss_100C_1v60 comes 0.19 ns nearer its limit, still 0.094 ns over, with 0.057 ns of skew over. The
route is as unfinished as runs/route_12's (2 to 3% more router and DRC violations, 4 more antenna nets, 45 fewer
shorts), and hold is 5 to 39 ps worse on the same two paths, bank 3's read address now also missing at
ss_100C_1v60. The latest sink at ss_100C_1v60, ``u_peak/eval_continue_reg``, hangs behind
the same gate copy as runs/route_12's (``u_peak/u_clock_gate.u_cell_clone4``, on the ``channel1`` leg): port
0.080, root buffer 0.526, leg 1.033 (0.688 pF on 33 pins, the antenna stage's diodes among them, slew 1.033 ns),
balance pad 0.820 on that edge, gate 0.336, gate driver 0.440, leaf 0.359 ns. The gate now costs little; the leg
and the first cell after it take 1.85 ns, so the next step on the tree is the legs' load.

Not taken into the flow in this run: the ECO revision was not built on this base, and no ``make signoff`` from a
clean checkout has run with the tree. Taking it needs the tree's switches as the flow's settings (met3 clock
estimate in the tree and later stages, gate drivers, 16 pins a level under the gates), the specification's clock
tree section, ``are_eco`` on the new base, and a release run.

Since 6e7afb4 the flow builds this tree: the met3 clock estimate in every stage's parasitics and in the
project's clock-tree check, a ``clkbuf_16`` beside each gate copy and 16 pins a level under the gates, written
into ``flow/lib/flow.tcl``, ``flow/are/cts.tcl`` and ``scripts/clock_tree.tcl`` without switches. In the
release run of 6e7afb4 (runs/release_1.1) the tree stage printed the same tree as this run's, line for line
(balance rounds, insertion 2.858 to 3.221 ns), the global route stage the same overflow (8, and 384 after the
repair), the router the same markers after every round, and the command the same figures. A sign-off run with
``--record`` on this layout, in the checkout of runs/eco_06, gave the figures above and wrote the ``are`` rows
of runs/signoff.csv; runs/eco_06 built the ECO revision on it.
