Bright-target ECO on the new floorplan's base
=============================================

The revision ``are_eco`` was rebuilt by the landed script (``make eco eco-gds``, ``flow/are_eco/eco.tcl`` of
d3cfbd9, unchanged) on the base's final database of runs/route_09, with 6 threads, and signed off with
``signoff run signoff/are_eco.toml -D build=build/are_eco -D base=build/are -j 8 --out build/signoff/are_eco
--record``, which wrote the ``are_eco`` rows of runs/signoff.csv. No script changed for the new base.

The script's own lines:

- the change's gates: 165 cells, 158 of them gates, legalized at most 173.4 um from their start;
- 194 cells after the repair of the new nets (169 on the first floorplan, runs/eco_01);
- line test to ``u_corr/line_excluded_reg/D`` +4.42 ns at ss_100C_1v60 with placement wires;
- 252 nets routed again, 0 base cells moved or changed, 73 nets over an antenna rule by the flow's count.

The detailed router's rounds 0 to 2 left 54,054, 52,092 and 50,786 markers, against the base's 36,147: as in the
base's post-route repair stage (runs/route_09), the router's first rounds on the unfinished base add far more
markers than the change has nets. ``eco_cells.png`` shows the new cells in red among the base's: the gates round
the line sum's registers in the spine, and a few cells further out.

Sign-off
--------

The command ended SIGNOFF OPEN for ``are_eco``: 23 checks passed, and routing, antenna, drc, lvs, slack, clocks and
electrical are open under their pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - ``are`` (runs/route_09)
     - ``are_eco``
   * - frozen: pins, pin order, outline, placement, clock tree
     - -
     - pass, 0 changes
   * - goals: cells added and moved (at most 250)
     - -
     - 194
   * - equiv, rtl: the final netlist against the patched RTL's synthesis and the patched RTL
     - pass
     - pass
   * - bench, coverage, mutants
     - pass
     - pass: twelve runs, 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants
   * - setup at ss_100C_1v60 in ``func``
     - -2.687 ns, 188 endpoints
     - -2.755 ns, 252 endpoints, on the base's dechirp path
   * - hold
     - -0.004 ns at ff_n40C_1v95, -0.006 ns at tt_025C_1v80, one scan input
     - -0.037 ns at ff_n40C_1v95 (``u_regs/apb_rdata[11]_reg/SCD``, 3 endpoints), -0.004 ns at tt_025C_1v80
   * - routing, by the command's count
     - 15,259
     - 17,563
   * - antenna, nets
     - 63
     - 73
   * - DRC, violations
     - 5,506
     - 7,093
   * - LVS
     - 459 shorts
     - 421 shorts, and 2 wires touching a 32x512 SRAM master's inner met2 and met4 at its edge
   * - slew / capacitance over the limit at ss_100C_1v60, pins
     - 5,688 / 74
     - 6,406 / 80
   * - port register skew of ``clk`` at ss_100C_1v60
     - 0.543 ns
     - 0.551 ns
   * - clock slew at tt_025C_1v80 (limit 150 ps)
     - pass
     - 240.7 ps at ``u_regs/cfg_bright_exp[3]_reg/CLK``, 14 pins over
   * - static IR drop
     - 0.77%
     - 0.77%
   * - power, workload at tt_025C_1v80
     - 117.0 mW
     - 117.1 mW

The change's flip-flops are clocked from a leaf of the base's tree, and on this base 14 of their clock pins see
240.7 ps of slew at tt_025C_1v80, a miss of the change itself. runs/eco_01's first attempt met the same fault
(339.7 ps), and its second started the flip-flops at the middle of their leaf, which on the new floorplan does
not hold them within the limit. The other open classes are the base's, grown by the routed-again nets.

The hand-off views (``make eco-views``) were written from this database, and the revision's own checks
(``make signoff-own-eco``) ran on it: the scan shift through all eight chains and the four-state simulation
pass; the clock tree check misses at ss_100C_1v60 as the base does, with 3.803 ns of insertion at
``u_peak/res_data[29]_reg`` and 1.000 ns of skew (the base: 3.795 and 0.992 ns), and is within at
tt_025C_1v80 (2.100 and 0.549 ns) and ff_n40C_1v95 (1.361 and 0.338 ns).
