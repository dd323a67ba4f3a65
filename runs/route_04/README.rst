Antenna repair on the global route, two narrower channels, and a release run
==========================================================================

Antenna repair on the global route
----------------------------------

The repair that the kit's flows use was tried: ``repair_antennas -iterations 3 -ratio_margin 30`` at the end of
the global route stage, after the repair with routed wires, so that the detailed router starts with the diodes in
place (548aefc, on the tree's database of runs/route_03, 8 threads). ``antenna_repair.txt`` holds the stage's
lines. The router's own count fell from 1,355 to 248 before the third round's diodes, with 5,060 diodes and 934
jumpers in all, and ``check_antennas`` on the global route fell from 911 nets to 100.

The nets that got a diode or a jumper are routed again incrementally, and where the logic is crowded they went a
long way round. One net of the dechirp unit at the north end of the spine has its six pins within a box of about
100 x 100 um, but its new guides reach the east edge of the core, 700 um away. Its xnor2_1 driver then sees
416 fF, and setup at global route fell from -2.82 ns to -16.36 ns (TNS from -19.3 ns to -207.3 ns), while the
same endpoint has +1.43 ns with placement wires. The detailed router follows those guides, so the repair would
trade antenna violations for a much worse setup miss. It was taken out again (d841eb4), and the flow has no
antenna repair while the global route overflows.

Whether a second repair after the diodes would win the setup back was not measured: a trial that ran
``repair_design`` right after ``repair_antennas`` stopped at once with EST-0104 (inconsistent parasitics state).

Two smaller points came up on the way. With the SRAMs typed as core cells for the router, the repair's own
legalizer took an SRAM for a cell and stopped in its fifth round (DPL-0036 on ``u_inbuf_ram.u_ram``), so the
SRAMs must be blocks during the repair. The fourth and fifth rounds left about as many violations as the third.

Narrower channels
-----------------

The floorplan check counts few nets leaving the east edge channel (4 to 7 of 62 tracks) and the gaps between the
two west columns (12 to 16 of 75), so they were narrowed and their width went to the spine. Judged at the first global
route after the tree (6 threads, same flow otherwise):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Spine (um)
     - Overflow
     - WNS (ns)
     - TNS (ns)
   * - runs/route_03: gaps 30 um, east edge 25 um
     - 408.9
     - 1,563
     - -2.75
     - -66.1
   * - gaps 16 um, east edge 8 um
     - 439.8
     - 1,928
     - -1.46
     - -140.2
   * - gaps 16 um, east edge 25 um
     - 422.7
     - 1,422
     - -2.29
     - -190.6

With an 8 um east edge the nets that ran north and south in it crossed the map and cross-spectrum banks instead
(478 and 381 of overflow over them). Narrower gaps alone moved the overflow off the input buffer and working bank
1 (176 and 61, against 407 and 210) onto working bank 3 and the spine (396 and 442, against 272 and 278), and
more endpoints failed before repair. After the global route stage's repair, though, the narrower gaps come out
ahead, and that is the state in which the detailed router starts:

.. list-table::
   :header-rows: 1

   * - After the repair with routed wires
     - Overflow
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - runs/route_03, gaps 30 um
     - 3,363
     - -2.82
     - -19.3
     - -0.03
   * - gaps 16 um
     - 2,555
     - -0.87
     - -17.4
     - -0.07

The worst endpoints with the narrower gaps are the working banks' write data registers, at -0.87 ns. The
detailed router then left fewer markers in each of its four rounds, 12% fewer in the first three and 9% fewer
after the fourth (6 threads, the flow's route stage):

.. list-table::
   :header-rows: 1

   * - Round
     - runs/route_03, gaps 30 um
     - gaps 16 um
   * - 0
     - 114,336
     - 99,060
   * - 1
     - 89,740
     - 78,971
   * - 2
     - 87,927
     - 77,159
   * - 3
     - 62,172
     - 56,847

That is still far from a clean route, and the narrower gaps have not been through the final stages and sign-off,
so they are not in the flow.

Release run
-----------

``make signoff`` ran in a clean checkout with an empty build folder and 8 threads. The checkout was started at
548aefc, and its global route stage was stopped twice, the second time once the antenna trial above had shown
its setup loss. It was then brought to d841eb4, whose flow is that of runs/route_03, and ``make views check-supply-sources`` followed by
``make signoff`` rebuilt every stage from the global route on. Synthesis, floorplan, placement, scan and the tree
came from the first call, from the same files. The run reproduced runs/route_03 exactly: the global route
database and the routed database are byte for byte those of route_03 (1,563 of overflow after the tree, 3,363
after the repair, 114,336, 89,740, 87,927 and 62,172 router markers in the four rounds).

The command ended ``SIGNOFF OPEN`` with 23 checks passed, the record check among them, and routing, antenna,
drc, lvs, slack, clocks and electrical open under their pending rows, with the figures of runs/route_03
(``release_signoff.txt``). The own checks passed for the floorplan, the scan shift through all eight chains on
the final netlist and the four-state simulation, and every planted fault was caught, the scan faults now on the
final netlist too. The clock tree check with the extracted SPEF of the handoff views misses under its pending
row, with the figures below. It reports 283 drivers for which the SPEF has no parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 5.229
     - 2.544
   * - tt_025C_1v80
     - 2.903
     - 1.388
   * - ff_n40C_1v95
     - 1.926
     - 0.906

The latest sinks are working bank 2's read capture registers and the earliest the write data registers of the
working banks, in both modes. ``make signoff`` ended with exit status 0, since every miss is listed. The worst
setup and hold path of each mode and corner is in ``paths_signoff.txt``: setup misses only at ss_100C_1v60 in
``func`` (-4.79 ns, on the 934 fF net of a read capture register that the unfinished route leaves), and hold
only at ff_n40C_1v95 on two APB state registers (-0.020 ns).
