Bright-target ECO on the base with via3 keep-outs
=================================================

The ECO script of a844663 (``flow/are_eco`` unchanged since 1d03d95) on runs/route_17's final database, whose
via3 keep-outs over the SRAMs' own via3 cuts the script's route keeps, in runs/route_17's scratch checkout: ``make
build/are_eco/design.json build/are_eco/synth.v build/are_eco/gates.json THREADS=1`` while the base routed, then
``make eco-gds THREADS=4`` (18:14 to 18:41 UTC), ``make eco-views THREADS=2``, the sign-off command with
``--record`` (``signoff run signoff/are_eco.toml -D build=build/are_eco -D base=build/are -j 6 --record``) and
``make signoff-own-eco``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/eco_07 (release 1.2)
     - this run
   * - the script: cells added, moved; nets routed again; router markers after rounds 0 to 2
     - 193, 0; 268; 54,961, 52,669, 51,570
     - 193, 0; 268; 54,966, 52,673, 51,574
   * - the command: routing violations
     - 17,741
     - 17,745, net1096's via3 on the keep-outs among them, as on the base
   * - the command: DRC, LVS, antennas
     - 7,446; 390 shorts; 63 nets
     - the same
   * - the command: setup, hold, slew and capacitance at ss_100C_1v60, placed cells
     - -0.866 ns; -0.028 ns at ff_n40C_1v95; 6,120 / 61; 56,267
     - the same
   * - the command: frozen, equivalence, clocks (clock slew, port register skew)
     - pass; pass; pass (135.34 ps, 0.327 ns)
     - the same
   * - own check of the GDS, antennas
     - not run
     - 40 pieces over the limit: met1 6, met2 3, met3 28, met4 1, met5 2 (the base: 6, 3, 26, 1, 4)
   * - own check of the GDS, back-end rules inside the SRAMs
     - not run
     - 22 markers: the base's 12 and 10 inside bank 3's outline (m5.2 8, m4.2 and m4.7 at 1405.45, 1028.3 um)

``SIGNOFF OPEN are_eco`` with 23 checks passing; record was not applicable in the recording run, which left
``runs/signoff.csv`` unchanged. The own checks' results are in the README of the repository and in
``signoff/pending``.
