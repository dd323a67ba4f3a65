Later router rounds on two routes, and where the face logic stands
=================================================================

Two ways past runs/route_13's antenna stage were given more router rounds, each at 7 threads in a scratch
checkout, and a reading of the logic that only serves the SRAM faces was made for DR-34. The flow is unchanged by
this record, and the layout of record stays runs/route_12.

Diodes on the global route, rounds 3 and 4
------------------------------------------

runs/route_14's global route with 2,241 diodes put in once, every placed cell locked (g6c: global-route
adjustments 0.6 on met1 and 0.45 on met2, from runs/route_12's tree), went to the route stage of 5771159 again
(router to round 7) and repeated rounds 0 to 2 to the marker. It was stopped early in round 5, so no routed
database of it was saved, to give its cores to the tree run of runs/tree_01.

.. list-table::
   :header-rows: 1

   * - Router markers after round
     - g4 (runs/route_13, no diodes)
     - g6c (2,241 diodes on the global route)
   * - 0
     - 58,879
     - 62,735
   * - 1
     - 38,290
     - 43,419
   * - 2
     - 36,777
     - 41,440
   * - 3
     - 25,607
     - 30,680
   * - 4
     - 21,965
     - 27,067

The gap to g4 grew from 7% after round 0 to 23% after round 4: the diodes in the rows cost the router more in its
later rounds than in its first. Rounds 3 and 4 took 48 and 45 minutes on cores shared with a second route (g4:
36 and 30 minutes).

The antenna stage's router to round 7
-------------------------------------

runs/route_13's route stage (g4, 19,066 markers after round 7) went to the antenna stage of 5771159 with
``REPAIR_ROUTE_ROUNDS=7`` (b1). It put in the same 2,376 diodes for 797 nets and, as in runs/route_13, one diode
beside ``u_peak/res_data[39]_reg`` left its ``RESET_B`` pin without access, so the stage took those diodes out and
started its router again. The stage's rounds 0 and 1 repeated runs/route_13's counts, 77,031 and 60,129; round 2
left 58,573 and round 3 55,972, in 6 and 49 minutes: round 3 took off 4%, where the route stage's round 3 took
off 30%. The run was stopped in round 4, since at 4% a round rounds 4 to 7 would have ended near 47,000, above
runs/route_12's 41,991. An antenna repair that leaves the router on its own route, and diodes that do not
cost the route, both stay open (DR-35).

Logic that serves one face only
-------------------------------

``faces.tcl`` counts, for each SRAM, its face registers and the cells whose every load is one of them (or such a
cell), or whose every input comes from one, on runs/route_12's global route database (the release run's
``grt.odb``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Face registers, area
     - Cells serving only them, area
   * - ``u_bank0``
     - 83, 2,023 um2
     - 275, 3,127 um2
   * - ``u_bank1``
     - 73, 1,809 um2
     - 257, 2,928 um2
   * - ``u_bank2``
     - 85, 2,298 um2
     - 363, 4,693 um2
   * - ``u_bank3``
     - 81, 2,098 um2
     - 343, 4,085 um2
   * - ``u_inbuf_ram``
     - 106, 2,760 um2
     - 73, 1,026 um2
   * - ``u_map``
     - 77, 2,051 um2
     - 103, 1,114 um2
   * - ``u_xs0``
     - 77, 1,971 um2
     - 213, 2,606 um2
   * - ``u_xs1``
     - 46, 1,274 um2
     - 101, 1,294 um2
   * - all
     - 628, 16,284 um2
     - 1,728, 20,873 um2

The face registers already stand in the channels. The cells that serve only them come to 20,873 um2, 3.9% of the
538,036 um2 of standard cells (taps included) at that stage, so moving all of them into the channels beside their
faces would lower the logic rows' 73% or so by about 2.8 points. That is less than the 5 points between these rows
and the 68% that the sign-off command's closing notes give as routed clean on sky130hd, so the face logic alone
does not settle DR-34.
