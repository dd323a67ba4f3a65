Global-route layer adjustments for pin access
=============================================

After round 4 of runs/route_12's detailed route, 24,535 of the 33,224 markers were met1 and met2 shorts in the
logic rows, and the route had laid 848 mm of wire on met1 and 877 mm on met2 against 413 mm on met4 and 76 mm on
met5. The global router kept only 35% of met1's tracks and 30% of met2's for pin access (adjustments 0.35 and
0.3), so its guides sent much of the rows' local wiring along the same tracks that the cells' pins need. This
run raised the adjustments to 0.6 on met1 and 0.45 on met2 (636c1e9), left met3 to met5 at 0, and ran the
router to round 7 (5771159). The route improved, but the antenna stage undid the gain, so both changes were
taken back and the layout of record stays runs/route_12.

Every trial started from runs/route_12's tree database (``cts.odb``, flow of c3afef0) in a scratch checkout, at
7 threads, so the global route stage is the first one that differs.

Trials at the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Adjustments met1 to met4
     - Overflow after the tree (met4)
     - Setup, hold after the tree
     - Overflow, setup, hold after the stage's repair
     - Result
   * - runs/route_12
     - 0.35, 0.3, 0, 0
     - 13 (21 in the layer table)
     - -3.17, -1.06 ns
     - 553, -1.51, +0.05 ns
     - layout of record until now
   * - g1
     - 0.6, 0.45, 0, 0, with diodes from the global route
     - 2,710 (1,835)
     - -2.53, -0.18 ns
     - 4,059, then 9,574 diodes, -43.70 ns, -0.39 ns
     - stopped
   * - g2
     - 0.6, 0.45, 0.2, 0.15
     - 10,210 (6,308)
     - -8.93, -0.65 ns
     - -
     - stopped
   * - g3
     - 0.6, 0.3, 0, 0, with diodes from the global route
     - 1,467 (not printed)
     - -13.27, -0.48 ns
     - 2,959, then over 7,300 diodes in three rounds
     - stopped
   * - g4
     - 0.6, 0.45, 0, 0
     - 2,710 (1,835)
     - -2.53, -0.18 ns
     - 4,059, -0.26, -0.06 ns (TNS -0.74 against -4.14 ns)
     - detailed route

g1 and g3 also repaired antennas on the global route (``repair_antennas -iterations 5 -ratio_margin 30``), so
that the antenna stage would not send the detailed router back to round 0 over every marker, as it did on
runs/route_12 (33,224 markers before its round 0, 56,141 after). The global route's estimate found 1,473 nets
over the rule with the margin, and every round found a few hundred more after its diodes (503, 293, 246 and so
on). Which nets kept failing was not looked at. The 9,574 diodes of g1 are five times the
1,937 of runs/route_12's antenna stage and add about 24,000 um2 to rows that are already the route's problem,
and setup fell to -43.70 ns. The flow keeps the antenna repair on the detailed route.

g2 also took a share of met3 and met4, as is usual on smaller blocks. The vertical demand then has nowhere to go
but met4 over the macros, and its overflow grew to 10,210. g3 kept met2 at 0.3. Its overflow after the tree was
lower than g4's, but its setup after the tree read -13.27 ns (the path was not looked at), and with its diodes
it was stopped. g4 went on to the detailed route.

``layout.png`` shows met1 to met5 of (a)'s GDS (below), and ``congestion.png`` g4's global route after the
tree (cells by unit, macros in grey, overflow in yellow).
The overflow is vertical, over bank 2 and the input buffer's bank in the west, and at the spine's north end
under the APB pins. 1,310 of the 4,059 overflow after the repair lie in the 200 um square at the spine's north
end (x 1,000 to 1,200 um, y above 1,200 um), where the dechirp's phase logic sits: 2,836 of its 12,430 glue
cells, all 32 ``step_a`` and 21 of 31 ``step_b`` registers and 43 of 64 ``lane_phase`` registers are placed
in that box, next to the peak unit (1,655 cells above 1,200 um), and the nets of the overflow there are mostly
the dechirp's.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Router markers after round
     - runs/route_12
     - g4
   * - 0
     - 68,784
     - 58,879
   * - 1
     - 60,294
     - 38,290
   * - 2
     - 58,040
     - 36,777
   * - 3
     - 39,563
     - 25,607
   * - 4
     - 33,224
     - 21,965
   * - 5
     - -
     - 20,268
   * - 6
     - -
     - 19,625
   * - 7
     - -
     - 19,066

Round 0 of g4 halves the met1 shorts (15,375 against 32,093) and lowers the met2 shorts (5,919 against
9,403), while met3 and met4 take more (12,986 and 5,796 shorts against 7,651 and 2,480). The later rounds clear
the upper layers faster, and the gap grows from a seventh after round 0 to a third after round 1. After round 4,
met1 holds 9,602 shorts (17,271 in runs/route_12) and met2 5,130 (7,264), while met5, the only layer over the
SRAMs, holds 1,286 (61). Rounds 0 to 7 took 13.5, 15.4, 15.0, 35.9, 29.9, 27.3, 34.6 and 38.9 minutes at 7
threads, and rounds 5 to 7 lowered the markers by only 8, 3 and 3%. The finished route stage laid 698 mm of wire on met1, 840 mm on met2, 807 mm on met3,
469 mm on met4 and 140 mm on met5 (runs/route_12: 848, 877, 725, 413 and 76 mm), and 797 nets broke an antenna
rule (734). A copy of g4's global route database routed at 8 threads (g5) gave the same markers in rounds 0 to
2 and was stopped.

Another scratch run (x1) gave runs/route_12's database after its antenna stage (41,991 markers) to the router
again for more rounds, at 4 threads. Its rounds 0 to 2 kept the count (42,342, 42,330, 42,338, 1.5 minutes
each) and rounds 3 and 4 lowered it to 37,695 and 34,621 in 35 and 30 minutes. It was stopped there, since g4
had passed it.

To the final layout
-------------------

g4's routed database went on through the flow of 5771159 at 14 threads (a), and through the same stages with
the antenna stage's diodes left out (b), each to GDS and ``signoff run signoff/are.toml``. The antenna stage
of (a) put in 2,376 diodes for the 797 nets over the rule, and its router's round 0 raised the markers from
19,066 to 77,031; round 1 left 60,129 (runs/route_12: 33,224, 56,141 and 41,991).

.. list-table::
   :header-rows: 1

   * - The command's figure
     - runs/route_12
     - (a) with the antenna stage
     - (b) without it
   * - setup at ss_100C_1v60, ``func``
     - -3.158 ns, 52 endpoints
     - -2.780 ns
     - -1.256 ns, 51 endpoints, -15.81 ns in all
   * - hold
     - -0.014 ns at tt_025C_1v80
     - -0.088 ns at ff_n40C_1v95, also -0.011 ns at ss_100C_1v60
     - -0.057 ns at ff_n40C_1v95 (``u_peak/product[65]_reg`` to ``left_product``)
   * - port register skew of ``clk``
     - 0.457 ns, pass
     - 0.520 ns at ``u_corr/xs_p0_addr[0]_reg`` (clocks FAIL, not listed as pending)
     - pass
   * - nets over an antenna rule
     - 52
     - 61
     - 797
   * - slew / capacitance at ss_100C_1v60
     - 5,501 / 55
     - 5,735 / 78
     - 4,896 / 42
   * - LVS
     - 455 shorts, SRAM edges clean
     - not read
     - 110 shorts; 518 and 1,104 wires touch the two SRAM masters' inner met2 at their edges

The sign-off runs were read for these items only; their routing and DRC counts were not read before the flow
was taken back, and neither run's record went into runs/signoff.csv. (b) shows what the better route is worth:
setup within 1.3 ns and a sixth of the shorts. But its wires now reach the strip along the SRAMs' edges that
the floorplan's blockages keep met1 and met2 out of on runs/route_12's route (DR-20), and 797 nets need diodes.
(a) loses the gain in the antenna stage and fails the clocks check, which runs/route_12 passes. Neither is a
better layout of record, so 636c1e9 and 5771159 were taken back.

Next: keep the adjustments and the rounds, and find an antenna repair that does not send the router back to
round 0 over the whole route (diodes on the global route limited to the nets that the detailed route is likely
to break, or the antenna stage's router given rounds 3 and 4), and find why the new guides reach the SRAM edge
strips.
