Diodes on the global route, with the placed cells locked
========================================================

On runs/route_13's route (g4: global-route adjustments of 0.6 on met1 and 0.45 on met2, router to round 7) the
antenna stage put 2,376 diodes in beside 797 nets and its router's round 0 raised the markers from 19,066 to
77,031. Diodes chosen on the global route instead (g1, ``repair_antennas -iterations 5 -ratio_margin 30``) came to
9,574 and setup fell to -43.70 ns. This run asks whether diodes put in once on the global route, without a margin
and with every placed cell held where it is, cost less: the detailed router then routes them from its first round,
and the antenna stage is left with fewer nets.

Every trial ran in a scratch checkout of 4b33bf0 with the route stage, settings and round count of 5771159 (g4's
adjustments, router to round 7), from runs/route_12's tree database (``cts.odb``). The global route stage gained
one step after its last global route: ``repair_antennas -iterations 1 -ratio_margin 0 -diode_only
-allow_congestion``, with the SRAMs as blocks for the legalizer. The global route stage ran at 1 thread on one core
beside the release run, and the detailed route at 7 threads at low priority on 7 cores, 6 of them shared with it.
The flow is unchanged by this run.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Diodes
     - Setup, hold, TNS after them
     - Nets over an antenna rule by the global route's count
     - Result
   * - g4 (runs/route_13)
     - none
     - -0.26, -0.06, -0.74 ns
     - not counted; 797 after the detailed route
     - detailed route to round 7
   * - g6a, cells free to move
     - 2,241 for 981 nets
     - -8.71 ns on the dechirp's lane-0 cosine path; hold -0.68 ns
     - -
     - the stage's repair after the diodes stopped with EST-0104 (inconsistent parasitics state)
   * - g6b, placed cells locked, then a new global route of the whole design
     - 2,241
     - -0.07, -0.09, -0.07 ns; after the new global route (overflow 4,563 against 4,059) -0.90, -0.12, -4.51 ns
     - -
     - the repair after the new global route stopped with EST-0104 again
   * - g6c, placed cells locked, the diodes' nets routed by the repair's incremental global route
     - 2,241
     - -0.07, -0.09, -0.07 ns
     - 153 (981 before)
     - detailed route

With the cells free, the legalizer made room for the diodes by moving cells already placed, and the lane-0 cosine
path, the design's worst, lost 8.5 ns; the moves were not counted in g6a. On a scratch copy of g4's database (a
fresh global route with the trunk spacing rule off), diodes alone moved 2,552 cells for 2,422 diodes (setup -1.19
ns), and jumpers first (627 on 544 of 1,003 nets over the rule) then 1,662 diodes moved 2,086 cells (setup -1.38
ns). Jumpers live only in the global route's guides, which the stage routes again after any repair, so the trials
used diodes only. Locked, the cells keep their places and the diodes take free sites of the rows (73% full after
the stage's repair); setup after them was -0.07 ns, on the butterfly's path to working bank write data
(``u_xform/bank_p0_wdata[6]_reg``, DR-21), against g4's -0.26 ns. Routing the whole design again after the
diodes (g6b) raised the overflow by 504 and lost 0.8 ns, so g6c keeps the repair's incremental route of the
diodes' nets. Why setup came out better than g4's was not read. The cause of EST-0104 after the diodes was not
found; the repair that follows them in g6a and g6b was left out of g6c.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Router markers after round
     - g4 (runs/route_13)
     - g6c
   * - 0
     - 58,879
     - 62,735
   * - 1
     - 38,290
     - 43,419
   * - 2
     - 36,777
     - 41,440

After round 2 every layer holds more shorts than g4's: met1 18,638 (17,385), met2 7,951 (6,339), met3 2,531 (2,307),
met4 1,476 (1,341) and met5, the only layer over the SRAMs, 2,016 (1,543). Rounds 0 to 2 took 15.9, 17.3 and 18.9
minutes, on cores shared with the release run's later stages. The run was stopped after round 2 to give the cores
back to that run, so neither the later rounds nor the antenna stage on this route were seen. Whether 2,241 diodes up
front, at about 13% more markers in rounds 1 and 2, leave a better final layout than g4's route with the antenna
stage's diodes after it (60,129 markers) stays open; the next trial on this route is rounds 3 to 7, then the antenna
stage on the nets still over the rule (153 by the global route's count).
