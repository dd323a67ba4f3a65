Bright-target ECO on the layout of record
=========================================

The ECO script of 800e625 (the exponent flip-flops on leaf buffers of their own, one for each group within 60 um,
driven from the CTRL leaf's branch net) on the base of runs/route_12, in its scratch checkout: ``make eco-gds``
with 8 threads, ``make eco-source eco-synth``, then ``signoff run signoff/are_eco.toml -D build=build/are_eco
-D base=build/are -j 8 --record``, ``make eco-views`` and ``make signoff-own-eco``. A first start of the sign-off
command ran before the patched sources and their synthesis existed (``make eco-gds`` does not build them) and
failed on the missing ``design.json``; it was run again once they were built.

The script's lines: 165 cells of the change, legalized at most 174.2 um from their start; five leaf buffers for
groups of 1, 1, 1, 2 and 1 flip-flops from ``clk_tap_channel1_13_1_3_net``; 198 cells after the repair of the new
nets; 256 nets routed again; 0 base cells moved or changed; 57 nets over an antenna rule by the flow's count.
The router's rounds 0 to 2 left 60,257, 58,919 and 58,283 markers, against the base's 41,991.
``eco_cells.png`` shows the new cells in red among the base's.

Sign-off
--------

The command ended SIGNOFF OPEN for ``are_eco``: 22 checks passed; routing, antenna, drc, lvs, slack, clocks and
electrical are open. It wrote the ``are_eco`` rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - the base (runs/route_12)
     - this run
   * - frozen, equiv, rtl, goals (cells added and moved, at most 250)
     - -
     - pass, 198 cells
   * - clock slew at tt_025C_1v80 (limit 150 ps)
     - pass
     - pass, 143.75 ps at ``u_corr/line_excluded_reg/CLK``
   * - port register skew of ``clk`` at ss_100C_1v60 (limit 0.5 ns)
     - 0.457 ns, pass
     - 0.649 ns, ``u_regs/apb_rdata[9]_reg`` at 3.809 ns against a mean of 3.160 ns, 1 of 140 (miss); within
       at tt_025C_1v80 (0.370 ns) and ff_n40C_1v95 (0.233 ns)
   * - setup at ss_100C_1v60 in ``func``
     - -3.158 ns, 52 endpoints
     - -3.170 ns, 58 endpoints, on the base's dechirp path
   * - hold
     - -0.014 ns at tt_025C_1v80, -0.003 ns at ff_n40C_1v95
     - -0.016 ns at tt_025C_1v80, -0.004 ns at ff_n40C_1v95, the base's bank 3 read address
   * - routing, by the command's count
     - 15,933
     - 17,510
   * - DRC violations in the GDS
     - 6,314
     - 8,144
   * - LVS
     - 455 shorts, SRAM edges clean
     - 410 shorts, and 2 wires touching a 32x512 SRAM master's inner met2 and met4 at its edge
   * - nets over an antenna rule
     - 52
     - 57
   * - pins over the slew / capacitance limit at ss_100C_1v60
     - 5,501 / 55
     - 6,207 / 60
   * - power, workload at tt_025C_1v80
     - 117.4 mW
     - 117.5 mW

The change closes its clock slew, but it moves a port register of the base: ``u_regs/apb_rdata[9]_reg`` sits on
the CTRL register's leaf, whose branch net now also carries the five new leaf buffers, spread over the rows where
the legalizer put the flip-flops, and the branch's extra wire makes its leaves later. That is a miss of the
change itself. The other open classes are the base's, grown by the routed-again nets.

The hand-off views were written (``make eco-views``), and the revision's own checks ran: scan shift and
four-state pass; the clock tree check misses at ss_100C_1v60 (3.973 ns of insertion at ``u_corr/sum2[37]_reg``,
1.167 ns of skew) and at tt_025C_1v80 (0.649 ns of skew), and is within at ff_n40C_1v95 (1.418 and 0.406 ns).
The hand-off timing reads -3.152 ns at ss_100C_1v60 over 54 endpoints and no hold miss.
