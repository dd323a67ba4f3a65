Bright-target ECO on the base with the met3-balanced tree
=========================================================

The ECO script of 6e7afb4 (unchanged since runs/eco_05) on the final database of runs/route_16, the base whose
tree is balanced on clock wires estimated as met3 with a ``clkbuf_16`` beside each clock gate copy, the tree that
the flow builds since 6e7afb4. It ran in a scratch checkout of 6e7afb4 that held route_16's final database, scan
chains and synthesis log, with the steps of ``make eco`` written out (patched sources, synthesis, the change's
gates, ``ARE_ECO_DIR=build/are_eco ECO_ROUTE_ROUNDS=3 THREADS=4 openroad -exit flow/are_eco/eco.tcl``, the GDS
step), then ``signoff run signoff/are_eco.toml -D build=build/are_eco -D base=build/are -j 6 --record`` and the
project's clock-tree check on the command's SPEF of each corner. The same checkout first ran ``signoff run
signoff/are.toml -D build=build/are -j 3 --record`` on route_16's base, which wrote the ``are`` rows of
runs/signoff.csv; this run wrote the ``are_eco`` rows.

The script's lines: 165 cells of the change, legalized at most 173.4 um from their start; a root buffer and four
group leaves (1, 2, 1 and 2 flip-flops) under it from ``clk_tap_channel1_13_1_3_net``; 198 cells after the
repair of the new nets; 256 nets routed again; 0 base cells moved or changed; 67 nets over an antenna rule by the
flow's count. The router's rounds 0 to 2 left 60,028, 58,444 and 57,800 markers, against the base's 41,974.

Sign-off
--------

``SIGNOFF OPEN are_eco``: 23 checks pass, routing, antenna, drc, lvs, slack and electrical are open under their
rows, and record is not applicable in a recording run. The base's run on the same checkout ended ``SIGNOFF OPEN
are`` with 22 checks passing (its record check not applicable for the same reason).

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/eco_05 (on runs/route_12)
     - this run (on runs/route_16)
   * - frozen, equiv, rtl; cells added and moved (at most 250)
     - pass; 199, none moved
     - pass; 198, none moved
   * - clocks check: clock slew, port register skew
     - pass: 142.67 ps, 0.457 ns
     - pass: 142.58 ps, 0.325 ns
   * - setup at ss_100C_1v60 in ``func``
     - -3.170 ns, 59 endpoints
     - -0.872 ns, 34 endpoints, 9.18 ns in all, the base's butterfly path to working bank 0's write data
   * - hold
     - -0.015 ns at tt_025C_1v80, -0.004 ns at ff_n40C_1v95, bank 3's read address
     - -0.020 ns at tt_025C_1v80 and -0.008 ns at ss_100C_1v60 on bank 3's read address, -0.028 ns at
       ff_n40C_1v95 on ``prdata[18]``
   * - routing violations by the command's count
     - 17,543
     - 17,652 (the base 16,355)
   * - DRC violations in the GDS
     - 8,048
     - 8,197 (the base 6,442)
   * - LVS
     - 414 shorts, 2 wires at a 32x512 SRAM edge
     - 383 shorts, 2 wires at a 32x512 SRAM edge (inner met2 and met4)
   * - nets over an antenna rule
     - 57
     - 67
   * - slew / capacitance at ss_100C_1v60
     - 6,233 / 61
     - 6,229 / 62
   * - power, IR drop
     - 117.51 mW, 0.76%
     - 117.32 mW, 0.757%
   * - own clock-tree check at ss_100C_1v60 (limits 3.5 and 0.6 ns), on the command's SPEF
     - 4.106 ns, skew 1.300 ns with the hand-off SPEF
     - 3.987 ns at ``u_regs/cfg_bright_exp[1]_reg``, skew 1.050 ns (miss)
   * - own clock-tree check at tt_025C_1v80 and ff_n40C_1v95
     - tt skew 0.728 ns (miss); ff 1.470 and 0.457 ns
     - tt 2.220 ns, skew 0.607 ns (miss); ff 1.433 and 0.387 ns

The change's exponent flip-flops hang one buffer deeper than their neighbours and stay the latest sinks, as in
runs/eco_05. The clock-tree figures of this run come from the command's SPEF, runs/eco_05's from the hand-off
SPEF; on runs/route_12's base the two gave 3.786 and 3.761 ns (runs/route_16).
