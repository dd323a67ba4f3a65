Bright-target ECO: one branch pin for the new leaves
====================================================

On the layout of record (runs/route_12) the ECO of runs/eco_04 met the clock slew limit with five leaf buffers of
its own, but those buffers hung on the CTRL leaf's branch net at five places spread over the rows, and the
branch's extra wire made that branch's leaves later: the base's port register ``u_regs/apb_rdata[9]_reg`` moved
to 3.809 ns against a mean of 3.160 ns at ss_100C_1v60, and the port register skew rose from the base's 0.457 ns
to 0.649 ns (limit 0.5 ns). This run hangs the group leaves from one more buffer of their own (the leaf driver's
master, ``clkbuf_8``) at the middle of the six flip-flops, so that the branch gains one pin (script of 23db279;
13ccdc3 then put the buffers' connection into one procedure, with the same cells, names and order).

It ran in a scratch checkout that held route_12's final database and the patched sources, synthesis and mapped
gates of runs/eco_04 (``ARE_ECO_DIR=build/are_eco THREADS=14 ECO_ROUTE_ROUNDS=3 openroad -exit
flow/are_eco/eco.tcl``, the GDS step, ``signoff run signoff/are_eco.toml -D build=build/are_eco -D base=build/are
-j 14 --record``), and the hand-off views and own checks followed as in runs/eco_03.

The script's lines: 165 cells of the change, legalized at most 174.2 um from their start; a root buffer and five
group leaves (1, 1, 1, 2 and 1 flip-flops) under it from ``clk_tap_channel1_13_1_3_net``; 199 cells after the
repair of the new nets; 257 nets routed again; 0 base cells moved or changed; 57 nets over an antenna rule by the
flow's count. The router's rounds 0 to 2 left 60,496, 59,347 and 57,870 markers, against the base's 41,991.
``eco_cells.png`` shows the new cells in red among the base's.

Sign-off
--------

The command ended SIGNOFF FAIL for one reason: the pending row ``are_eco:clocks`` had nothing left to cover, since
the clocks check passes (the row is now removed). Routing, antenna, drc, lvs, slack and electrical are open under
their rows, and 22 checks pass. It wrote the ``are_eco`` rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - the base (runs/route_12)
     - runs/eco_04
     - this run
   * - frozen, equiv, rtl; cells added and moved (at most 250)
     - -
     - pass; 198
     - pass; 199
   * - clock slew at tt_025C_1v80 (limit 150 ps)
     - pass
     - pass, 143.75 ps
     - pass, 142.67 ps at ``u_corr/line_excluded_reg/CLK``
   * - port register skew of ``clk`` at ss_100C_1v60 (limit 0.5 ns)
     - 0.457 ns
     - 0.649 ns (miss)
     - 0.457 ns, pass; the clocks check passes
   * - setup at ss_100C_1v60 in ``func``
     - -3.158 ns, 52 endpoints
     - -3.170 ns, 58 endpoints
     - -3.170 ns, 59 endpoints, 26.91 ns in all, on the base's dechirp path
   * - hold
     - -0.014 ns at tt_025C_1v80, -0.003 ns at ff_n40C_1v95
     - -0.016 ns, -0.004 ns
     - -0.015 ns at tt_025C_1v80, -0.004 ns at ff_n40C_1v95, the base's bank 3 read address
   * - routing, by the command's count
     - 15,933
     - 17,510
     - 17,543
   * - DRC violations in the GDS
     - 6,314
     - 8,144
     - 8,048
   * - LVS
     - 455 shorts, SRAM edges clean
     - 410 shorts, 2 wires at a 32x512 SRAM master's edge
     - 414 shorts, the same 2 wires at the SRAM edge
   * - nets over an antenna rule
     - 52
     - 57
     - 57
   * - pins over the slew / capacitance limit at ss_100C_1v60
     - 5,501 / 55
     - 6,207 / 60
     - 6,233 / 61
   * - power, workload at tt_025C_1v80
     - 117.4 mW
     - 117.5 mW
     - 117.5 mW

The command's clock misses of the change are closed: its flip-flops' clock pins meet the slew limit, and the
base's port registers keep their place in the tree. The open classes are the base's, grown by the routed-again
nets.

The hand-off views were written from this database (as in runs/eco_03, with ``make -o``), and the revision's own
checks ran on it: scan shift (chain 2: 696 flip-flops) and four-state pass. The clock tree check misses, and by
more than in runs/eco_04: the exponent flip-flops now sit one buffer deeper than their neighbours and are the
latest sinks, 4.106 ns at ``u_regs/cfg_bright_exp[2]_reg`` at ss_100C_1v60 with 1.300 ns of skew (runs/eco_04:
3.973 and 1.167 ns at a base register), 0.728 ns of skew at tt_025C_1v80 (0.649 ns), and within at ff_n40C_1v95
(1.470 and 0.457 ns). The base alone misses at ss_100C_1v60 too (3.761 and 0.955 ns, runs/route_12). A leaf
buffer of a smaller master, or the group leaves on the branch net beside the neighbour's leaf driver, would take
back part of the extra level; neither was tried. The hand-off timing reads -3.152 ns at ss_100C_1v60 over 56
endpoints and no hold miss.
