Runs
====

Each run that decided something has a folder with a short record. Timing is at ss_100C_1v60 in ``func``
unless a column says otherwise; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth_01
     - 6c99068
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 49,316 cells, 402,000 um2 without macros
   * - place_01
     - ea5edee
     - global placement, trial repair
     - +0.06
     - 0
     - -
     - -
     - -
     - 45.99% starting utilization, 1,859.8 x 1,389.9 um
   * - route_01
     - earlier netlist
     - clock tree, global route failed
     - -11.19 after the tree
     - -
     - -
     - 139.7% demand, 251,146
     - -
     - -
   * - route_01, second tree
     - finished RTL
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - insertion 2.864 ns, skew 0.262 ns at ss
   * - route_01, finished RTL
     - finished RTL
     - global route failed
     - -
     - -
     - -
     - 90.6% demand, 88,929
     - -
     - -
   * - place_02
     - 5e2c282
     - global placement, floorplan variants and their global route
     - -
     - -
     - -
     - 11,679 on the placed design
     - -
     - 45.98% starting utilization, 1,927.9 x 1,341.0 um
   * - route_02
     - 1d2c71b
     - detailed route (two rounds), GDS, whole sign-off run
     - -4.41 at sign-off
     - -49.0 at sign-off
     - met at every corner
     - 6,559 after the tree
     - 111,175 router violations
     - insertion 2.818 ns, skew 0.272 ns at ss
   * - route_03, release run
     - 4df6b11
     - ``make signoff`` from a clean checkout: every stage, views, sign-off command, own checks
     - -4.41 at sign-off
     - -49.0 at sign-off
     - met at every corner
     - 6,536 after the tree
     - 111,175 router violations
     - the same as route_02
   * - route_03
     - 79d6a3a
     - detailed route (four rounds), GDS, whole sign-off run
     - -4.79 at sign-off
     - -77.6 at sign-off
     - -0.020 at ff_n40C_1v95
     - 1,563 after the tree, 3,363 after repair
     - 62,172 router violations
     - 762 antenna nets
   * - route_04, antenna repair
     - 548aefc
     - global route with antenna repair, on the tree of route_03
     - -16.36 at global route
     - -207.3
     - -0.04
     - 3,363 before the repair
     - 100 antenna nets on the global route
     - 5,060 diodes
   * - route_04, gaps 16 um, east edge 8 um
     - d841eb4 with two settings changed
     - first global route after the tree
     - -1.46
     - -140.2
     - -0.59
     - 1,928
     - -
     - spine 439.8 um
   * - route_04, gaps 16 um
     - d841eb4 with one setting changed
     - global route and repair, detailed route (four rounds)
     - -2.29 after the tree, -0.87 after repair
     - -190.6, -17.4 after repair
     - -0.85, -0.07 after repair
     - 1,422 after the tree, 2,555 after repair
     - 56,847 router violations after four rounds
     - spine 422.7 um
   * - route_04, release run
     - d841eb4
     - ``make signoff`` from a clean checkout: every stage, views, sign-off command, own checks
     - -4.79 at sign-off
     - -77.6 at sign-off
     - -0.020 at ff_n40C_1v95
     - 1,563 after the tree, 3,363 after repair
     - 62,172 router violations
     - the same as route_03
   * - route_05, diodes on the detailed route
     - c21b230
     - repair stage (diodes and four router rounds), GDS, whole sign-off run with ``--record``
     - -4.40 at sign-off
     - -63.7 at sign-off
     - -0.016 at ff_n40C_1v95
     - 1,563 after the tree, 3,363 after repair
     - 59,357 router violations, 10,073 in the GDS
     - 107 antenna nets, 2,224 diodes
   * - route_05, router rounds without diodes
     - c21b230, a trial of the repair stage without the diodes
     - four router rounds on the routed database of route_03
     - -
     - -
     - -
     - -
     - 56,576 router violations
     - 763 antenna nets
   * - route_05, hold repair
     - 24f9d45
     - repair stage in the release checkout, stopped with DRT-0206 after its fourth round
     - -4.76 with the kit's extraction rules
     - -75.3
     - -0.02, 5 hold buffers
     - -
     - 59,459 router violations
     - -
   * - route_05, setup repair by sizing
     - 24f9d45 with a setup repair, a trial
     - repair stage, stopped with DRT-1231 in its first router round
     - -2.33 estimated after the repair
     - -5.8
     - -
     - -
     - -
     - 221 cells resized
   * - route_05, release run
     - a705891
     - ``make signoff`` in the release checkout: repair stage, fill, GDS, views, sign-off command, own checks
     - -4.40 at sign-off
     - -63.7 at sign-off
     - -0.016 at ff_n40C_1v95
     - 1,563 after the tree, 3,363 after repair
     - 59,357 router violations, 10,073 in the GDS
     - the same as c21b230; insertion 5.212 ns, skew 2.543 ns at ss
   * - eco_01, attempt 1
     - d3cfbd9's script before its timing fixes
     - ECO on the final database of route_05, sign-off command
     - -11.95 at sign-off, on the line test
     - -
     - -0.024 at ff_n40C_1v95
     - -
     - 61,929 router violations
     - 123 cells added
   * - eco_01, attempt 2
     - the same with the masks of e, the new nets repaired and the flip-flops at their leaf
     - ECO, sign-off timing
     - -15.62 at sign-off, from the exponent
     - -
     - -0.016 at ff_n40C_1v95
     - -
     - 64,962 router violations
     - 164 cells added
   * - eco_01, attempt 3
     - the same with the script's own guides in place of the global route
     - ECO, sign-off timing
     - -4.41 at sign-off, base path; -1.86 on the exponent's path
     - -
     - -0.016 at ff_n40C_1v95
     - -
     - 66,037 router violations
     - 164 cells added
   * - eco_01, attempt 4
     - d3cfbd9
     - ECO with the registered line test, whole sign-off run with ``--record``
     - -4.398 at sign-off, base path
     - -64.96
     - -0.016 at ff_n40C_1v95
     - -
     - 65,554 router violations, 10,984 in the GDS
     - 169 cells added, none moved
   * - route_06
     - d3cfbd9 with channels open to 35% for global placement, a trial
     - global route after the tree, stopped at its overflow limit
     - -0.02 after the tree, placement wires
     - -
     - -
     - 12,750 after the tree
     - -
     - 33% of the channels' area in cells after the tree
   * - route_07, arrangement A
     - 71c024d with the first arrangement's macro table, a trial
     - global route after the tree
     - -2.92 before the stage's repair
     - -223.69
     - -0.53
     - 571 after the tree
     - -
     - core 1,927.9 x 1,341.0 um
   * - route_07, arrangement B
     - 71c024d, a trial
     - global route after the tree
     - -0.68 before the stage's repair
     - -34.13
     - +0.05
     - 6 after the tree
     - -
     - core 1,900.7 x 1,360.0 um
   * - route_07, arrangement C
     - 71c024d with banks 1 and 3 and the cross-spectrum banks turned, a trial
     - global route after the tree
     - -1.62 before the stage's repair
     - -259.04
     - -0.40
     - 742 after the tree
     - -
     - core 1,900.7 x 1,360.0 um
   * - route_07, flow on B
     - 4eec069, 12 threads
     - global route stage with repair, detailed route
     - -1.52 before the repair, -11.95 after it on one cone
     - -27.25 after the repair
     - -0.09 after the repair
     - 19 after the tree, 96 after the repair
     - 28,221 router markers after round 4, stopped in round 5
     - 647 face registers
   * - route_08, trials b, c, e
     - b5a343b with channel and edge density limits of 40/40, 55/30, 70/50%, trials
     - global route after the tree
     - -0.54, -1.77, -2.25 after the tree, before its repair
     - -
     - -
     - 18,570, 21,407, 23,779 after 10 rip-up rounds without the clock spacing rule
     - -
     - logic rows 58.6, 57.7, 55.0% after placement
   * - route_08, flow on trial a
     - a6cf0d8, 5 to 14 threads
     - global route stage with repair, detailed route, antenna repair; post-route repair stopped in its route
     - -0.73 at global route after its repair; -2.68 extracted after the antenna repair (both corners' worst)
     - -62.74 at global route; -46.52 extracted
     - 0.00 extracted
     - 19 after the tree, 236 after the repair
     - 27,694 router markers after round 4, 36,147 after the antenna repair's round 1
     - logic rows 73.4% after the global route stage
   * - route_09
     - stages of route_08 to the antenna repair; e79a452 from the post-route repair on, 12 threads
     - final layout, GDS and the sign-off command (SIGNOFF OPEN); post-route repair stopped in its route and then
       left out (``FIX_REPAIR = 0``)
     - -2.687 (188 endpoints)
     - -47.72
     - -0.006 at tt_025C_1v80, one scan input
     - 236 after the global route stage's repair
     - 15,259 routing and 5,506 GDS violations by the command, 459 shorts
     - 55,591 placed cells, 521,824 um2
   * - eco_02
     - d3cfbd9's ECO script on route_09's base, 6 threads
     - ECO, GDS and the sign-off command (SIGNOFF OPEN)
     - -2.755 (252 endpoints)
     - -103.4
     - -0.037 at ff_n40C_1v95
     - -
     - 17,563 routing and 7,093 GDS violations by the command, 421 shorts
     - 194 cells added, none moved
   * - route_10
     - 556b813 with the SDC's slew limit at 1.5 ns and the SRAM inputs at 0.75 ns in the run-time views, 8 threads
       to the global route stage and 12 after
     - final layout, GDS and the sign-off command without recording (SIGNOFF FAIL on the record and an unneeded
       pending row); not adopted, setup and hold worse than route_09
     - -4.535 (493 endpoints); -1.98 at global route after its repair
     - -316.6; -31.73 at global route
     - -0.088 at ss_100C_1v60; -0.14 at global route
     - 13 after the tree, 13 after the repair
     - 19,555 router markers after round 4; 14,203 routing and 4,386 GDS violations by the command, 354 shorts
     - logic rows 69.5% after the global route stage, 502,730 um2 of cells with taps
   * - route_11, trials t1, t2, t3
     - 8f3e40d with c3afef0's port buffers and channel densities of 30, 50 and 40% (edges 0%; t3 with met1 0.5
       and met2 0.4 adjustments), 5 threads
     - global route after the tree
     - -1.95, -3.47 at global route before its repair
     - -366.23, -526.78
     - -
     - 2,812, 5,842, 8,980 (stopped over the stage's limit)
     - -
     - logic rows 70.7, 69.1, 69.8% after the tree
   * - route_11, spread
     - c3afef0 with a global placement overflow of 0.05 and a second global placement after the placement
       repair, 7 threads
     - global route after the tree
     - -1.57 after the tree and its repair; -5.50 at global route
     - -238.11 at global route
     - -
     - 24 after the tree
     - -
     - 24 bins of 50 um over 80% after the tree (36 without the spread)
   * - eco_03
     - 800e625's ECO script on route_09's base, 8 threads
     - ECO, GDS, the sign-off command (SIGNOFF OPEN), hand-off views and own checks
     - -2.763 (255 endpoints)
     - -110.6
     - -0.069 at ff_n40C_1v95
     - -
     - 17,697 routing and 7,181 GDS violations by the command, 423 shorts; clock slew met
     - 198 cells added, none moved
   * - route_12
     - c3afef0 from route_08's placed database, 7 threads
     - final layout, GDS and the sign-off command (SIGNOFF FAIL only on the pending row of the clocks check,
       which passes); the layout of record
     - -3.158 (52 endpoints); -1.51 at global route after its repair
     - -26.23; -4.14 at global route
     - -0.014 at tt_025C_1v80
     - 13 after the tree, 553 after the repair
     - 33,224 router markers after round 4, 41,991 after the antenna repair's round 1; 15,933 routing and 6,314
       GDS violations by the command, 455 shorts
     - 56,028 placed cells, 527,421 um2, 192 port buffers
   * - eco_04
     - 800e625's ECO script on route_12's base, 8 threads
     - ECO, GDS, the sign-off command (SIGNOFF OPEN), hand-off views and own checks
     - -3.170 (58 endpoints)
     - -26.9
     - -0.016 at tt_025C_1v80
     - -
     - 17,510 routing and 8,144 GDS violations by the command, 410 shorts; port register skew 0.649 ns
     - 198 cells added, none moved
   * - eco_05
     - 23db279's ECO script on route_12's base, 14 threads
     - ECO, GDS, the sign-off command (SIGNOFF FAIL only on the pending row of the clocks check, which passes),
       hand-off views and own checks; the ECO revision of record
     - -3.170 (59 endpoints)
     - -26.91
     - -0.015 at tt_025C_1v80
     - -
     - 17,543 routing and 8,048 GDS violations by the command, 414 shorts; clocks check passes
     - 199 cells added, none moved
   * - route_13, g1 to g4
     - 636c1e9 (g4; g1 to g3 with other adjustments or diodes from the global route) from route_12's tree, 7
       threads
     - global route (g1 to g3), detailed route rounds 0 to 7 (g4)
     - -0.26 at global route after its repair (g4); -43.70 with g1's 9,574 diodes
     - -0.74 at global route (g4)
     - -0.06 at global route (g4)
     - 2,710 after the tree, 4,059 after the repair (g4); 10,210 after the tree (g2)
     - 21,965 router markers after round 4 and 19,066 after round 7 (g4)
     - -
   * - route_13, (a) and (b)
     - 5771159 from g4's route, 14 threads; (b) without the antenna stage's diodes
     - final layout, GDS and the sign-off command (items read in part); not kept, flow taken back
     - -2.780 (a); -1.256, 51 endpoints (b)
     - -15.81 (b)
     - -0.088 at ff_n40C_1v95 (a); -0.057 at ff_n40C_1v95 (b)
     - -
     - 60,129 router markers after the antenna stage (a); 110 shorts and 1,622 wires at SRAM edges (b)
     - 2,376 diodes (a); 797 antenna nets (b)
   * - route_14, g6a to g6c
     - 4b33bf0 with 5771159's route settings, from route_12's tree; global route at 1 thread, detailed route at 7
     - global route with 2,241 diodes (g6a to g6c), detailed route rounds 0 to 2 (g6c), stopped
     - -0.07 at global route with the cells locked (g6c); -8.71 with them free (g6a)
     - -0.07 at global route (g6c)
     - -0.09 at global route (g6c)
     - 4,059 before the diodes; 4,563 after a new global route of the whole design (g6b)
     - 62,735, 43,419 and 41,440 router markers after rounds 0 to 2 (g4: 58,879, 38,290, 36,777)
     - 2,241 diodes; 153 nets over an antenna rule by the global route's count, 981 before
   * - release_1.0
     - 4b33bf0, ``make signoff`` from a clean checkout into an empty build folder, 14 threads
     - both revisions to GDS, hand-off views, the sign-off command (SIGNOFF OPEN for ``are`` and ``are_eco``) and
       the own checks; figures equal to route_12's and eco_05's
     - -3.158 (52 endpoints); ECO -3.170 (59)
     - -26.23; ECO -26.91
     - -0.014 at tt_025C_1v80; ECO -0.015
     - 553 after the global route stage's repair
     - 15,933 routing and 6,314 GDS violations, 455 shorts; ECO 17,543, 8,048 and 414
     - 56,028 placed cells with 1,937 diodes; ECO 199 cells added, none moved
   * - tree_01, tree stage
     - the flow of 300410c with runs/tree_01/trial.patch, from the release run's ``scan_stitch.odb``, 1 thread
     - the tree stage's balance, trials v0 to v8 (v4: met3 estimate, gate drivers, 16 pins a level under gates)
     - -
     - -
     - -
     - -
     - -
     - v4: clk 2.858 to 3.221 ns, skew 0.362 ns on the met3 estimate (flow's tree: 2.894 to 3.290 ns on it)
   * - tree_01, v4 to global route
     - as above, then the flow's global route stage, 1 thread
     - global route after the stage's repair
     - -0.28 (flow: -1.51)
     - -0.89 (flow: -4.14)
     - +0.10 (flow: +0.05)
     - 8 after the tree, 384 after repair (flow: 13 and 553)
     - -
     - clk 2.822 to 3.381 ns, skew 0.559 ns on the global route's parasitics (flow: 2.872 to 3.476, 0.603)
   * - route_15
     - route_14's g6c at 7 threads; route_13's g4 route through 5771159's antenna stage with
       ``REPAIR_ROUTE_ROUNDS=7``
     - detailed route rounds 0 to 4 (g6c), antenna stage rounds 0 to 3 (b1), both stopped
     - -
     - -
     - -
     - -
     - g6c: 30,680 and 27,067 router markers after rounds 3 and 4 (g4: 25,607, 21,965); b1: 77,031, 60,129,
       58,573, 55,972 after the antenna stage's rounds 0 to 3
     - face logic 20,873 um2 (1,728 cells) besides 16,284 um2 of face registers
   * - tree_01, c1
     - the v4 tree through route_14's g6c global route stage (0.6 and 0.45 on met1 and met2, diodes once), 3 threads
     - global route with 2,214 diodes
     - -0.62
     - -1.77
     - -0.02
     - 2,638 after the tree, 4,131 after repair
     - -
     - 149 antenna nets by the global route's count; ``channel2`` leg at 1.509 ns, clk to 4.104 ns (g6c: 1.461,
       4.052)
   * - route_16
     - the v4 tree of tree_01 through the flow of record (route to round 4, antenna stage), 8 threads; scratch
       checkout of 300410c with tree_01's patch
     - final layout, GDS, the sign-off command (``--record`` in a second run, for runs/signoff.csv) and the own
       clock-tree check; its tree is the flow's since 6e7afb4
     - -0.858 (31 endpoints)
     - -8.85
     - -0.019 at tt_025C_1v80, -0.027 at ff_n40C_1v95 (``prdata[18]``)
     - 384 after the global route stage's repair
     - 31,508 router markers after round 4, 41,974 after the antenna stage; 16,355 routing and 6,442 GDS
       violations, 410 shorts
     - 2,137 diodes, 56 antenna nets; clk 3.594 ns and skew 0.657 ns at ss (route_12: 3.786 and 0.981 ns)
   * - eco_06
     - 6e7afb4's ECO script (as eco_05's) on route_16's base, 4 threads; sign-off at 6 threads with ``--record``
     - ECO, GDS, the sign-off command (SIGNOFF OPEN) and the own clock-tree check on the command's SPEF
     - -0.872 (34 endpoints)
     - -9.18
     - -0.020 at tt_025C_1v80, -0.028 at ff_n40C_1v95 (``prdata[18]``)
     - -
     - 17,652 routing and 8,197 GDS violations, 383 shorts, 2 wires at a 32x512 SRAM edge; clocks check passes
     - 198 cells added, none moved; 67 antenna nets; clk 3.987 ns and skew 1.050 ns at ss
   * - tree_02, gbal
     - runs/tree_02/gbal.tcl on the global route stage's database of 6e7afb4 (the release run's), 1 thread
     - the balance pads set again on the repaired global route, incremental global route
     - -0.43 at global route
     - -
     - +0.08 at global route
     - -
     - -
     - 33 pads taken off, 1 added; clk 2.864 to 3.280 ns, skew 0.416 ns on the global route (before: 2.822 to
       3.381, 0.559)
   * - tree_02, final
     - gbal's database through 6e7afb4's route, antenna, extraction, post-route and finish stages, 7 threads
     - final layout and GDS; the own clock-tree check on the flow's extraction; no sign-off run
     - -1.62 extracted (release run's layout: -0.84)
     - -24.08
     - -0.17 extracted
     - -
     - 30,959 router markers after round 4, 41,157 after the antenna stage
     - clk 3.595 ns, skew 0.850 ns at ss (release run's layout: 3.574 and 0.632 ns on its own extraction)
   * - release_1.1
     - 6e7afb4, ``make signoff`` from a clean checkout into an empty build folder, 8 threads (sign-off 14)
     - both revisions to GDS, hand-off views, the sign-off command (SIGNOFF OPEN for ``are`` and ``are_eco``, the
       record check passing) and the own checks; figures equal to route_16's and eco_06's
     - -0.858 (31 endpoints); ECO -0.872 (34)
     - -8.85; ECO -9.18
     - -0.019 at tt_025C_1v80, -0.027 at ff_n40C_1v95 (``prdata[18]``); ECO -0.020, -0.028
     - 384 after the global route stage's repair
     - 16,355 routing and 6,442 GDS violations, 410 shorts; ECO 17,652, 8,197 and 383
     - 56,074 placed cells with 2,137 diodes; ECO 198 cells added, none moved; own check 3.574 ns and 0.632 ns at
       ss with the hand-off SPEF (ECO 3.966 and 1.023 ns)
   * - tree_02, leg feeds
     - runs/tree_02/leg_feed.patch on 6e7afb4 (``LEG_FEED=1``), tree and global route stages, 8 threads
     - global route after the stage's repair
     - -0.70
     - -5.13
     - +0.04
     - 535 after repair
     - -
     - clk 2.837 to 3.372 ns, skew 0.535 ns on the global route; far halves' legs still at 0.84 to 0.86 ns of slew
   * - tree_02, leg middles
     - leg_feed.patch with ``LEG_FEED=1 LEG_MID=1`` on 6e7afb4, tree and global route stages, 8 threads
     - global route after the stage's repair
     - -0.69
     - -3.30
     - +0.04
     - 634 after repair
     - -
     - clk 3.110 to 3.618 ns, skew 0.507 ns on the global route; every leg's edge under 0.6 ns
   * - eco_07
     - 1d03d95's ECO script (the new flip-flops on existing clock leaves) on release_1.2's base, 4 threads;
       sign-off at 5 threads with ``--record``; the earlier script (own_buffers.patch) on the same base, 3 threads
     - ECO, GDS, the sign-off command (SIGNOFF OPEN); the frozen check alone on the earlier script's layout (fails
       on its five clock buffers)
     - -0.866 (32 endpoints)
     - -9.13
     - -0.022 at tt_025C_1v80, -0.028 at ff_n40C_1v95 (``prdata[18]``)
     - -
     - 17,741 routing and 7,446 GDS violations, 390 shorts; clocks check passes (clock slew 135.34 ps)
     - 193 cells added, none moved; 63 antenna nets; frozen passes with only the seven flip-flops excepted
   * - release_1.2
     - 1d03d95, ``make signoff`` from a clean checkout into an empty build folder, in three invocations, 8, 4 and
       7 threads
     - both revisions to GDS, hand-off views, the sign-off command (SIGNOFF OPEN for ``are`` and ``are_eco``, the
       record check passing) and the own checks; figures equal to route_16's and eco_07's
     - -0.858 (31 endpoints); ECO -0.866 (32)
     - -8.85; ECO -9.13
     - -0.019 at tt_025C_1v80, -0.027 at ff_n40C_1v95 (``prdata[18]``); ECO -0.022, -0.028
     - 384 after the global route stage's repair
     - 16,355 routing and 6,442 GDS violations, 410 shorts; ECO 17,741, 7,446 and 390
     - 56,074 placed cells with 2,137 diodes; ECO 193 cells added, none moved; own check 3.574 ns and 0.632 ns at
       ss with the hand-off SPEF (ECO 3.583 and 0.639 ns)
   * - route_17
     - a844663 (the flow of release 1.2 with via3 keep-outs over the SRAMs' own via3 cuts), scratch checkout, 8 and
       7 threads
     - GDS, hand-off views, the sign-off command with ``--record`` (SIGNOFF OPEN), own checks with the new GDS
       checks
     - -0.858 (31 endpoints)
     - -8.85
     - -0.019 at tt_025C_1v80, -0.027 at ff_n40C_1v95 (``prdata[18]``)
     - 384 after the global route stage's repair
     - 16,359 routing and 6,442 GDS violations, 410 shorts; GDS checks: 40 antenna pieces, 12 markers inside the
       SRAMs (via3.2 twice at net1096's via3, still there)
     - 56,074 placed cells with 2,137 diodes
   * - route_18
     - a844663 with ``runs/route_18/grt_antennas.patch``, 8 threads
     - global route stage's antenna repair with jumpers, two tries stopped (the clock spacing rule dropped net by
       net; then the incremental route ran 39 minutes without output)
     - -
     - -
     - -
     - 384 before the repair
     - 872 nets over the antenna rule on the global route; 945 jumpers and 2,285 diodes in the first round
     - -
   * - eco_08
     - a844663, on route_17's layout, 4 threads
     - the ECO revision to GDS, hand-off views, the sign-off command with ``--record`` (SIGNOFF OPEN, 23 pass),
       own checks with the new GDS checks
     - -0.866 (32 endpoints)
     - -9.13
     - -0.022 at tt_025C_1v80, -0.028 at ff_n40C_1v95
     - -
     - 17,745 routing and 7,446 GDS violations, 390 shorts; GDS checks: 40 antenna pieces, 22 markers inside the
       SRAMs
     - 193 cells added, none moved; 63 antenna nets; frozen passes
   * - route_19
     - f7a0a59 (keep-outs over the SRAM outlines, clearing round after the antenna repair), 8 and 14 threads
     - final GDS; the own GDS checks on it; no ECO revision, sign-off run or other own check of this layout
     - -
     - -
     - -
     - 384 after the global route stage's repair
     - router markers 63,889, 59,238, 55,974, 38,861, 32,430 (rounds 0 to 4), 53,406 and 44,562 after the repair's
       rounds 0 and 1, 44,907 after the clearing round's round 1; GDS checks on the final GDS: 16 antenna pieces,
       10 markers inside the SRAMs (via3.2 twice at the same place as on route_17)
     - 2,128 diodes in the antenna repair
   * - route_20
     - 4ee1666 (keep-outs ahead of the global route, clearing round in passes), 8 and 14 threads
     - detailed route stage; the antenna repair began; no GDS, own check, ECO revision or sign-off run
     - -1.45 at the global route stage after its repair (-0.28 with the keep-outs after the route, a trial)
     - -8.02 at the same stage
     - +0.06 at the same stage
     - 45 and 707 after the global route stage's repair
     - router markers 69,210, 60,719, 58,717, 39,949, 32,789 (rounds 0 to 4); 802 antenna nets by the router's check
     - guides off the SRAMs but at their pins' gcells
