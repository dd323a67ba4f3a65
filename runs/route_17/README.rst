Via3 keep-outs over the SRAMs, and the GDS checks
=================================================

The base through the flow of a844663 (the flow of release 1.2 with the via3 keep-outs), from synthesis to GDS in a
scratch checkout with an empty build folder: ``make cts THREADS=8`` (14:35 to 14:57 UTC), then ``make gds
THREADS=7`` (14:58 to 18:13), the hand-off views (``make views check-supply-sources THREADS=2``), the sign-off
command with ``--record`` (``signoff run signoff/are.toml -D build=build/are -j 5 --record``) and the own checks
(``make signoff-own THREADS=6``). The checkout's flow files equal a844663's; its check scripts are those of the
commit that adds this record.

What changed
------------

The SRAMs' LEF views have no cut-layer obstructions, so the router could not see the via3 cuts inside them. In
release 1.2 (runs/route_16) net1096, the D input of ``u_corr/old_sum[16]_reg``, drops from met5 to met3 on bank 0's
supply ring, and its via3 stands 0.13 um from two of the macro's own via3 cuts (via3.2 at 1013.325, 423.135 and
423.475 um in the GDS). ``scripts/sram_cuts.py`` now writes every via3 cut of both SRAM GDS files grown by 0.195 um,
and the global route stage places them as 26,330 via3 obstructions, which the later stages keep.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_16 (release 1.2)
     - this run
   * - global route stage: overflow after the repair; setup, hold, TNS
     - 384; -0.28, +0.10, -0.89 ns
     - the same
   * - router markers after the route stage's rounds 0 to 4
     - 67,414, 59,278, 56,237, 38,385, 31,508
     - 67,416, 59,280, 56,239, 38,387, 31,512
   * - nets over an antenna rule after the route; diodes; antenna stage's rounds 0 and 1
     - 783; 2,137; 56,759, 41,974
     - 783; 2,137; 56,763, 41,978
   * - the command: routing violations
     - 16,355
     - 16,359, among them net1096's via3 against the keep-outs (Cut_Short and Cut_Spacing on via3 at
       1013.380, 423.232 and 423.377 um)
   * - the command: DRC, LVS, antennas
     - 6,442; 410 shorts; 56 nets
     - the same
   * - the command: setup, hold, slew and capacitance, power, IR drop, placed cells
     - -0.858 ns (31 endpoints); -0.027 ns at ff_n40C_1v95; 5,535 / 54; 117.19 mW; 0.757%; 56,074
     - the same
   * - own check of the GDS, antennas (``make check-gds-antenna``)
     - not run
     - 40 pieces over the limit: met1 6, met2 3, met3 26, met4 1, met5 4
   * - own check of the GDS, back-end rules inside the SRAMs (``make check-gds-macros``)
     - not run
     - 12 markers: via3.2 2, m4.2 2, m1.2 1, m1.7 4, m2.2 3; each kit SRAM alone 0

The command ended ``SIGNOFF OPEN are`` with 22 checks passing; record was not applicable in the recording run,
which left ``runs/signoff.csv`` unchanged (every figure within its rounding). The keep-outs did not move the via:
the router put net1096's via3 on them in round 0 and its later rounds did not clear it, among the unfinished
route's 31,512 markers. The fault is now one of the router's markers and of the command's routing items, where
release 1.2 showed it nowhere. The m4.2 pair is the same net's drop at 738.3, 423.3 um in bank 0; the m1 and m2
markers lie at the input buffer's east edge (x 709 to 713 um) and at bank 2's south-west corner.

The antenna check on a GDS of the route stage's database (before the antenna stage's diodes) found 793 pieces
(met1 17, met2 73, met3 576, met4 89, met5 38) where the router's check found 783 nets. After the diodes the
router's check and the command find 56 nets and the GDS check 40 pieces. The instances of 28 of the 40 are among
the pins that the command's antenna report names; the other 12 (all 6 on met1, 3 on met2, 3 on met3) only the GDS
check finds, ``u_corr/old_sum[30]_reg`` D at 1,002 and ``u_dechirp/lanes[1].sample1[19]_reg`` D at 596 on met1
among them, where no diode or driver joins below met2. On met3 to met5 it finds SRAM address and data nets whose
diodes or drivers join only above the piece. The check took 8 minutes at 3 threads on the final GDS.

``layout.png`` shows met1 to met5 of this run's GDS (``klayout -zz -r scripts/gds_picture.py -rd
gds=build/are/final.gds -rd out=runs/route_17/layout.png``).
