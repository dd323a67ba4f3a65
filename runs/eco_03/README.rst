Bright-target ECO with leaf buffers of its own
==============================================

runs/eco_02 left the change's own miss: the six exponent flip-flops joined the CTRL register's clock leaf, the
legalizer spread them over the crowded rows round it, and 14 clock pins of that leaf saw 240.7 ps of slew at
tt_025C_1v80 (limit 150 ps). This run gives them leaf buffers of their own, on route_09's base database, as in
runs/eco_02. The ECO stage ran outside make, in a scratch checkout that held route_09's final database and scan
chains and runs/eco_02's patched sources and mapped gates (``ARE_ECO_DIR=build/are_eco THREADS=8
ECO_ROUTE_ROUNDS=3 openroad -exit flow/are_eco/eco.tcl``), then the GDS step and ``signoff run
signoff/are_eco.toml -D build=build/are_eco -D base=build/are -j 8 --record``.

First run (script of 25cabd0): one leaf buffer (``clkbuf_8``, the leaf driver's master) driven from the leaf's
branch net and placed at the middle of the six flip-flops, before the repair of the new nets. The command's clock
check then found 212.19 ps on 6 pins, the new leaf's: the repair's legalization had moved one flip-flop to 270 um
from the buffer. Its other figures: 195 cells, setup -2.729 ns (225 endpoints), hold -0.003 ns on one scan input,
418 shorts and the 2 SRAM-edge wires of runs/eco_02, 70 antenna nets; they were not recorded.

Second run (script of 800e625): the leaf buffers go in after the new cells' last legalization, one for each group
of flip-flops within 60 um of the group's first. The script's lines:

- 165 cells of the change, legalized at most 173.4 um from their start; four leaf buffers for groups of 1, 2, 1
  and 2 flip-flops, from ``clk_tap_channel1_13_1_3_net``;
- 198 cells after the repair of the new nets (194 in runs/eco_02), 256 nets routed again, 0 base cells moved or
  changed, 72 nets over an antenna rule by the flow's count.

``eco_cells.png`` shows the new cells in red among the base's.

Sign-off
--------

The command ended SIGNOFF OPEN for ``are_eco``: 22 checks passed, and routing, antenna, drc, lvs, slack, clocks and
electrical are open. The clock slew passes now; the clock check's only miss is the base's port register skew.
The command wrote the ``are_eco`` rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - runs/eco_02
     - this run
   * - frozen, equiv, rtl, goals (cells added and moved, at most 250)
     - pass, 194 cells
     - pass, 198 cells
   * - clock slew at tt_025C_1v80 (limit 150 ps)
     - 240.7 ps, 14 pins over
     - pass
   * - port register skew of ``clk`` at ss_100C_1v60 (limit 0.5 ns)
     - 0.551 ns
     - 0.554 ns, 10 of 140 port registers
   * - setup at ss_100C_1v60 in ``func``
     - -2.755 ns, 252 endpoints
     - -2.763 ns, 255 endpoints, on the base's dechirp path
   * - hold
     - -0.037 ns at ff_n40C_1v95, 3 endpoints
     - -0.069 ns at ff_n40C_1v95 and -0.048 ns at tt_025C_1v80, 5 and 4 endpoints,
       ``u_peak/result_sum2[35]_reg`` to ``u_regs/apb_rdata[11]_reg/SCD``
   * - routing, by the command's count (router markers of the check)
     - 17,563
     - 17,697
   * - DRC violations in the GDS
     - 7,093
     - 7,181
   * - LVS
     - 421 shorts, 2 wires at a 32x512 SRAM master's edge
     - 423 shorts, the same 2 wires at the SRAM edge
   * - nets over an antenna rule
     - 73
     - 72
   * - slew / capacitance over the limit at ss_100C_1v60, pins
     - 6,406 / 80
     - 6,407 / 79
   * - power, workload at tt_025C_1v80
     - 117.1 mW
     - 117.1 mW

The hold miss on the register file's read data scan input grew by 32 ps; like the rest of the open classes it
sits on the base's unfinished route and the nets routed again in it.

The hand-off views were then written from this database (``make eco-views`` in the scratch checkout, with the
base's and the ECO's final files held by ``make -o``), and the revision's own checks ran on it one by one with the
arguments of ``make signoff-own-eco``. The scan shift through all eight chains (chain 2: 696 flip-flops) and the
four-state simulation pass. The clock tree check misses: at ss_100C_1v60 3.919 ns of insertion at
``u_corr/sum2[37]_reg`` and 1.116 ns of skew (runs/eco_02: 3.803 and 1.000 ns), at tt_025C_1v80 0.617 ns of skew
(0.549 ns), and at ff_n40C_1v95 it is within (1.392 and 0.369 ns). The flip-flop at the late end is a base
register; the arrivals come from the hand-off SPEF of the unfinished route, 283 of whose drivers have no
parasitics. The hand-off timing reads -2.755 ns at ss_100C_1v60 over 252 endpoints and -0.049 ns of hold at
ff_n40C_1v95.
